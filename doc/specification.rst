.. ============================================================================
.. specification.rst  Design, floorplan and clocking plan of rsm
.. ============================================================================

=====================================
rsm Reassembler: Design Specification
=====================================

1 Design
========

``rsm`` is the only MAC reassembler of the power-line access concentrator. The
four feeder-port PHYs hand it decoded PHY blocks (PBs) for ``STATIONS``
stations. Each of the four ingress lanes checks a PB's CRC-32 and keeps its
512-byte body in a staging SRAM. The tracker judges the PB against its station's receive
window, sends a SACK record to the MAC controller and writes a descriptor. The
merge unit writes verified bodies into the packet buffer, where each station
owns a window of 32 slots. The release unit reads every station's window in
order from its head, cuts the byte stream into MAC frames, checks each frame's
ICV and sends the MSDUs on a 128-bit stream. An aging scanner drops windows
whose head waits too long.

The block is hardened as one level in sky130A with sky130_fd_sc_hd cells and
eight sky130_sram_macros, at 75 MHz. It synthesises to 45,273 cells, small
enough for one flat run, so it has no partition. The module hierarchy is kept
through synthesis so that every cell keeps its unit's name and equal registers
of the four lanes are not merged. The size parameter ``STATIONS`` accepts 48 to
64 and is 48 in the delivered block, the value nearest the planned size.
Everything seen at the ports and registers is specified in the interface
manual (rsm Reassembler: Interface Manual), which this document does not
repeat.

2 Units and pipeline
====================

2.1 Units
---------

The units are listed below in data-flow order, with the cell counts of the
synthesised netlist at ``STATIONS`` = 48 and the planning estimate. The
ingress figures are for the four lanes together.

==============  =================  ===================================================  ========================  ======  ======
Unit            Module             Function                                             Memories                  Cells   Plan
==============  =================  ===================================================  ========================  ======  ======
Ingress (4)     ``rsm_ingress``    AXI4-Stream slave, word count, header capture,       ``u_stgN`` port 0         3,580   4,400
                                   CRC-32, three staging slots, verdict request
Tracker         ``rsm_tracker``    Window state, verdicts, SACK records, descriptor     ``u_sack``, ``u_descN``   11,683  5,500
                                   writes, landed bitmaps, advances, discards           port 0
Merge           ``rsm_merge``      Staging read, 32-to-128-bit gearbox, burst           ``u_stgN`` port 1         10,413  8,000
                                   buffers, burst arbiter, AXI4 writes, landing
Release         ``rsm_release``    Station scheduler, AXI4 reads, frame delineation,    ``u_descN`` port 1,       16,165  10,000
                                   realigner, ICV CRC-32, MSDU stream                   ``u_ctx``
Aging           ``rsm_aging``      Tick counter, station scan, discard requests         none                      176     400
Registers       ``rsm_csr``        AXI4-Lite slave, configuration, status, counters,    none                      2,902   4,000
                                   interrupt
Clocking        ``rsm_clocking``   clk_cfg gate, reset synchronisers, test bypass       none                      9       100
SRAM wrappers   ``rsm_sram_*``     Read-data register beside each macro                 all eight                 304     ..
Top             ``rsm``            Glue between the units                               none                      41      ..
==============  =================  ===================================================  ========================  ======  ======

The block is 45,273 cells before spare cells, of which 41,017 are logic cells
(buffers and tie cells left out), in the synthesis of the last placement run.
That is about 26% above the planned 36,000 cells, or 14% in logic cells. Every
unit boundary is registered, so no path crosses two units without a flop.

The excess lies in three units and not in the size parameter. Each station
costs about 187 cells, most of them in the tracker, so 64 stations give 48,267
cells and no value in the accepted range comes near 36,000. The tracker is 2.1
times its estimate, because its landed bitmaps (32 flops a station with their
set and clear logic and the row port) were not in the estimate. The release
unit is 1.6 times its estimate. It holds four turns in flight, 16-bit parse
positions with prefix adders, copies of the position values for the next
turn, the sliding-turn counters, the 128-bit realigner and the ICV CRC. The
merge unit is 1.3 times its estimate and is dominated by its 4,096
burst-buffer flops. No register stage was removed to reach the estimate. The
netlist has 13,439 flops, and 12,469 of them (92.8%) are behind 415 inferred
clock gates.

The size estimate of the block is therefore about 45,000 cells at
``STATIONS`` = 48, the figure of the first synthesis. The cell ceiling of
sign-off is 72,000 cells, twice the plan, because synthesis settings alone
can move a count by half. It is a bound on the netlist and not the size
target.

2.2 Ingress and merge
---------------------

Each lane writes one word per cycle into its staging SRAM (``u_stgN``, port 0)
at address ``{slot[1:0], word[6:0]}`` for body words 0 to 127 of slots 0 to 2.
The header and check words are not stored. The CRC-32 is computed one word a
cycle and the lane's status is registered one edge after the last word.

A staging SRAM gives 32 bits per cycle on its read port, so a body needs 128
cycles to leave staging, and one lane alone cannot fill the 128-bit write bus.
The merge unit therefore reads each lane's body through a 32-to-128-bit
gearbox into two 64-byte burst buffers per lane and writes it as eight INCR
bursts of four beats. The write channel is granted one burst at a time,
round-robin among lanes that hold a full burst. Four lanes at one word per
cycle deliver 4 x 128 beats of body in 130 cycles, so they need
4 x 32 / 130 = 98.5% of the W channel. ``awid`` is the lane number. A PB lands
when the B response of its eighth burst arrives, and merge then reports
(station, SSN) to the tracker.

2.3 Tracker pipeline
--------------------

The tracker is the only owner of ``u_sack``. A station record is two words: the
head word (head SSN [15:0], age stamp [27:16], active [28]) at address 2s and
the accepted bitmap at address 2s + 1. Port 1 only reads and port 0 only
writes. The landed bitmaps (STATIONS x 32 bits, 1,536 flops in the delivered
block) are flops in the tracker, set by landing events. The landed bit of an
advanced slot is cleared 3 edges after the advance handshake, and the release
unit relies on it being clear within 8.

One 32-bit row select, the row port, reads the bitmaps for both units. Its
signals are listed below.

===============  =================  ===========================================================
Signal           Direction          Meaning
===============  =================  ===========================================================
``row_station``  to tracker         Station asked for: the probed station while ``row_probe``
                                    is set, else the scanner's station
``row_probe``    to tracker         The request is a probe of a sliding turn (never set in two
                                    consecutive cycles)
``row_landed``   to release         Row of the station asked for one cycle earlier, registered
``row_busy``     to release         Registered. The tracker takes the port in this cycle unless
                                    ``row_probe`` is set
===============  =================  ===========================================================

