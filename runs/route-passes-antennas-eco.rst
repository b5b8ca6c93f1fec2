================================================================================
Global route passes, antennas and the ECO after detailed routing
================================================================================

Runs q1, e1 and a1 of 26 December, after run f5. Each took the flow's
scripts of the commit named, with the synthesised netlist of run r1 (the
frozen RTL synthesises to the same netlist), in a worktree of its own on
four threads (eight for the detailed route).

Run f5's misses and their causes
================================

Run f5's sign-off and global-route reports gave these causes, each fixed in
commit 054cfad or dd80a46:

- 553 ports met logic without a buffer of their own (electrical).
- A constant data bit of both descriptor SRAMs came from one buf_2 fed by
  one tie cell, across the die: 5.5 ns of slew at ss_100C_1v60, unseen by
  repair, since the timer takes a net from a tie cell as constant.
- The 536 packet-buffer and MSDU ports, allowed 200 um past the corridor at
  each end, were packed from the bottom of that span, and the 147 beside
  ``u_desc1`` overflowed the vertical tracks of its 60 um east margin
  (143 units).
- ``u_sack``'s write port (din0, wmask0, clk0) is on its north face, reached
  from the tracker round its west face; the tracker packed against that
  face and the corridor below it, and global routing overflowed at the
  south-west corner (about 400 of the 1,122 units).
- A scan chain passed from the clk_cfg reset synchroniser's first stage into
  its lockup latch (crossings).
- Decap filled every free site, so the antenna repair after detailed
  routing could not legalise its diodes (DPL-0036).
- The clock tree named each buffer's output net after the buffer; besides
  the netlist clash that finishing mended, a SPEF of such a block loses the
  clock nets' parasitics (STA-1652).

Run q1: the placement changes, to global route
==============================================

Commit 054cfad's placement: port buffers (410 input, 453 output), the 38
buffers of constants taken out and a tie cell beside each load, the east
ports on the corridor widened by what they need (571 to 1,340 um), 30 um
soft blockages along the four SRAM faces of the central gap, and the
clk_cfg part of each chain ending on a flop that is not a first stage (one
chain handed its 63 clk_cfg flops to another; chains of 1,781 to 1,782).
The floorplan check passed (45.99%, spares 13.30% of instances in 815
groups, reach 54.9 um).

==========================  =========  =========  ========
figure                      r1         q1         q1, 30 passes last
==========================  =========  =========  ========
placed WNS (ns)             -0.27      -0.01      --
tree-stage WNS (ns)         --         +0.12      --
first route overflow        1,121      894        --
route after slew repair     1,098      885        --
last route overflow         1,122      --         321
last route WNS (ns)         -0.79      --         -12.02
last route TNS (ns)         --         --         -12,573
==========================  =========  =========  ========

The east margin's overflow went (14, 29 and 14 units in its bins), and met2
fell from 514 to 232 units. The patch in the corridor south-west of
``u_sack`` stayed (350 units in the 200 um bin at 1,600 to 1,800 um by
1,000 to 1,200 um): the tracker's cells there stand at 40 to 56% density
and the nets through it are mostly of 100 to 400 um (621 of 1,539), local
(538) and long (274), driven by buffers, o21ai gates and the landed-bitmap
flops, so no single bus is the cause.

The last route with 30 congestion passes, tried because it had left 547
units instead of 1,122 on run r1's repaired placement, left 321 units but
detoured the nets that the repair had just closed:

::

   u_tracker/p1_station[0]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)   5.153
   u_tracker/_09676_/Y (sky130_fd_sc_hd__mux2i_1)                    3.310
   ...
   -12.016   slack (VIOLATED)   (endpoint u_tracker/p3_landed[17])

with 9.4 ns of slew on the station register's net. Every route runs ten
passes again (commit 9e9715e), as in run r1; 60 passes had done the same in
run g5.

Run e1: the ECO on run f5's routed block
========================================

flow/eco.tcl (commits 876ea04, c923519, c4009ef) on run f5's routed block,
with the clock nets renamed apart: its own extraction read -2.223 ns of
setup and -0.093 ns of hold (sign-off on f5: -2.238 and -0.019). repair_design
resized 281 cells and added 32 buffers (326 slew and 39 capacitance
violations); repair_timing resized 247 cells, cloned 2 and swapped pins on
40, to -0.001 ns on the repair's own estimate, and 21 hold buffers went in.
Three faults were found and fixed on the way:

