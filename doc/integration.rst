.. ============================================================================
.. integration.rst  Notes for placing rsm in the concentrator chip
.. ============================================================================

===================================
rsm Reassembler: Integration Notes
===================================

1 Block
=======

``rsm`` is delivered as one hardened macro with its GDS, LEF, Liberty, netlist,
SPEF and SDC. It sits between the four PHYs (west edge), the packet buffer and
bridge (east edge) and the MAC controller (north edge). Its ports, formats and
registers are specified in the interface manual (rsm Reassembler: Interface
Manual), and its floorplan and budgets in the design specification (rsm
Reassembler: Design Specification). These notes cover what the chip must
provide. The die is 3,057.16 x 1,909.44 um, fixed since run s1, and
``STATIONS`` is 48.

Figures marked run s1 come from that run's final layout and its sign-off
parasitics. They will be replaced by those of the final run.

2 Pins
======

Every signal pin lies on the die edge, on met3 at the west and east edges and
on met2 at the north and south edges. The pins of run s1 are listed below by
edge, with the span that each group takes along its edge (x from the west
edge, y from the south edge).

=====  =====  ====  ===================================================  =====================
Edge   Layer  Pins  Ports                                                Span
=====  =====  ====  ===================================================  =====================
West   met3   98    ``rx0_*``, ``rx1_*``                                 y 1,528 to 1,736 um
West   met3   98    ``rx2_*``, ``rx3_*``                                 y 201 to 382 um
East   met3   382   ``pb_*``                                             y 571 to 1,338 um
East   met3   154   ``msdu_*``                                           y 620 to 1,112 um
North  met2   4     ``clk_core``, ``clk_cfg_phase``, ``rst_core_n``,     x 1,551 to 1,640 um
                    ``rst_cfg_n``
North  met2   173   ``cfg_*``, ``sack_*``, ``irq``                       x 1,764 to 1,923 um
South  met2   18    ``scan_in``, ``scan_out``, ``scan_en``,              x 55 to 2,898 um
                    ``test_mode``
=====  =====  ====  ===================================================  =====================

The block has 927 signal pins: 196 on the west edge, 536 on the east edge, 177
on the north edge and 18 on the south edge. The supply pins are described in
section 6.

3 Clocks
========

``clk_core`` (75 MHz) enters at the north edge over the central gap between the
staging SRAMs and the east SRAMs. The block's tree reaches every sink,
including eight SRAM clock pins, within 3.5 ns of that pin at the slow corner,
with at most 0.6 ns of skew. The chip's other trees are built to the same
insertion target.

The insertion delay of run r10 is listed below, from the project's clock
report on sign-off's parasitics. The figures are late arrivals with the
SDC's 5% derate, from the pin to every register and SRAM clock pin, and are
the same in both modes.

=============  ===================  ========  ===========  ===================  ========
Corner         clk_core sinks       Skew      SRAM pins,   clk_cfg sinks        Skew
                                              latest
=============  ===================  ========  ===========  ===================  ========
ss_100C_1v60   2.926 to 3.439 ns    0.513 ns  3.264 ns     2.854 to 3.299 ns    0.446 ns
tt_025C_1v80   1.611 to 1.944 ns    0.333 ns  1.854 ns     1.550 to 1.774 ns    0.224 ns
ff_n40C_1v95   1.064 to 1.281 ns    0.216 ns  1.218 ns     1.018 to 1.161 ns    0.143 ns
=============  ===================  ========  ===========  ===================  ========

Run r10 meets both limits at every corner, as runs r4 and s10 did (run s8 missed them
at the slow corner, with 58 sinks of two south-west branches after 3.5 ns
and 0.666 ns of skew). The port budgets of section 5 are taken against the
mean arrival at the block's port registers, which is 3.028 ns for clk_core
and 3.044 ns for clk_cfg at the slow corner in run r10 (sign-off's clocks
check). The registers of the chip that face the block's ports must be
clocked at that latency, so that the budgets hold on both sides. The timing
model carries the block's insertion as its minimum and maximum clock tree
path.