Only an aging request needs a row, so verdicts and advances never take the
port, and the verdict schedule below does not depend on it. An aging request
reads its row in its first pipeline stage, or in its second stage when the
release unit probes in the first. A first-stage read takes in the landing and
the clearing that the same edge applies to that row, so both reads give the
row as it stands in the second stage, and the aging decision is the same as
with a private row select. A probe is never refused, because a second-stage
read only follows a probe and two probes are never adjacent. The release unit
gets its row one cycle after the request, from the bitmaps as they stood in
the request cycle, which is the timing of its former own row select. The
8-cycle settling after an advance, the claim checks and the summary updates
of the scanner therefore keep their margins. ``row_station`` is a flop of
its own in the scanner, loaded one edge ahead with the next cycle's choice:
the fetch section's station when it probes in the next cycle, else the
scanner's next station. A probe starts only outside the fetch section's idle
state, where its station is loaded, so the probed station holds from the
edge before the probe; a probe still reaches the port in the cycle in which
the fetch section raises it. The scanner's own station register drives the
scanner's row and summary selects, so the port's path into the tracker
starts at a flop with no other load.

Verdicts, advances and aging requests enter one read-merge-write pipeline, in
that priority, with the lanes round-robin among the verdicts. Each request
reads its two words on port 1 in consecutive cycles and writes the changed
words back on port 0. A request for a station whose write-back is still in the
pipeline does not read the SRAM but takes the record forwarded from the stages
ahead, so no read ever meets a write to the same address.

The schedule of a verdict without contention is given below, in clk_core edges
after the edge that accepts the PB's last word (edge 0).

====  ==========================================================
Edge  Action
====  ==========================================================
1     Lane status (CRC, framing, lane enable) registered
2     Head-word address on ``u_sack`` port 1
3     Bitmap address on port 1, head word registered beside the macro
4     Both words registered, window check
5     SACK record valid on ``sack_data``, head word written back
6     Record taken by the MAC, bitmap written back
====  ==========================================================

Each verdict holds the read port for two edges. A second verdict waiting at
edge 2 reads at edges 4 and 5 and its record is taken at edge 8, so four
verdicts whose last words are accepted on one edge are taken at edges 6, 8,
10 and 12. An advance or aging request that began its reads one edge earlier
holds the port for one more edge, which gives 13 edges. A second storage read
in parallel would bring four verdicts back to 9 edges, but it costs a ninth
SRAM or 2,048 more flops for a case that only four simultaneous last words
create. The bound of 12 edges, and 13 for any verdict, is specified instead
and replaces the 9 cycles of the first plan. A transfer whose last word is
accepted while its lane's previous verdict is outstanding (interface manual,
section 3.2) is counted from the edge at which that record is taken.

2.4 Descriptors
---------------

