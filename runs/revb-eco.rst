================================================================================
Revision B: spare-cell ECO and its route
================================================================================

Run b1 is a run of eco/revb_eco.tcl (make revb, 8.6 minutes) on revision A's
final database of run s1. It rewires 22 spare gates and one spare flop of
seven groups, routes the 45 nets whose pins changed and leaves every other
wire as it was. The ECO's equivalence with the patched RTL, the [frozen]
table and the layer XOR below mcon pass. The scripts ran on three threads.

Route of the changed nets
=========================

Two ways to route only the changed nets were tried. The first is the
incremental route of the ECO stage: global_route -start_incremental, the
edits, the wires of the changed nets destroyed, global_route
-end_incremental and detailed_route, in the session of the database. The
router took every net of the block into its track assignment and its first
pass, and stopped in that pass at 70% on pins that the change does not
touch:

::

  [INFO DRT-0184] Done with 312346 vertical wires in 9 frboxes and 218829 horizontal wires in 6 frboxes.
      Completing 60% with 112 violations.
  [ERROR DRT-1231] Pin u_tracker/landed_bits\[1419\]$_DFF_PN0_/RESET_B does not have access point

The second is a scratch session on the patched DEF, in which every other
net becomes a special net without wires, and its metal becomes obstructions
of exactly its shapes, patches included (eco/revb_wires.py). The router
then sees 45 nets and routes them to no violation in about four minutes.
Only their wires are copied back into the database, opcode by opcode. Held
as special wires instead, the nets kept a false violation: the router
extends a special box by half its width along its length, so a line end of
``u_csr/u_registers/irq_status[2]`` stood at 0.13 um from the new route of
``_054_`` instead of 0.20 um.

No diode can be added, and the first complete route broke the antenna rule
on two long new nets, ``no_free_slot[0]`` and ``no_free_slot[1]`` (side-area
ratio 713 and 526 against 400 at the new NAND and at the register unit).
The scratch session now runs repair_antennas -jumper_only on the global
route, which changes layer near those gates:

::

  [INFO GRT-0012] Found 4 antenna violations.
  [INFO GRT-0302] Inserted 3 jumpers for 3 nets.
  [INFO ANT-0002] Found 0 net violations.

The wires of both databases were then compared opcode by opcode.

==========================================  ==============
Compared with revision A                    Run b1
==========================================  ==============
Nets outside the change                     57,686
Wire opcodes of those nets                  3,556,206
Nets whose wire differs                     0
Special nets whose boxes differ             0 of 2
Nets routed by the ECO                      45
Route violations                            0
==========================================  ==============

li1 below the new vias
======================

The first trial gave four li1 shapes in the XOR, 5 to 80 nm wide. Revision
A's router put some mcon vias with their li1 enclosure partly outside the
pin, and the reroute had moved or dropped them. The ECO now keeps the li1
box of every old via that stands outside its pin as a li1 patch on the
pin's present net (7 of 182), and the route takes vias into li1 pins only
inside the pin (-via_in_pin_bottom_layer li1), after a via on a nor2_2
output stood 20 nm out. The XOR of all 21 layers below mcon is then empty
(eco/base_layers_xor.py, 151 s).

Timing
======

The first trial built the requests from two NAND levels per lane and took
the nearest free spare for each gate. Lane 1's NO_FREE_SLOT flop, a weak
sdfrtp_1 1,100 um from the arbiter, then missed setup into
``u_merge/g_lane[0].u_lane/bursts_full[1]`` by 0.068 ns, where revision A
had 4.1 ns. A multiplexer per lane on "no lane urgent" saves a level, and
the spares are now chosen to shorten the nets' half-perimeter (7,234 to
6,397 um), which gives that path +0.89 ns. A hold miss of 0.18 ns at
``u_csr/u_channel/rdata[6]`` in a session with both corners loaded came
from that session, in which clk_cfg takes the slow corner's latency (2.0
against 0.9 ns). With the fast corner alone the path has +0.73 ns, so no
delay cells were added.

The figures below come from the flow's extraction, one corner a session,
on revision A's final database and run b1's. The block's worst paths are
revision A's own and do not change.

==========================================  ===========  ===========
Figure                                      Revision A   Revision B
==========================================  ===========  ===========
Setup WNS at ss_100C_1v60 (ns)              -0.252       -0.252
Setup TNS at ss_100C_1v60 (ns)              -0.934       -0.934
Hold WNS at ff_n40C_1v95 (ns)               -0.072       -0.072
Hold TNS at ff_n40C_1v95 (ns)               -0.857       -0.858
Setup through the new requests, ss (ns)     --           +0.892
Setup from the new flop, ss (ns)            --           +9.378
Hold at rdata[6], ff (ns)                   +1.141       +0.726
Hold into the new flop, ff (ns)             --           +0.265
==========================================  ===========  ===========

Sign-off
========

The run of signoff run signoff/rsm_revb.toml --only frozen,equiv,rtl gave
these lines.

::

  PASS  equiv        6 of 6 items passed, 111 s
          pass registers: 13420 of 13420 registers' next states proved equal to the synthesised netlist
  PASS  frozen       9 of 9 items passed, 230 s
          pass placement: 0 changes
          pass base_layers: 0 changes
          pass clock_tree: 0 changes
  PASS  rtl          7 of 7 items passed, 547 s
          pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=47
  SIGNOFF PARTIAL rsm_revb (not signed off): 3 passed; not run: lock, design, bench, ...

A [frozen] exception for the spare cells failed the check as a name that
matches no change, since only their connections change, so the table has
none.

Not checked
===========

No other sign-off check has run on revision B, among them the bench and
gate simulation (the bench is still revision A's), routing, DRC, LVS,
antennas and slack. check_antennas finds the same 238 antenna nets on run
b1's database as on revision A's, none of them a changed net.

Run b2: revision B on run s5's final layout
===========================================

The same scripts built revision B from run s5's final database, with the
patched bench and model, and the whole sign-off run of
signoff/rsm_revb.toml followed (runs/b2/signoff.log). The ECO took the same
22 gates and flop from the same seven groups; the spare flop's clock runs
through clk_leaf_125 to the root. The route of the 45 changed nets took
546 s and left 4 violations, which the router's passes among held metal
could not resolve:

::

   eco: WARNING the route left 4 violations (see build/revb/pnr/revb_route_drc.rpt)
   FAIL  routing      4 of 6 items passed
           fail shorts: 3 shorts: revb_not_urgent3 to u_merge/_0250_ on met1 at 936.337 1174.190 um,
                VPWR to u_tracker/_01324_ on met1 at 1731.900 1156.000 um,
                core_rst_n_tree1_0_106 to net585_tree1_0_440 on met1 at 1809.870 1826.310 um

The VPWR short is revision A's. The other two lie on a new net of the
arbiter's mask and on the reset net that the spare flop now shares with
IRQ_STATUS bit 5, each against a net held as metal. The XOR below mcon is
empty, frozen passes 9 of 9, equiv 6 of 6 and rtl 7 of 7, the bench passes
all twelve runs, DRC is clean, and slack, electrical, antenna and the goal
miss are revision A's. Not done: a reroute of the two shorted changed nets
with their neighbours free, which the held-metal route cannot do.