The AXI4-Lite master runs on the chip's ``clk_cfg`` (37.5 MHz), divided from
``clk_core`` at the chip's top. The block does not divide ``clk_core`` itself.
It takes ``clk_cfg_phase`` from the chip's divider and gates ``clk_core`` with
it, so its internal ``clk_cfg`` rises on exactly the clk_core edges on which
the chip's ``clk_cfg`` rises. The chip must meet these rules:

* ``clk_cfg_phase`` is high in the clk_core cycle that ends with a clk_cfg
  rising edge and low in the other. It comes from a register of the divider
  on ``clk_core`` and arrives within 5.3 ns of the clk_core edge.
* The divider is never reset with ``rst_core_n`` alone in a way that moves its
  phase without the AXI4-Lite master seeing the same move. The block follows
  the phase input in every cycle and keeps no phase of its own.
* The AXI4-Lite ports are timed against clk_cfg. Their budget of 9.3 ns is
  taken from the clk_cfg period of 26.667 ns.

In shift mode the clock gate is held open by ``scan_en``, and
``clk_cfg_phase`` has no effect.

4 Reset sequencing
==================

``rst_core_n`` and ``rst_cfg_n`` are asynchronous and active low, and each is
synchronised inside the block. Their minimum low times are 4 clk_core cycles
for ``rst_core_n`` and 4 clk_cfg cycles (8 clk_core cycles) for ``rst_cfg_n``.
Both clocks must run while a reset is released. The chip drives both resets
from registers on clk_core. The AXI4-Lite readies fall asynchronously with
either reset, and a reset that fell within the setup window of a clk_cfg edge
could leave the master and the block in disagreement about a handshake.

``rst_core_n`` must be asserted only together with the reset of the packet
buffer's AXI4 port, of the MSDU receiver and of the MAC controller's SACK
input. These form one reset domain in the chip. The block's AXI4 bursts to the
packet buffer are cut by ``rst_core_n``, and a burst cut on one side only
cannot be completed, so a port left running would complete the old burst with
the beats of the next one and take old responses as new ones. No length of
``rst_core_n`` alone repairs that, so asserting it alone while the block is
running is not supported.

``rst_cfg_n`` may be asserted alone at any time. It leaves the configuration,
counters and traffic untouched, but drops the response of an AXI4-Lite
transaction in progress. The chip's AXI4-Lite master must therefore be reset
with it, or have no transaction outstanding.

The bring-up sequence is listed below.

#. Assert both resets with both clocks running and hold them for at least
   their minimum lengths.
#. Release the resets. The first AXI4-Lite handshake can complete at the
   fourth clk_cfg edge after ``rst_cfg_n`` rises.
#. Program ``PB_BASE``, ``AGE_TICK``, ``AGE_LIMIT``, ``MAX_MSDU`` and
   ``IRQ_ENABLE``.
#. Poll ``STATUS.READY``, which rises once the station records and release
   contexts are cleared.
#. Set ``CTRL`` to enable the lanes, the release and aging.

5 Port budgets
==============

The SDC gives every port an input or output delay against the mean clock
arrival at the block's registers (section 3). The chip's side of each path must
fit in that delay, as listed below.

==============================  ============  =========================================
Interface                       Edge          Chip's share of the clk_core period
==============================  ============  =========================================
Lanes (``rx*``)                 West          5.3 ns
Packet buffer (``pb_*``)        East          6.7 ns
MSDU stream (``msdu_*``)        East          6.0 ns
SACK records, ``irq``           North         5.3 ns
``clk_cfg_phase``, resets       North         5.3 ns
AXI4-Lite (``cfg_*``)           North         9.3 ns of the 26.667 ns clk_cfg period
Scan (``scan_*``, test_mode)    South         5.3 ns in func, 10 ns of 40 ns in shift
==============================  ============  =========================================