The descriptor SRAMs hold one 16-bit entry for each (station, slot): entry
index e = {station[5:0], slot[4:0]}, in ``u_desc{e[10]}``, word e[9:1], half
e[0] (bits [15:0] with byte mask 4'b0011 for even slots, bits [31:16] with
4'b1100 for odd slots). The tracker writes an entry on port 0 for every
ACCEPTED verdict. The release unit reads on port 1, so two units share every
word. To keep a read and a write of one word apart, the tracker announces each
write one cycle before it is on the macro pins (``desc_ann_valid``,
``desc_ann_select``, ``desc_ann_word``), and the release unit holds a read of
that word for one cycle. The SRAM wrapper asserts that no read and write of one
address ever meet, because the macro's read data would not be defined.

2.5 Release
-----------

The release unit serves the stations in turns. Its top module
``rsm_release`` holds the context writes, the turn table and the advance queue,
and six modules hold one pipeline section each (``rsm_release_sched``,
``rsm_release_fetch``, ``rsm_release_parse``, ``rsm_realign``, ``rsm_icv_crc``
and ``rsm_release_out``). Every section boundary and every SRAM and AXI4 pin
is driven from a flop.

A scanner asks the tracker's row port for one station a cycle, rotates the
row to the release unit's own head slot and counts the run of landed PBs from
the head. While ``row_busy`` is set the scanner holds its station and asks
again in the next cycle. A station is ready when that run covers what it needs
to make progress. A ready station that is not claimed enters a two-entry
candidate queue, which reads its context from ``u_ctx``. The claim is checked again in the scanner's third
stage, because the scan jumps back to a station that has just retired and can
then pass a ready neighbour twice within three cycles. Without that check the
neighbour was queued twice and its second turn repeated the advances of the
first. The fetch section takes the candidate, fixes the kind and read end of
the turn and reads its PBs, each with one descriptor read and one AXI4 burst of
up to 32 beats. The parser follows the R beats, finds the frame headers and
hands frames to the realigner and the 128-bit ICV CRC. Up to four turns of
different stations can be in flight.

The realigner's four-entry beat queue writes the offered beat into its free
entry at the write pointer in every cycle with room, and only a push advances
the pointer. The entries' clock gates therefore open on the queue's own count
and not on the parser's header decision, which settles late in the cycle. A
free entry's bytes reach the MSDU stream only in byte lanes that ``tkeep``
clears, whose value the interface leaves open.

The tracker cannot starve the scanner. It takes the row port only for aging
requests, and these are at least four cycles apart, so it holds the port for
at most one cycle in four. A held station is asked for again and not skipped,
so the fixed spacing of the aging requests cannot hide one station from every
sweep. The scan cycles that the tracker took in the block testbench are listed
below.

=========================  ===========  ==============  ==============
Run                        Scan cycles  Taken by aging  Share
=========================  ===========  ==============  ==============
``test=workload``          26,283       0               0 (aging off)
``test=stations``          22,867       0               0 (aging off)
``test=aging``             18,603       4,303           23%
``test=window_cases``      21,658       5,240           24%
=========================  ===========  ==============  ==============

With aging on, a sweep of 48 stations takes about 64 cycles instead of 48. The
release unit testbench lets its tracker model take the port in 25% of the
cycles in every run, and the burst rates of 15.94 bytes per cycle (one
station), 15.81 (four) and 15.55 (48) match those without it.

The parser keeps the record of the burst being parsed in flops and loads the
next record from its queue when the burst's last beat is taken, so the header
path starts from flops only. Parse positions are 16-bit byte offsets from the
turn's head PB, taken modulo 64 KiB, so every compare is the sign of a 16-bit
difference. The adds and compares of the header path are prefix networks,
because a mapped 16-bit ripple carry alone takes about 12 ns at the slow
corner. One cycle after each move of the position
the parser registers the lane, the room to the read end, the room to the
landed end, the room to the window end and the position plus 6.

Each station has one context word in ``u_ctx``, at the station's address. Its
fields are listed below. Word 0 is the cleared state, so after ``rst_core_n``
the unit writes 0 to words 0 to STATIONS - 1, one a cycle, and every window
event (opened or discarded) writes 0 for its station and loads the new head.

=======  ======  ==================================================================
Bits     Field   Meaning
=======  ======  ==================================================================
[1:0]    state   0 resynchronise, 1 header expected, 2 pending frame
[10:2]   offset  Byte in the head PB: lower bound for resynchronisation, or the
                 header position
[24:11]  length  MSDU length of the pending frame (state 2 only)
[31:25]  ..      Zero
=======  ======  ==================================================================

The position is always in the head PB, because every PB that the parse
position has left is advanced. A PB is advanced after its last beat has been
read, and PBs left without reading (padding, resynchronisation, a read end
inside the PB) are advanced at the end of the turn. The release unit reports a
station busy to the tracker until every advance of its turn has been taken,
and sets the station's stalled mark only after the last one, so aging never
judges a window whose head is still moving. The mark is cleared when the next
turn of the station starts or a window event arrives. A station stays claimed
for 8 cycles after its last advance, so that the landed bits of its advanced
slots are clear before it is scanned again.

The kind of a turn is fixed when the fetch section takes the candidate. The
three kinds are listed below.

=============  =============================================  ==================================
Kind           Taken when                                     Read end
=============  =============================================  ==================================
Short fixed    Another station is waiting (second queue       Only what the turn is known to
               entry or a ready station in the scanner)       need, table below
Long fixed     Nobody is waiting, other turns in flight       End of the landed run
Sliding        Nobody is waiting, no other turn in flight     Grows with the turn's own advances
=============  =============================================  ==================================

The read end of a short turn depends on the context state, as listed below.

================  ==============================================================
Context state     Read end of a short turn
================  ==============================================================
Pending frame     Beat after the one holding the frame's end (the next header),
                  or the frame's last beat when it ends at or one byte before
                  the end of a PB
Header expected   Beat holding the header's second byte
Resynchronise     Beat holding the second byte of the head PB's first frame
                  boundary, or one beat when the descriptor gives none
================  ==============================================================

A frame with bytes beyond the read end is not streamed. Its header position
and length are kept as a pending frame, and it is read again later only from
the beat that holds its header. It is stalled when its last byte lies beyond
the landed run.

A sliding turn lets a station stream past the end of its window without a
turn change. PB k of the turn uses the slot of PB k - 32, so it is read only
after the advance of PB k - 32 has been taken at least 8 cycles earlier and a
probe of the landed bits has seen the new PB land. A probe takes the row port
for one cycle in place of the scanner and is never refused. The fetch section
promises the parser at least four PBs beyond the PB being issued, more than a
1,542-byte frame can span, and always keeps one verified PB for the turn to end
on. The turn closes when a candidate is waiting or release is disabled, when
no further PB is verified, or when the parser finds a frame beyond the promise.

Four full lanes deliver 4 x 512 / 130 = 15.75 body bytes per cycle, so a
1,506-byte frame (two header bytes, 1,500 MSDU bytes and the ICV) arrives every
1,506 / 15.75 = 95.6 cycles. Streaming it takes 94.1 beats, so the ceiling for
1,500-byte MSDUs is 15.94 bytes per cycle. With several stations waiting each
short turn re-reads one beat (the header beat), about 95.2 beats a frame, which
stays below the 95.6 cycles. Turn changes cost no latency, because the next
turn is prepared while the current one drains. This margin is meant to let
every station run equally loaded at four-lane input without a window filling
up. A station alone is served by one sliding turn until its stream ends.

The goal of at least 15.5 bytes per cycle is defined on a burst from every
station. The measured rates are listed below. The unit testbench runs the
release unit with 48 stations. The block testbench was run with a 64-station
top, the upper end of the range.

=================================================  ===========================  =============
Run                                                Result                       Limit
=================================================  ===========================  =============
Unit, one station, 120 x 1,500-byte MSDUs          15.938 bytes per cycle       at least 15.5
Unit, four stations, 120 x 1,500-byte MSDUs        15.536 bytes per cycle       at least 15.5
Unit, 48 stations at four-lane input               no window-full rejection,    none
                                                   backlog drained in 3,109
                                                   cycles
Block ``test=workload``, release burst             15.57 bytes per cycle        at least 15.5
Block ``test=stations``, every station receiving   13.19 bytes per cycle,       1,040 cycles
                                                   drain 3,498 cycles           of drain
=================================================  ===========================  =============

The stations run fails its drain limit, so the release rate over many
stations is still open. At four-lane input a station change costs about 3
idle output cycles a frame, one of which is the re-read header beat, and a
sliding turn that stops on a frame beyond its promise drains up to four
promised PBs that are read again later.

2.6 Aging
---------

The aging unit counts ticks of ``AGE_TICK + 1`` cycles in a 12-bit ``age_now``
and, while enabled, sends one aging request every four cycles at most,
visiting the stations in turn. A full scan of 48 stations takes at least 192
cycles (256 at 64 stations), far less than one tick at the reset value (7,500
cycles). The stamp rules and discard conditions are those of the interface
manual, section 4.4.

A window whose head has landed is discarded at the limit only when the
release unit has marked the station stalled and the window has a hole. The
stalled mark keeps a lost PB inside a frame from blocking the station for
good. The hole keeps a complete window safe when the mark is stale, which
happens when the missing PBs land after the turn that set the mark and no new
turn has started (for example with ``CTRL.RELEASE_EN`` at 0). A stale mark
over a complete frame with a hole above it (PBs 10 and 11 landed, PB 12
missing, PB 13 landed) can still be discarded. The mark lasts only until the
station's next turn, which follows within a scan while the release is
enabled, because the station is ready.

A stalled frame that ended in slot head + 31 could hang the station, because
every later PB would be AHEAD and none could make a hole. A frame must
therefore end by slot head + 30, and a longer one is a release framing error
(interface manual, section 7.1). The release unit checks it against a window
room of 31 x 512 - 6 = 15,866 bytes from the start of the head PB.

3 Protocol verification
=======================

The window protocol and the tracker pipeline are model-checked in Murphi by
the two models listed below. ``make model`` in the model folder runs them
outside CI with two verifier threads and fails on any error or on a run longer
than 300 s.

=================  ==========================================================  ==========================
Model              Size                                                        Result
=================  ==========================================================  ==========================
Window messages    One station, two lanes with one staging slot each, a        570,029 states in 12 s,
                   window of three slots, SSNs modulo 12 from SSN 10 so that   no error, liveness
                   the run crosses the wrap, five PBs from the sender          proved
Tracker pipeline   Two stations, one lane, one advance and one aging source,   4,628,896 states in
                   a window of two slots, one rule firing per clk_core edge    160 s, no error
=================  ==========================================================  ==========================

Three slots are the fewest in which a hole can lie above a landed head. In the
message model every message that a state does not expect is an error, and the
model checks that no accepted PB is lost or accepted twice, that frames leave
in SSN order and that a landed head is discarded only while its frame is
incomplete. Its liveness property is that from every state either all PBs can
end released or discarded with the sender done, or the station can reach the
held state. In the held state the sender is done and the landed PBs from the
head have no hole, the last of them starting a frame that continues into a PB
the sender gave up. The station keeps these PBs only until the sender sends
any later PB inside the window, which makes a hole, so the next visit past the
limit discards the window. Aging cannot tell such a frame from one whose last
PB is merely late.

The cycle model follows the tracker's schedule as built. It holds the
pipeline's stages, its history registers and its forwarding, and checks at
every edge that no SRAM address is read and written in one cycle, that each
request sees the record left by every request granted before it, that an
advance only moves a landed head and that closing a window leaves no landed
bit. Removing either forwarding path, or the check of an advance granted on a
discard's decision edge, gives an error trace.

The models found the rules listed below, and each is now part of the design
and a directed case of the tracker unit testbench or the block testbench.

================================  ===================================================================
Counterexample                    Rule
================================  ===================================================================
Landed head, frame into a PB      Aging discards a window with a landed head when the station is
the sender gave up                stalled and the window has a hole
Advance in flight at a discard    The stalled mark and busy cover a station only after all its
                                  advances are taken, and the tracker holds a discard while an
                                  advance names the station
Release head ahead of the         The tracker clears the landed bit of an advanced slot within 8
tracker's                         edges of the handshake, and release ignores that slot meanwhile
Turn spanning a close             Release applies window events between turns and starts no turn on
                                  a station with an event pending, and a close waits for busy
Stale stalled mark                A landed head is discarded only when the window has a hole
================================  ===================================================================

The models leave out the packet buffer's data, the frame contents, frames
longer than two PBs, framing errors and time, which the reference model and
the testbenches cover. The message model has one station, because stations
share only the release unit and the pipeline. The cycle model has one lane
instead of four, because the two-lane version passed 4.4 million states in
260 s without finishing. The forwarding paths do not depend on the kind of
request, so the three requesters reach every distance between grants that two
lanes would. It also leaves out SACK and event back-pressure, which only
delay grants, and PBs ahead of or behind the window, which leave the record
unchanged as a duplicate does. Its aging input stands for a stalled window
with a hole and may request a discard at any visit. Neither model covers a
frame that ends in slot head + 31, which section 2.6 excludes by rule.

4 Memories
==========

The eight SRAMs are listed below. Each macro type has one wrapper module
(``rsm_sram_512x32``, ``rsm_sram_256x32``) that holds the macro, its pin
conventions and the register that captures its read data.

===========  =================================  =============  ===============  ==========================================
Instance     Macro                              Port 0 (RW)    Port 1 (R)       Contents
===========  =================================  =============  ===============  ==========================================
u_stg0..3    sky130_sram_2kbyte_1rw1r_32x512_8  Lane write     Merge read       Three PB bodies of 128 words
u_sack       sky130_sram_1kbyte_1rw1r_32x256_8  Tracker write  Tracker read     Head word and accepted bitmap per station
u_desc0, 1   sky130_sram_2kbyte_1rw1r_32x512_8  Tracker write  Release read     Descriptor entries, byte-masked halves
u_ctx        sky130_sram_1kbyte_1rw1r_32x256_8  Release write  Release read     Frame-in-progress context per station
===========  =================================  =============  ===============  ==========================================

The macros change their read data about 0.4 ns after the falling clock edge in
their typical view, which is the only view available. The read data is
therefore captured by a flop beside the macro before any logic uses it.
SRAM contents survive a reset. After ``rst_core_n`` the tracker clears the
2 x STATIONS station words and the release unit clears ``u_ctx`` before any
lane accepts a word, and no SRAM is read at an address before it was written.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The block's clocks are listed below.

============  ===============================================  ==================================
Clock         Source                                           Period
============  ===============================================  ==================================
``clk_core``  Input port, north edge                           13.333 ns in func, 40 ns in shift
``clk_cfg``   Clock gate on clk_core, opened by                26.667 ns in func, 40 ns in shift
              ``clk_cfg_phase``
============  ===============================================  ==================================

The chip divides its configuration clock from clk_core at its top, and the
AXI4-Lite master runs on that clock. ``clk_cfg_phase`` comes from the chip's
divider and is high in the clk_core cycle that ends with a clk_cfg rising edge.
The block's gate (sky130_fd_sc_hd__sdlclkp behind ``rsm_clock_gate``) passes
exactly those edges, so its clk_cfg stays in phase with the chip's through
every reset of either side. A block-made divider would start from its own
reset and could run on the other clk_core edges after ``rst_core_n`` alone,
with the AXI4-Lite handshake sampled half a period off while the SDC still
passes. Only the AXI4-Lite channel logic of ``rsm_csr`` runs on clk_cfg. The
configuration, status, counters and ``irq`` are clk_core registers.

5.2 Resets
----------

Each domain has its own asynchronous active-low reset, ``rst_core_n`` and
``rst_cfg_n``, asserted at once and released through a two-flop synchroniser
on its own clock (``rsm_reset_sync``). ``rst_cfg_n`` alone clears only the
AXI4-Lite channel state and leaves the configuration that the core uses
untouched. The behaviour of each reset, its minimum length and the port states
during reset and initialisation are given in the interface manual, section 10.

5.3 Modes
---------

The modes are ``func`` and ``shift``. Every flop is a scan flop, stitched after
synthesis into eight chains driven by ``scan_en``, ``test_mode``,
``scan_in[7:0]`` and ``scan_out[7:0]``. In shift, ``scan_en`` opens every clock
gate, including the clk_cfg gate, and ``test_mode`` bypasses the reset
synchronisers so that the tester drives every reset pin. Register banks with
an enable are clock-gated throughout, and the share of gated flops is reported
by synthesis.

6 Floorplan
===========

6.1 Core size
-------------

The outline is a rectangle 1.6 wide to 1 high. Standard cells, taps and macros
fill 46% of the core at RTL freeze. The die and the SRAM positions are fixed
numbers from that point, so that a resynthesis or an ECO moves no macro or
pin. The floorplan script prints the die that each netlist would need and the
utilisation it reaches in the fixed core, and the floorplan check holds that
utilisation to 46% within one point. The derivation below uses the planning
estimate of the cell area.

========================================================  =============
Item                                                      Area
========================================================  =============
Six 2 KiB SRAMs, 6 x 683.1 x 416.54 um                    1,707,231 um2
Two 1 KiB SRAMs, 2 x 479.78 x 397.5 um                    381,425 um2
Standard cells (estimate): 9,500 flops at 28 um2 and      440,000 um2
26,500 other cells at 6.5 um2
Taps, one 0.46 um tap every 28 um of row                  59,000 um2
Core                                                      5.62 mm2
========================================================  =============

Taps cover 0.46 / 28 = 1.64% of every row that is not under a macro, so the
core area is (cells + macros x 0.9836) / (0.46 - 0.0164)
= (440,000 + 2,054,402) / 0.4436 = 5.62 mm2.

With the 1.6:1 die and core margins of 10.12 um (east and west) and 10.88 um
(north and south), the core is about 3,007 x 1,871 um and the die about
3,027 x 1,893 um. The core width is a whole number of 0.46 um sites and the
height a whole number of 2.72 um rows.

The synthesised netlist has 502,446 um2 of standard cells at ``STATIONS`` = 48
in place of the 440,000 um2 estimate, which gives
(502,446 + 2,054,402) / 0.4436 = 5.76 mm2. The netlist of RTL freeze has
489,971 um2 of standard cells, which at 46% and 1.6:1 calls for a die of
3,055.80 x 1,909.88 um (5,836,197 um2). Rounded to whole sites and rows, that
gives the fixed outline listed below.

==========================  =========================
Item                        Fixed outline
==========================  =========================
Core                        3,036.92 x 1,887.68 um
Die                         3,057.16 x 1,909.44 um
Die area                    5,837,464 um2
Core area                   5.733 mm2
Utilisation at RTL freeze   46.03%
==========================  =========================

6.2 Macro placement
-------------------

The layout follows the data flow from west to east along a central horizontal
corridor. The staging SRAMs form a 2 x 2 block in the west, the tracker,
descriptor and context SRAMs a 2 x 2 block in the east.

::

   north:  cfg_*, sack_*, irq (east half), clk_core, resets, clk_cfg_phase (gap)
   +---------------------------------------------------------------------------+
   | lanes 0,1 logic                 |gap|  tracker, CSR                        |
   | [u_stg0 FS]  [u_stg1 FS]        |   |  [u_sack FS]  [u_desc0 FS]          |
   |===== corridor: staging read, gearboxes, merge, W path, release ===========| east:
   | [u_stg2 N]   [u_stg3 N]         |   |  [u_ctx N]    [u_desc1 N]           | pb_*,
   | lanes 2,3 logic                 |   |  aging                               | msdu_*
   +---------------------------------------------------------------------------+
   west: rx0_*, rx1_* (north band), rx2_*, rx3_* (south band)   south: scan_*, test_mode

The fixed macro positions are listed below, as lower-left corners in die
coordinates. The floorplan script finds each SRAM by its instance name.

=========  ========  ========  ===========  =====================================
Instance   x (um)    y (um)    Orientation  Position
=========  ========  ========  ===========  =====================================
u_stg0     70.38     1,260.76  FS           North of the corridor, west
u_stg1     813.74    1,260.76  FS           North of the corridor, east of u_stg0
u_stg2     70.38     232.66    N            South of the corridor, west
u_stg3     813.74    232.66    N            South of the corridor, east of u_stg2
u_sack     1,763.64  1,259.10  FS           North, west column of the east block
u_desc0    2,303.68  1,260.76  FS           North, east column of the east block
u_ctx      1,763.64  251.70    N            South, west column of the east block
u_desc1    2,303.68  232.66    N            South, east column of the east block
=========  ========  ========  ===========  =====================================

Each SRAM's top edge lies 0.6 um above a multiple of 6.9 um, the global
router's gcell height. At 0.8 um above, the macro's met2 and met4 obstruction
reached 0.18 um into the gcell row on the top face, the router then left that
row only its pin tracks, and every top face overflowed (run record Global
route: overflow at the SRAM faces). North of the corridor the SRAMs start at
the first such step above a nominal 600 um, south of it at the first step
below, so the corridor is 609.9 um (649.20 to 1,259.10 um). Global routes set the nominal height: at 360 um the corridor
overflowed where it meets the central gap, and at 500 um the tracker south-west
of ``u_sack`` still left 909 units of overflow. The 1 KiB SRAMs stand within one step of the corridor face of
the 2 KiB ones.

Each SRAM has its read port (``dout1``, ``clk1`` and two ``addr1`` bits, met4)
on its top face and its write port (``din0``, ``dout0``, ``wmask0`` and two
``addr0`` bits, met4) on its bottom face. The north row is mirrored (FS) and
the south row upright (N), so all eight read ports face the corridor and every
write port faces the logic band that writes it. The port 0 controls
(``clk0``, ``csb0``, ``web0`` and seven ``addr0`` bits, met3) are on the left
face and the remaining ``addr1`` bits and ``csb1`` on the right face. Seven of
the nine read-address pins of a 2 KiB SRAM are therefore on faces away from
the corridor, so read addresses are registered beside the macro and routed
round it. No SRAM stands closer than 40 um to a core edge, so that the side
pins have room. West and east SRAMs stand 60 um from their edge. Every SRAM is
placed on the manufacturing grid with a 10 um halo.

6.3 Corridor and channels
-------------------------

The SRAMs block met1 to met4, so every signal routes in the corridor, the
channels and the bands. Their sizes are listed below.

===========================  ==========  ===========================================
Space                        Size        Contents
===========================  ==========  ===========================================
Corridor                     610 um      Staging read, gearboxes, merge, W path,
                                         release, 224 rows
Vertical channels            60 um       Between the two SRAMs of each row
Central gap                  267 um      Clock trunk, tracker-to-release and
                                         ``u_desc1`` write wires
North and south bands        about       Lane logic west, tracker and CSR north-east,
                             221 um      aging south-east
===========================  ==========  ===========================================

The corridor must be at least 250 um. A 60 um gap holds 22 rows and about 190
tracks, against 0.11 mm2 of burst-buffer flops alone (4 lanes x 2 x 512 bits)
and about 190 wires of the staging read and W paths. At 368 um the corridor
has 135 rows (0.55 mm2 west of the central gap) and about 1,080 met1 and 540
met3 tracks for the horizontal buses: 4 x 43 staging read wires, about 200
AW and W wires and about 290 release read and MSDU wires. Soft placement
blockages 40 um deep at every channel mouth keep global placement from packing
logic there and still take buffers and spare cells.

6.4 Pin edges
-------------

The ports are placed by interface, as listed below. Pins are on met3 on the
east and west edges and on met2 on the north and south edges, at least two
tracks apart and 40 um from the corners.

=====  =====  ==========================================================================
Edge   Pins   Ports and region
=====  =====  ==========================================================================
West   196    ``rx0_*``, ``rx1_*`` beside the north band, ``rx2_*``, ``rx3_*`` beside the south band
East   536    ``pb_*``, ``msdu_*``, over the corridor and 200 um to either side
North  177    ``cfg_*``, ``sack_*`` and ``irq`` over the east block, ``clk_core`` over the
              centre of the central gap, resets and ``clk_cfg_phase`` within 80 um of it
South  18     ``scan_*``, ``test_mode``
=====  =====  ==========================================================================

At two met3 tracks (1.36 um) the 536 east pins need 729 um of edge, so about
360 um of them lie beside the east SRAMs. Their wires turn north or south in
the strip between those SRAMs and the east edge to reach the corridor.

7 Timing budget
===============

7.1 Register to register
------------------------

The logic and wire budget of one clk_core cycle at the slow corner (ss, 1.60 V,
100 C) is derived below. The flop figures are those of the ss Liberty for a
0.15 ns clock slew and a light load. The clock term is 5% early and 5% late on
about 1 ns of tree that launch and capture do not share.

=====================================================  ============  ===============
Term                                                   dfrtp_1 (ns)  sdfrtp_1 (ns)
=====================================================  ============  ===============
Period                                                 13.333        13.333
Setup uncertainty                                      -0.400        -0.400
Clock variation on the unshared tree                   -0.100        -0.100
Clock to output, 5% late (0.81 and 0.73 x 1.05)        -0.851        -0.767
Setup                                                  -0.240        -0.630
Left for logic and wire before derate                  11.742        11.436
Logic and wire at 5% late derate (divide by 1.05)      11.18         10.89
=====================================================  ============  ===============

The plan's 11.2 ns is the figure for a plain flop. Scan replacement costs about
0.3 ns through the scan flop's input multiplexer, so synthesis and placement
work to about 10.9 ns. Placed timing at the slow corner, with scan flops,
clock gates, derates and uncertainty, must reach a worst slack of -0.67 ns
(5% of the period) or better before the first full run. The last placement
run reached a worst slack of +0.06 ns (TNS 0) with ideal clocks after timing
repair, and -0.004 ns of hold at the fast corner before hold repair. Its
global route still overflows in the tracker cluster, so slack with routed
wires and propagated clocks is not known yet.

7.2 SRAM paths
--------------

The SRAM read data changes about 0.4 ns after the falling edge, 6.667 + 0.41 =
7.1 ns into the cycle, and 10% derates apply to the typical-only view. Only the
register beside the macro may capture it. With the setup of a plain scan flop
(0.42 ns) that leaves 13.333 - 7.1 - 0.4 - 0.42 = 5.4 ns for the wire from
``dout1`` to that register. The address and control pins need
0.10 ns of setup. Every SRAM figure rests on the typical view and is an
estimate.

7.3 Long paths and fan-out
--------------------------

The staging-to-east write path is about 2.5 mm long and has register stages at
the gearbox, in the middle of the corridor and at the east edge, so no stage
is longer than about 1.2 mm. The realigner's shift amounts and the ICV CRC's
byte enables are registered per 32-bit slice to limit fan-out.

Every repair of the flow splits nets longer than 1,000 um. At the slow
corner such a run carries 0.16 pF on met2 and 0.22 pF on met3, about the
0.19 pF capacitance limit of a size-2 flop output (sdfxtp_2), and its met2
resistance of 1.7 kohm adds 0.13 ns of wire delay. The repairs also keep
20% below the 1.5 ns slew limit and the capacitance limits, because the
estimate before detailed routing reads long nets about 10% light. The
estimate takes each corner's metal resistance from the kit's extraction
rules and a capacitance per micron fitted to an extracted layout, which
put the estimate of a global route within 0.03 ns of its extraction.

7.4 Port budgets
----------------

The internal share of each port path is derived below from the interface
budgets, for a port register with the scan flop figures above.

===================  ==========  =============================  ===============================
Interface            Budget      Input pin to register (ns)     Register to output pin (ns)
===================  ==========  =============================  ===============================
Lanes                5.3 ns      13.333 - 5.3 - 0.4 - 0.63      13.333 - 5.3 - 0.4 - 0.77
                                 = 7.0                          = 6.9
Packet buffer        6.7 ns      5.6                            5.5
MSDU stream          6.0 ns      6.3                            6.2
SACK, irq, phase     5.3 ns      7.0                            6.9
AXI4-Lite            9.3 ns      26.667 - 9.3 - 0.4 - 0.63      26.667 - 9.3 - 0.4 - 0.77
                                 = 16.3                         = 16.2
===================  ==========  =============================  ===============================

Every port is registered in the band or corridor next to its pins, so each of
these paths is a short wire and one or two gates. The registers on port paths
are kept within 500 ps of the mean clock arrival.

8 Clock tree
============

The clock tree is built by script in levels, so that every clk_core register
and SRAM clock pin lies below the same six stages: the root, a band buffer, a
branch buffer, two levels of cluster buffers and a leaf driver. Delay cells
for balance can stand between a branch buffer and its level-2 buffers. The
SRAM rows block the clock layers, so every load is sorted into the north band,
the corridor or the south band, and no group of loads spans a row. Loads in a
channel between two SRAMs go to the nearer end of the channel.

The root stands 15 um inside the north edge under the clk_core pin, at
(1640.1, 1883.6) um, and drives one wire of 0.93 mm down the central gap to the
junction in the corridor at (1640.1, 954.4) um. Its only loads are the band
buffers, one for each band and side, with a second one on a side that has more
than eight branches. Those of the north band stand beside the root and the
others at the junction. Each band buffer drives a short row of branch buffers
beside it, and each branch buffer drives a point-to-point wire to its level-2
buffers. Every buffer from the root to level 1 is a sky130_fd_sc_hd__clkbuf_16,
and the clock nets keep the default wire rule.

The stages of the tree built on the placement of run s1 are listed below. The
span of a group is the width plus the height of its box.

=================  ======  ===========================================  ======================================
Stage              Cells   Master                                       Loads of one cell, at most
=================  ======  ===========================================  ======================================
Root               1       clkbuf_16                                    7 band buffers
Band buffer        7       clkbuf_16                                    8 branch buffers
Branch buffer      32      clkbuf_16                                    4 level-2 buffers
Delay cell         131     clkbuf_2, clkdlybuf4s18_2, clkdlybuf4s25_2   1
Level-2 buffer     97      clkbuf_16                                    6 within a span of 450 um
Level-1 buffer     431     clkbuf_16                                    16 within a span of 250 um
Clock gate copy    3,203   sdlclkp_4                                    8 registers within a span of 80 um
Leaf buffer        913     clkbuf_8, clkdlybuf4s18_2, clkdlybuf4s25_2   8 registers within a span of 80 um,
                                                                        or one SRAM clock pin
=================  ======  ===========================================  ======================================

The 416 clock gates of the netlist are sized to sdlclkp_4 and copied, so that
a gate drives its registers without a buffer tree below it. Ungated registers
get a leaf buffer for each such group, and every SRAM clock pin gets its own,
so that they sit as deep in the tree as the registers behind a gate.

Branches whose mean arrival at the slow corner is more than 0.25 ns before the
latest branch get a delay cell ahead of their level-2 buffer, chosen by the
lateness, in up to three rounds. Leaf buffers with at most three loads that
arrive more than 0.15 ns early are replaced by a clkdlybuf4s18_2 or
clkdlybuf4s25_2. A clk_core sink therefore passes six cells and up to three
delay cells.

The clk_cfg gate (``u_clocking/u_cfg_gate``) takes the place of a branch
buffer below the north-east band buffer. It drives two clk_cfg band buffers
beside it through delay cells, and these drive five level-1 buffers, below
which stand the 27 gate copies of the clk_cfg domain. The 11 ungated clk_cfg
registers are driven by a level-1 buffer directly, so a clk_cfg sink passes
seven or eight cells.

The project's clock script measures insertion and skew at every sink, SRAM
clock pins included, at every corner after clock tree synthesis and after
routing.

8.1 Insertion budget
--------------------

Each stage is counted from its input pin to the input pin of the next stage,
so it contains the cell and the wire that it drives, and the root is counted
from the clk_core pin. The budget of each stage at ss_100C_1v60 without derate
is given below, beside the tree built on the placement of run s1 (placement
estimate). Every path that keeps to the budget reaches its clock pin between
2.90 and 3.39 ns with the 5% late derate, SRAM clock pins included.

=========================================  ===================  ===============  =====================
Stage                                      Cell                 Budget (ns)      Run s1, clk_core (ns)
=========================================  ===================  ===============  =====================
Root and its wire to the band buffers      clkbuf_16            0.59 to 0.64     0.59 to 0.63
Band buffer                                clkbuf_16            0.40 to 0.48     0.40 to 0.48
Branch buffer, its wire and delay cells    clkbuf_16            0.83 to 0.93     0.68 to 1.35
Level-2 buffer                             clkbuf_16            0.31 to 0.37     0.28 to 0.69
Level-1 buffer                             clkbuf_16            0.30 to 0.38     0.25 to 0.48
Leaf driver                                sdlclkp_4, clkbuf_8  0.33 to 0.43     0.20 to 0.61
Root to clock pin                                               2.76 to 3.23     2.96 to 3.41
With 5% late derate                                             2.90 to 3.39     3.11 to 3.58
=========================================  ===================  ===============  =====================

On clk_cfg the gate that makes the clock counts with its delay cells as the
branch stage, its band buffers as level 2 and its level-1 buffers as level 1.
The leaf driver of a clk_core register is a gate copy or a leaf buffer, and
the leaf buffer of an ungated register or an SRAM clock pin is a delay cell
where it would otherwise arrive early.

The branch stage is the main excess. Branch ``clk_south_west_0`` drives a
0.52 pF net and takes 0.83 ns, and its level-2 buffer ``clk_level2_83``
takes 0.69 ns with six loads, 0.32 ns over its budget. Balancing pads every
other level-2 group towards the mean arrival of this one (3.31 ns), so 27 of
the 32 branches end above 0.93 ns with their delay cells, by up to 0.42 ns,
and the tree is on average 0.16 ns later than the middle of the budget
(3.16 against 3.00 ns). Further, 19 level-2 buffers exceed their budget by up to 0.32 ns,
86 level-1 buffers (76 of them with 13 to 16 loads) by up to 0.10 ns, and 379
leaf drivers by up to 0.18 ns. These are delay cells with one to three
registers and gate copies with seven or eight. At the other end, 514 leaf
drivers are up to 0.13 ns faster than the budget, most of them clkbuf_8 leaf
buffers and gate copies with one or two registers.

On clk_cfg the gate and its delay cells take 1.15 ns, the band buffer to the
far level-1 group takes 0.75 ns, and the 11 ungated registers have no leaf
stage. With the 5% late derate clk_core reaches 3.11 to 3.58 ns (1,551 sinks
above 3.40 ns and 68 above 3.5 ns, 48 of them below ``clk_south_west_0``),
clk_cfg 2.92 to 3.36 ns with 0.43 ns of skew, and the SRAM clock pins 3.28
to 3.46 ns (four above 3.40 ns). The root and the band buffers keep to their
budgets within 1 ps.

The limits are 3.5 ns of insertion at every corner, SRAM clock pins
included, and 0.6 ns of skew, both with the late derate. The slow corner sets
the budget, since the tree of run s1 reaches at most 1.98 ns at tt_025C_1v80
and 1.31 ns at ff_n40C_1v95. A tree that keeps to the budget has 0.11 ns left
to the insertion limit and 0.11 ns of skew left for the change that routing
brings, and the branch stage of run r3 moved by -0.37 to +0.27 ns after
routing (run record Clock tree: skew after routing). The clock pin slew is at
most 150 ps at tt_025C_1v80, where the tree of run s1 reaches 0.136 ns. At
ss_100C_1v60 it reaches 0.228 ns, and 3,068 clock pins are above 150 ps.

8.2 Branch trim after routing
-----------------------------

The delay cells above the level-2 buffers are chosen on the placement
estimate, and routing moves the branch stage by -0.37 to +0.27 ns (run
record Clock tree: skew after routing). The second round of the ECO
therefore measures every clk_core sink's late arrival at ss_100C_1v60 on
the extraction of the routed block and moves a level-2 branch when that
brings its earliest and latest sinks closer to a window that ends 0.03 ns
below the insertion limit and is 0.54 ns wide. A branch may lose the delay
cell next to its level-2 buffer, have that cell swapped for a shorter one,
or gain one more in front of the buffer. Each move is reckoned with the
slow-corner delays of the tree stage's list (0.20 ns for a clkbuf_2, 0.37,
0.54 and 0.92 ns for clkdlybuf4s18_2, s25_2 and s50_2). A first cell on a
long branch wire measures up to 0.25 ns more than that, from its slow
input, but the cell or buffer that takes its place then sees the same input.
The ECO's timing repair runs after the trim, so hold and setup are repaired
on the new arrivals.

