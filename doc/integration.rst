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
provide. The outline of the placement run is 3,064.52 x 1,914.88 um, and
``STATIONS`` is 48.

2 Clocks
========

``clk_core`` (75 MHz) enters at the north edge over the central gap between the
staging SRAMs and the east SRAMs. The block's tree reaches every sink,
including eight SRAM clock pins, within 3.5 ns of that pin at the slow corner,
with at most 0.6 ns of skew. The chip's other trees are built to the same
insertion target.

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

3 Reset sequencing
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

4 Port budgets
==============

The SDC gives every port an input or output delay against the mean clock
arrival at the block's registers. The chip's side of each path must fit in
that delay, as listed below.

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

The block's timing model is written one corner per session, so that each
corner's view carries its own clock-to-output figures. The chip's drivers and
loads are taken as a sky130_fd_sc_hd__buf_4 and 15 fF in the SDC. A stronger
load at a port needs a buffer in the chip.

5 Supply connection
===================

The block has one supply pair, VPWR and VGND, which also feed the SRAMs'
``vccd1`` and ``vssd1``. Its grid has met5 straps running east to west (3.0 um
every 150 um for each net) and met4 straps running north to south (1.6 um
every 36.8 um). The chip
connects to the block only at the ends of the met5 straps on the west and east
edges. The north and south edges carry no supply connection, and the chip must
not drop vias onto the block's grid elsewhere, because the block's IR analysis
assumes the feed at the strap ends.

The block's static drop is at most 2.5% of the supply per rail, with 6 mW for
each SRAM. The estimate for the met5 straps is 1.0%, and the drop of the built
grid has not been analysed yet. The chip's own drop up to the strap ends adds to it, so the chip's
grid is planned with its own share of the chip-level limit and the block's
2.5% on top.

6 SRAM views
============

The sky130 SRAM macros come with a typical view only
(TT, 1.8 V, 25 C). The flow uses that view at every corner with 10% derates on
the macro delays. Every timing figure that depends on an SRAM, such as the
read data arriving 7.1 ns into the cycle or the setup of the SRAM inputs, is
therefore an estimate, and so is the block's Liberty for paths through the
macros. The macros' input pins carry a 0.04 ns transition limit in their
Liberty that no cell meets, so the SDC sets its own limit on those pins.

7 Scan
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

Shift runs at 25 MHz (40 ns). The eight chains hold 14,265 scan flops, 1,783
to 1,784 each in the last placement run, so one load takes about 71 us. During shift
both reset ports must be held high, because ``test_mode`` passes them straight
to the flops. In capture the tester drives ``rst_core_n`` and ``rst_cfg_n`` as
ordinary inputs.

8 Hand-off views
================

The Makefile builds the views below for revision A and for revision B.

==========  ==============================================================
View        Content
==========  ==============================================================
GDS         Final layout of the block
LEF         Abstract: outline, pins by edge and layer, obstructions on
            met1 to met4, supply pins on met5 at the west and east edges
Liberty     Timing model of the block, one file for each sign-off corner
Netlist     Final Verilog netlist with scan chains and spare cells
SPEF        Extracted parasitics, one file for each sign-off corner
SDC         Constraints for the func and shift modes
==========  ==============================================================

The hand-off also notes the spare cells left after revision B, by type and
location, for later metal-only changes. Revision A has 829 spare groups of
7,461 cells in the last placement run, with no site farther than 54.0 um from a
group.