- The router leaves its cells FIRM, which the legaliser does not move, so
  the 455 resized cells stood over their neighbours (207 overlaps,
  DPL-0005). Resized cells are now set PLACED and moved one database unit
  off their site first.
- Extraction in the same session changed the wires that the router then
  read (DRT-1010, non-orthogonal wires), so extraction is a session of its
  own (flow/eco_extract.tcl).
- A pin swap or a moved load changes no master or place; the snapshot now
  holds each pin's net, and 1,787 nets lost their wires for the route.

The route that followed showed that the router starts every call with a
rip-up of the whole block: its first pass after a change of 703 cells
found 8,736 violations at 30% and 17,190 at 70%, where the first route of
that block had found 8,959 and 19,438. It was stopped. A post-route ECO or
antenna round therefore costs a whole detailed route with the same bound,
so neither runs inside make signoff while the route does not converge
(commit bc34c50); the ECO stays as ``make eco``.

Run a1: the antenna repair at global route, again
=================================================

With a post-route antenna round costing a whole detailed route, the repair
was tried once more at global route, on run q1's tree and the global-route
stage of commit bc34c50 (ten passes a route), before the decap. After the
last route the check found 1,199 nets (1,752 pins) over the rule, and the
repair (one iteration, ratio margin 30) then ran:

::

   [INFO ANT-0002] Found 1199 net violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO GRT-0015] Inserted 7381 diodes.
   [INFO GRT-0009] rerouting 4356 nets.

The incremental reroute of the 4,356 nets ran on one or two threads (164%
of a core) and had not ended after 40 minutes, when it was stopped; run r1's
had stopped on congestion (GRT-0232) after 35. So the antenna repair has no
place in the flow today that fits one run: at global route its reroute
does not end, and after detailed routing it costs a second whole route.
Either needs the routing to converge first, so that a second route is
short; the stage counts the antenna nets meanwhile.

Runs s4 and s5: diodes at global route, and a round on the routed wires
=========================================================================

With met3 and met4 unreduced and the SRAM access points cleared, the global
route of run s4 (run s1's placement and tree) ended with 120 units of
overflow, and that of run s5 (SRAMs 0.2 um lower, placed again) with 48.
The repair at global route now takes ``-allow_congestion``, without which
the router's incremental step refuses a route that still overflows
(GRT-0232), and three iterations with a ratio margin of 30:

::

   s4  groute: 1036 antenna nets on the global routes, 9770 diodes, 12 left
   s5  groute: 1064 antenna nets on the global routes, 10218 diodes, 19 left

Setup on the route estimate fell from -0.83 to -1.01 ns in s4 and from -0.86
to -1.24 ns in s5 with the diodes' load. The detailed routes of both ended
with no violation (s4 after 15 passes, s5 after 12), and left 158 and 138
antenna nets on the routed wires, against 922 in run s1 without the repair
at global route.

The router keeps the wires that it finds: a detailed route of s5's routed
block with no change ended its first pass in 3.3 minutes (four threads)
with no violation. A round on the routed wires was then tried on that
block in the same way as the ECO would run it (scratch folder, four
threads): the decap taken out, repair_antennas with the margin of 30 put
1,235 diodes on 376 nets, the decap went back, only those nets lost their
wires, and the router ran with every other wire kept. Its passes found
6,151, 939, 787 and 261 violations, and the fifth stopped on a tracker
reset pin beside a new diode:

::

   [ERROR DRT-1231] Pin u_tracker/landed_bits\[913\]$_DFF_PN0_/RESET_B does not have access point

This is the error that stopped the first ECO of run s1 on its kept wires.
The ECO therefore still takes out every signal wire and routes the block
from its guides, and a round after the ECO's route stays out of the flow.
The spare-cell ECO of revision B routes its nets in a scratch session where
every other net is a special net (run record Revision B: spare-cell ECO);
that method has not been tried for antenna diodes, which touch some 400
nets instead of 45.