The second round's whole route moves every branch again, and a move whose
cell stands at the end of a long branch wire does not come out as listed:
in run s8 the clkbuf_2 that the trim put ahead of ``clk_level2_83`` and
``clk_level2_84``, listed at +0.20 ns, came out at +0.51 ns, and the lane
inputs below them missed hold. The third round therefore sets the branches
again on the second round's extraction and routes only the clock nets it
changed, with every other wire held; it then measures every branch on the
extraction of that route and reports the measured shift beside the listed
one. Its clock nets are globally routed from met2 up, so that the detailed
router can reach the sinks' pins past the held metal. The fourth to sixth
rounds repair timing and antennas on that tree and route only the nets
they change, so that the tree moves again only at the leaves whose cells
they resize. In run t9 the third round took both clkbuf_2 out again (listed
-0.20 ns, measured -0.47 and -0.48 ns) and put one in ahead of
``clk_level2_97`` (listed +0.20 ns, measured +0.16 ns), which left clk_core
at 2.865 to 3.374 ns at ss_100C_1v60.

9 Power grid
============

The grid has met4 straps running north to south (1.6 um wide, 36.8 um pitch)
and met5 straps running east to west (3.0 um wide, 150 um pitch, both nets),
with met5 straps over the macros reaching their met4 supply pins
(``vccd1``, ``vssd1``). The chip joins the block only at the ends of its met5
straps on the west and east edges, so IR drop is analysed with the supply fed
there and not over the whole grid.