The resets have no input delay. Their paths inside the block are held to what
the chip's share leaves of a clk_core period, 8.033 ns in func and 30 ns in
shift, with no hold check. This bound also holds an assertion's path through
the clear of a register into the other clock domain (``rst_core_n`` through
the channel's core status to the AXI4-Lite hand-over and ready outputs,
``rst_cfg_n`` through the write request to the clk_core register file) and
to the AXI4-Lite outputs, measured to the port. STA times such paths only
with ``sta_preset_clear_arcs_enabled`` set, which the hand-off SDC sets in its
first line, and the chip's timing must keep it set. The chip's drivers and loads are taken as a
sky130_fd_sc_hd__buf_4 and 15 fF in the SDC. A stronger load at a port needs a
buffer in the chip.

6 Supply connection
===================

The block has one supply pair, VPWR and VGND, which also feed the SRAMs'
``vccd1`` and ``vssd1``. Its grid has met5 straps running east to west (3.0 um
every 150 um for each net) and met4 straps running north to south (1.6 um
every 36.8 um). The supply pins are the ends of the met5 straps, 12 of VPWR
and 13 of VGND on each of the west and east edges. The chip connects to the
block only there. The north and south edges carry no supply connection, and
the chip must not drop vias onto the block's grid elsewhere, because the
block's IR analysis assumes the feed at the strap ends.

The block's static drop is at most 2.5% of the supply per rail, with 6 mW for
each SRAM. Sign-off of run s1 read 0.88% on VPWR (15.8 mV) and 0.84% on VGND
(15.2 mV) at 143 mW, an estimate because of the SRAM power. The chip's own
drop up to the strap ends adds to it, so the chip's grid is planned with its
own share of the chip-level limit and the block's 2.5% on top.

7 SRAM views
============

The sky130 SRAM macros come with a typical view only
(TT, 1.8 V, 25 C). The flow uses that view at every corner with 10% derates on
the macro delays. Every timing figure that depends on an SRAM, such as the
read data arriving 7.1 ns into the cycle or the setup of the SRAM inputs, is
therefore an estimate, and so is the block's Liberty for paths through the
macros. The macros' input pins carry a 0.04 ns transition limit in their
Liberty that no cell meets, so the SDC sets its own limit on those pins.

8 Scan
======

The scan ports and modes are listed below.

=============  ==============================  ===============================================
Port           Functional mode                 Shift mode
=============  ==============================  ===============================================
``scan_en``    0                               1: shift, and every clock gate held open
``test_mode``  0                               1: reset synchronisers bypassed, the reset
                                               ports drive the flops directly
``scan_in``    Ignored                         Chain inputs, one per chain
``scan_out``   Driven, value not used          Chain outputs, one per chain
=============  ==============================  ===============================================

Shift runs at 25 MHz (40 ns). In run s1 the eight chains hold 14,245 scan
flops, 1,780 to 1,781 each, so one load takes about 71 us. During shift
both reset ports must be held high, because ``test_mode`` passes them straight
to the flops. In capture the tester drives ``rst_core_n`` and ``rst_cfg_n`` as
ordinary inputs.

9 Hand-off views
================

``make handoff REV=a`` writes the views of revision A into
``build/handoff/rev_a``, and ``REV=b`` those of revision B into
``build/handoff/rev_b``. The views and what the chip takes from each are
listed below.

==================  ======================  ==================================================
View                Files                   Use in the chip
==================  ======================  ==================================================
GDS                 ``rsm.gds``             Final layout with the cell and SRAM layouts,
                                            streamed in place of the abstract
LEF                 ``rsm.lef``             Outline, pins of sections 2 and 6, and
                                            obstructions from li1 to met5, for placement
                                            and routing
Liberty             ``rsm_ss_100C_1v60``,   Timing model at each sign-off corner: pin
                    ``rsm_tt_025C_1v80``,   capacitances, setup and hold at the inputs,
                    ``rsm_ff_n40C_1v95``    clock to output, and the clock tree path
                    (``.lib``)
Netlist             ``rsm.v``               Final netlist with scan chains and spare cells,
                                            for flat timing and simulation
