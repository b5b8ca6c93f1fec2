================================================================================
Placement: tracker logic depth
================================================================================

The first placements of the full netlist (``make place``, flow/place.tcl, four
threads) missed the placed-timing target of -0.67 ns at ss_100C_1v60 with scan
flops, clock gates, 5% derates and 0.4 ns of setup uncertainty.

Runs
====

Each placement was timed at the slow corner with ideal clocks; the netlists
are those of the RTL at the time given.

=====================================  ========  ========  ======================
netlist                                WNS (ns)  TNS (ns)  worst endpoint
=====================================  ========  ========  ======================
19:51, reset and scan_en trees early   -2.44     -112      u_tracker sack queue
19:51, trees at final positions        -2.85     -138      u_tracker sack queue
20:19                                  -1.96     -91       u_tracker sack queue
20:48                                  +0.08     0         u_tracker event_credits
=====================================  ========  ========  ======================

The tool's report of the worst path of the 20:19 run ends as follows.

::

   1.131   11.862 v u_tracker/_11479_/X (sky130_fd_sc_hd__or4_4)
   1.158   13.020 v u_tracker/_11482_/X (sky130_fd_sc_hd__or4_4)
   0.417   13.437 ^ u_tracker/_11486_/Y (sky130_fd_sc_hd__o21ai_4)
   0.766   14.868 v u_tracker/u_sack_queue/_376_/X (sky130_fd_sc_hd__a221o_1)
           -2.435   slack (VIOLATED)

Diagnosis
=========

The path from the selected head word (``p3_head_word``) to the SACK queue had
33 cell levels, three of them or4_4 at 1.1 to 1.2 ns each. Its cells lay within
about 200 um of each other and it was already -0.61 ns without wires, so the
cause was logic depth in the RTL and not placement. The reset and scan_en nets
(3,400 and 14,500 loads) also stalled repair_design while left whole.

Fix
===

The tracker registers the head-slot bit, the below-head mask and head + 32 one
stage earlier, and the SACK record takes its head and active fields from the
verdict rather than from the merged next record. Unplaced, the worst tracker
path into the SACK queue went from 12.2 to 6.0 ns. The flow builds the reset
and scan_en buffer trees at the cells' final positions. The 20:48 run then
reached WNS +0.08 ns and TNS 0 after repair_timing:

::

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
      0*| ... |   -1.507 |      -45.8 |     -196.5 |    384
  final | ... |    0.006 |      -12.0 |        0.0 |      0
   worst slack max 0.08

Not checked in these runs: hold (one path at -0.004 ns at ff_n40C_1v95, left to
the hold repair after the clock tree), global-route overflow (the placer's own
estimate showed about 36% of tiles overflowed) and propagated clocks.