Each met5 strap is a line loaded evenly and fed from both ends, whose largest
drop, at the middle, is I x L x Rs / (8 x n x w). The estimate is below.

==============================================  ======================
Term                                            Value
==============================================  ======================
SRAMs, 8 x 6 mW                                 48 mW
Logic (estimate, replaced by the power run)     60 mW
Current at 1.8 V                                60 mA
Strap length L                                  3,050 um
Sheet resistance of met5, Rs                    0.0285 ohm/sq
Straps per net n, width w                       12, 3.0 um
Drop on met5                                    18 mV (1.0%)
Met4 straps and rails                           below 0.1%
Limit                                           2.5% (45 mV) per rail
==============================================  ======================

The met5 share of the limit was set to 1.5% (27 mV), which asks for
n x w of at least 24 um. Twelve straps of 3.0 um give 36 um and about 1.0%,
which leaves room for the chip's own drop above the block. The met4 pitch is
set by the 40 um rows in the macro channels, each of which must be crossed by
a strap of both nets.

The grid of the placement run is listed below. The IR drop has not been
analysed yet, so the estimate above stands.

==========================  ======================================================
Item                        Placement run
==========================  ======================================================
Met5 straps, east to west   3.0 um wide every 150 um, 12 VPWR and 13 VGND, fed at
                            24 and 26 strap ends on the west and east edges