SPEF                One per corner, named   Parasitics of the final layout, for flat timing
                    as the Liberty
SDC                 ``rsm_func.sdc``,       The block's constraints in each mode with every
                    ``rsm_shift.sdc``       variable resolved, for flat timing
Spare cells         ``rsm_spares.txt``,     The spare cells by type and region, and every
                    ``rsm_spares.csv``      spare cell with its place and state (section 10)
==================  ======================  ==================================================

Each corner's timing model and parasitics are written in a session of their
own, because with several corners loaded the fast view takes the slow
corner's clock-to-output. The SPEF is sign-off's extraction when the last
sign-off run was made on the same database, and the flow's own extraction with
the kit's rules otherwise. Each file declares its hierarchy divider in its
header, and sign-off's files use ``|``.

The timing model is written against ``clk_core`` alone and without port
drivers, so the chip's own driver at each input is timed by the chip. Its arcs
include the block's derates (5%, and 10% on the SRAMs), so the chip applies
no further derate to the block. Because ``clk_cfg`` is made inside the block,
the arcs of the AXI4-Lite ports also refer to ``clk_core``. Both ends of these
paths act only on clk_cfg edges, so the chip times them with a setup
multicycle of two clk_core cycles and a hold multicycle of one.

The port delays of the SDC refer to the clock pin of one register, the one
nearest the mean arrival of its clock at the slow corner (section 3).
Constants such as ``pb_awlen`` and ``pb_wstrb`` have no arc in the model.

10 Spare cells after revision B
===============================

Revision B uses spare cells for its two changes and leaves the rest for later
metal-only changes. The figures below come from the spare report of the
hand-off (scripts/spare_report.py) on the final databases of run r10
(revision A and revision B, built from it). Runs r4, s10 and b6 gave the
same counts by type on the layout of release 1.1, with other groups. A logic spare counts as
used once one of its inputs other than the clock and scan pins leaves its
group's tie nets, and a tie cell once its nets reach a cell outside the
spares or a port.

The spare cells by type are listed below.

=========  ==============  ==================  ====================
Type       Revision A      Used by revision B  Left after revision B
=========  ==============  ==================  ====================
nand2_2    1,652           10                  1,642
nor2_2     1,652           1                   1,651
inv_2      1,652           6                   1,646
mux2_2     826             5                   821
sdfrtp_1   826             1                   825
conb_1     826             0                   826
All        7,434           23                  7,411
=========  ==============  ==================  ====================

The groups are listed below by region, the die cut in thirds each way. The
SRAM rows lie in the north and south thirds and the corridor in the middle
one. A group is complete when none of its cells is used.

==============  ==========  ===========================
Region          Groups      Complete after revision B
==============  ==========  ===========================
North west      69          69
North centre    85          83
North east      74          74
Middle west     121         116
Middle centre   124         124
Middle east     130         130
South west      74          74
South centre    77          77
South east      72          72
All             826         819
==============  ==========  ===========================

Revision B took its cells from seven groups. The arbiter's mask uses groups
spare_g130, spare_g316, spare_g317, spare_g332 and spare_g333, at x 706 to
801 um and y 1,100 to 1,247 um, beside the merge unit in the corridor. The
status bit uses spare_g520 and spare_g532 at x 1,761 to 1,844 um and
y 1,772 to 1,778 um, north of ``u_sack``, among them the flop
spare_g520_sdfrtp_1_0, which stays on its clk_core leaf and in its scan
chain.

In revision A no row site is farther than 53.7 um from a group, against the
60 um of the specification. After revision B the farthest site from a
complete group is 114.9 um, at the seven groups revision B used. Measured to
a free cell of each type instead, the farthest site is 54.7 um (nor2_2),
63.7 um (sdfrtp_1), 64.1 um (conb_1, which stands at the end of each
group), 74.6 um (inv_2), 78.7 um (nand2_2) and 111.9 um (mux2_2). A later
change in that part of the corridor therefore takes its NAND, inverter and
MUX cells from the next groups, about 75 um away.