Met4 straps, north to       1.6 um wide every 36.8 um
south
==========================  ======================================================

10 Spare cells and revision B
=============================

10.1 Spare cells
----------------

A spare group holds two nand2_2, two nor2_2, two inv_2, one mux2_2, one scan
flop (sdfrtp_1) and one tie cell (conb_1), 79 um2 in all. Groups are placed by query in free rows on
a grid of 75 um, so that any point of open rows is within 75 / sqrt(2) = 53 um
of a group. Extra groups go along every macro edge and down every channel,
until the project's script finds no site more than 60 um (straight line) from
a group. About 1,000 grid points fall on the core, of which about 37% are on
macros, and the edge and channel rows add about 200, so the plan is 700 to
900 groups, 6,300 to 8,100 cells. The 60 um rule, not the 2% rule, sets the
count.

The last placement run has 829 groups of 7,461 cells, about 0.066 mm2 or
1.1% of the core, and its farthest site is 54.0 um from a group.

Spare flops are on the clock tree and in the scan chains from revision A, with
their D inputs tied, so a metal-only change needs neither a new leaf nor a new
chain position.

10.2 Revision B
---------------

Revision B has two changes. First, a lane with no free staging slot takes the
next burst grant ahead of round-robin. Each lane's NO_FREE_SLOT flag is a
status bit in revision A, so its net already reaches the arbiter's region.
Second, a sticky status bit is set when aging discards a window that still
holds received PBs. The discard-with-data event already drives
``CNT_DISCARD_DATA``, and the register bit and interrupt position (bit 6 of
``IRQ_STATUS`` and ``IRQ_ENABLE``) are reserved in revision A. The behaviour
seen at the ports is defined in the interface manual (rsm Reassembler:
Interface Manual, section 12).

The arbiter of revision B takes masked requests. Lane n stays a candidate
when it holds a full burst and either its NO_FREE_SLOT bit is set or no lane
with a full burst has that bit set. The round-robin search and the grant
itself are unchanged, and the OR of the masked requests equals the OR of the
full-burst flags, so the grant cycle does not move. This needs about 16
two-input gates: four for the urgent lanes, three for their OR and two for
each lane's mask. The sticky bit is one spare flop on clk_core, whose next
state is the discard-with-data event OR the bit held and not cleared, and one
more input to the read multiplexer at ``IRQ_STATUS``, about 6 gates with the
clear term. Bit 6 of ``IRQ_ENABLE`` stays reserved and the bit raises no
interrupt of its own, so no second flop is needed: the same discard sets
``IRQ_STATUS.DISCARD``, whose enable already exists.

The ECO (eco/revb_eco.tcl) builds the mask from 15 gates and the status bit
from 7, 22 gates in all (10 nand2_2, 1 nor2_2, 6 inv_2, 5 mux2_2), and takes
the spare flop nearest the status logic whose clock comes from a clk_core
leaf without a clock gate. Only that flop's D and reset pins are rewired, so
it keeps its leaf and its place in its scan chain.

The change is an ECO script on the frozen revision-A database that reconnects
spare cells on mcon and above, with the RTL change as a patch. It uses at most
30 gates, all from spare cells, the new flop joins an existing leaf and chain,
and a layer XOR below mcon must come out empty. Revision B is proved
equivalent to the revised RTL and signed off on its own with the same targets.

11 Scan
=======

Every flop is replaced by a scan flop. The last placement run has 14,265 scan
flops, the 13,436 of the netlist and the 829 spare flops, in eight chains of
1,783 to 1,784 flops. Chains are stitched by location and their lengths
differ by at most one flop, well within the 5% limit. A chain that passes from
one clock branch to another carries a lockup latch (sky130_fd_sc_hd__dlxtn),
and no chain ends on the first stage of a reset synchroniser. A load at
25 MHz takes 1,784 x 40 ns = 71 us.

12 Sign-off names
=================

The names used by sign-off are listed below.

==================================  ==============================================================
Name                                Meaning
==================================  ==============================================================
``rsm``                             The level, configured in ``signoff/rsm.toml`` with the locked
                                    limits in ``signoff/rsm.limits.toml``
``func``, ``shift``                 Modes, from one SDC that takes the mode by name
``bench_lane_stall_cycles``         Workload, sustained four-lane phase, goal 0
``bench_release_bytes_per_cycle``   Workload, release of 1,500-byte MSDUs from every station,
                                    goal at least 15.5
``bench_sack_latency_cycles``       Contention-free run, goal at most 6
``rsm_revb``                        Revision B, ``signoff/rsm_revb.toml``, same limits and a
                                    [frozen] table
==================================  ==============================================================

Each design-review finding has a test or run, named in the design review
record (rsm Reassembler: Design Review).
