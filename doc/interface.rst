.. ============================================================================
.. interface.rst  Ports, formats, registers and reset behaviour of rsm
.. ============================================================================

=================================
rsm Reassembler: Interface Manual
=================================

1 Design
========

The block ``rsm`` receives PHY blocks (PBs) from the four feeder-port PHYs on
four 32-bit AXI4-Stream lanes. Each lane checks a PB's check sequence and keeps
its body in a staging SRAM. A verified PB is judged against the receive window
of its station, acknowledged to the MAC controller by one 64-bit SACK record,
and written to the packet buffer over a 128-bit AXI4 master at an address fixed
by its station and segment number (SSN). The release side reads each station's
window in order from its head, cuts the byte stream into MAC frames, checks
each frame's integrity value (ICV) and sends the MSDUs on a 128-bit AXI4-Stream.
Configuration, status, counters and the interrupt are reached over a 32-bit
AXI4-Lite slave.

The number of stations tracked is the parameter ``STATIONS`` (48 to 64, 48 in
the delivered block, the value nearest the planned cell count). It is readable in the ID register. All multi-byte values
on every interface are little-endian: byte 0 of a 32-bit word is bits [7:0],
and byte 0 of a 128-bit beat is bits [7:0].

2 Ports
=======

2.1 Conventions
---------------

Every port belongs to one interface and one edge of the die. Budgets are the
input and output delays of the SDC, taken against the mean clock arrival at
the block's registers. Every input is driven by a sky130_fd_sc_hd__buf_4 and
every output is loaded with 15 fF. In shift mode every port has a budget of
10 ns against the 40 ns scan clock.

2.2 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

=================  ====  =====  ========  =====  ================================================
Port               Dir   Width  Clock     Edge   Budget, notes
=================  ====  =====  ========  =====  ================================================
``clk_core``       in    1      clock     north  75 MHz (13.333 ns) in func, 25 MHz in shift
``clk_cfg_phase``  in    1      clk_core  north  5.3 ns, high in the cycle before a clk_cfg edge
``rst_core_n``     in    1      async     north  Active low (section 10)
``rst_cfg_n``      in    1      async     north  Active low (section 10)
``scan_en``        in    1      clk_core  south  5.3 ns in func, 10 ns in shift
``test_mode``      in    1      static    south  0 in func, 1 in shift
``scan_in``        in    8      clk_core  south  5.3 ns in func, 10 ns in shift
``scan_out``       out   8      clk_core  south  5.3 ns in func, 10 ns in shift
=================  ====  =====  ========  =====  ================================================

The configuration clock ``clk_cfg`` (37.5 MHz) is not a port. It is made inside
the block from ``clk_core`` by a clock gate that passes exactly the edges at which
``clk_cfg_phase`` was sampled high, so it stays in phase with the chip's own
divided clock. The AXI4-Lite ports belong to that clock.

2.3 Ingress lanes
-----------------

Each lane N (0 to 3) has the ports below. Lanes 0 and 1 are placed on the upper
half of the west edge, lanes 2 and 3 on the lower half.

================  ====  =====  ========  =====  ======
Port              Dir   Width  Clock     Edge   Budget
================  ====  =====  ========  =====  ======
``rxN_tdata``     in    32     clk_core  west   5.3 ns
``rxN_tvalid``    in    1      clk_core  west   5.3 ns
``rxN_tready``    out   1      clk_core  west   5.3 ns
``rxN_tlast``     in    1      clk_core  west   5.3 ns
``rxN_tuser``     in    14     clk_core  west   5.3 ns
================  ====  =====  ========  =====  ======

2.4 Packet buffer, AXI4 master
------------------------------

The packet-buffer ports are listed below. The block uses one read ID and four
write IDs, and has no ``arid`` or ``rid`` port.

================  ====  =====  ========  =====  ======
Port              Dir   Width  Clock     Edge   Budget
================  ====  =====  ========  =====  ======
``pb_awid``       out   2      clk_core  east   6.7 ns
``pb_awaddr``     out   32     clk_core  east   6.7 ns
``pb_awlen``      out   8      clk_core  east   6.7 ns
``pb_awsize``     out   3      clk_core  east   6.7 ns
``pb_awburst``    out   2      clk_core  east   6.7 ns
``pb_awvalid``    out   1      clk_core  east   6.7 ns
``pb_awready``    in    1      clk_core  east   6.7 ns
``pb_wdata``      out   128    clk_core  east   6.7 ns
``pb_wstrb``      out   16     clk_core  east   6.7 ns
``pb_wlast``      out   1      clk_core  east   6.7 ns
``pb_wvalid``     out   1      clk_core  east   6.7 ns
``pb_wready``     in    1      clk_core  east   6.7 ns
``pb_bid``        in    2      clk_core  east   6.7 ns
``pb_bresp``      in    2      clk_core  east   6.7 ns
``pb_bvalid``     in    1      clk_core  east   6.7 ns
``pb_bready``     out   1      clk_core  east   6.7 ns
``pb_araddr``     out   32     clk_core  east   6.7 ns
``pb_arlen``      out   8      clk_core  east   6.7 ns
``pb_arsize``     out   3      clk_core  east   6.7 ns
``pb_arburst``    out   2      clk_core  east   6.7 ns
``pb_arvalid``    out   1      clk_core  east   6.7 ns
``pb_arready``    in    1      clk_core  east   6.7 ns
``pb_rdata``      in    128    clk_core  east   6.7 ns
``pb_rresp``      in    2      clk_core  east   6.7 ns
``pb_rlast``      in    1      clk_core  east   6.7 ns
``pb_rvalid``     in    1      clk_core  east   6.7 ns
``pb_rready``     out   1      clk_core  east   6.7 ns
================  ====  =====  ========  =====  ======

2.5 MSDU stream
---------------

The MSDU stream ports are listed below.

================  ====  =====  ========  =====  ======
Port              Dir   Width  Clock     Edge   Budget
================  ====  =====  ========  =====  ======
``msdu_tdata``    out   128    clk_core  east   6.0 ns
``msdu_tkeep``    out   16     clk_core  east   6.0 ns
``msdu_tlast``    out   1      clk_core  east   6.0 ns
``msdu_tuser``    out   7      clk_core  east   6.0 ns
``msdu_tvalid``   out   1      clk_core  east   6.0 ns
``msdu_tready``   in    1      clk_core  east   6.0 ns
================  ====  =====  ========  =====  ======

2.6 SACK records and interrupt
------------------------------

The SACK and interrupt ports are listed below.

================  ====  =====  ========  =====  ======
Port              Dir   Width  Clock     Edge   Budget
================  ====  =====  ========  =====  ======
``sack_data``     out   64     clk_core  north  5.3 ns
``sack_valid``    out   1      clk_core  north  5.3 ns
``sack_ready``    in    1      clk_core  north  5.3 ns
``irq``           out   1      clk_core  north  5.3 ns
================  ====  =====  ========  =====  ======

2.7 Configuration, AXI4-Lite slave
----------------------------------

The configuration ports are listed below. Their budget is 9.3 ns of the
26.667 ns ``clk_cfg`` period.

================  ====  =====  =======  =====  ======
Port              Dir   Width  Clock    Edge   Budget
================  ====  =====  =======  =====  ======
``cfg_awaddr``    in    12     clk_cfg  north  9.3 ns
``cfg_awvalid``   in    1      clk_cfg  north  9.3 ns
``cfg_awready``   out   1      clk_cfg  north  9.3 ns
``cfg_wdata``     in    32     clk_cfg  north  9.3 ns
``cfg_wstrb``     in    4      clk_cfg  north  9.3 ns
``cfg_wvalid``    in    1      clk_cfg  north  9.3 ns
``cfg_wready``    out   1      clk_cfg  north  9.3 ns
``cfg_bresp``     out   2      clk_cfg  north  9.3 ns
``cfg_bvalid``    out   1      clk_cfg  north  9.3 ns
``cfg_bready``    in    1      clk_cfg  north  9.3 ns
``cfg_araddr``    in    12     clk_cfg  north  9.3 ns
``cfg_arvalid``   in    1      clk_cfg  north  9.3 ns
``cfg_arready``   out   1      clk_cfg  north  9.3 ns
``cfg_rdata``     out   32     clk_cfg  north  9.3 ns
``cfg_rresp``     out   2      clk_cfg  north  9.3 ns
``cfg_rvalid``    out   1      clk_cfg  north  9.3 ns
``cfg_rready``    in    1      clk_cfg  north  9.3 ns
================  ====  =====  =======  =====  ======

3 PHY blocks on the lanes
=========================

3.1 PB format
-------------

A PB is a transfer of exactly 130 words on one lane, with ``tlast`` on the last
word. Its words are given below.

======  ==========================================================================
Word    Content
======  ==========================================================================
0       Header (table below)
1..128  Body, 512 bytes. Word 1 holds body bytes 0 to 3.
129     PB check sequence: CRC-32 over the 516 bytes of words 0 to 128 in
        little-endian byte order, as computed by ``zlib.crc32``
======  ==========================================================================

The header word holds the fields below.

=======  ======  ================================================================
Bits     Field   Meaning
=======  ======  ================================================================
[15:0]   SSN     Segment number of the PB
[24:16]  OFFSET  First frame-boundary offset: byte 0 to 511 of the body at which
                 the first MAC frame that starts in this body begins
[25]     FBF     Frame-boundary flag: a MAC frame starts in this body, at OFFSET
[26]     OPF     Oldest-pending flag: no older PB of this station is pending at
                 the sender
[31:27]  ..      Reserved, ignored
=======  ======  ================================================================

``rxN_tuser`` is sampled with word 0. Its bits [5:0] give the source station
and bits [13:6] the burst tag, which is returned in the SACK record.

3.2 Handshake and rate
----------------------

A lane accepts one word per cycle without a stall as long as a staging slot is
free. Each lane has three staging slots of one PB body. A slot is taken when
word 0 is accepted and freed either by a verdict other than ACCEPTED or once
the body has been read out to the packet-buffer write path. The lane's
``NO_FREE_SLOT`` status bit is set while all three slots are busy. At one word
per cycle this happens for a few cycles of every PB, because a body leaves
staging about 265 cycles after its word 0 while the PB two places later starts
260 cycles after it, and it causes no stall. Only when word 0 of a PB meets
three busy slots is ``rxN_tready`` held low, which is the only stall in normal
operation. Four lanes at one word per cycle must run with no stall cycle while
``pb_awready``, ``pb_wready`` and ``sack_ready`` are held high and every B
response arrives within 100 cycles of its burst's last W beat.

``rxN_tready`` comes from a register. One verdict per lane is outstanding at a
time, so a lane that accepts a word with ``tlast`` while the verdict of its
previous PB is still unanswered holds ``rxN_tready`` low from the next cycle
until that answer arrives. Only transfers of a few words can meet this.

3.3 Lane checks
---------------

Each transfer up to and including a word with ``tlast`` is checked as one PB.
The checks are made in the order below, and the first that applies gives the
lane's status.

#. Lane disabled: ``CTRL.LANE_EN`` for the lane was 0 when word 0 was accepted.
   The words are accepted, nothing is stored, the CRC is not checked, and the
   verdict is LANE_DISABLED.
#. Framing error: the transfer is not 130 words long. Either ``tlast`` came on
   a word before word 129, or word 129 had no ``tlast`` and the lane discarded
   words up to and including the next ``tlast``. The verdict is issued at that
   ``tlast``.
#. CRC error: word 129 differs from the CRC-32 of words 0 to 128.
#. Otherwise the PB is checked against its station's window (section 4).

The SSN, station and burst tag of word 0 are reported in the SACK record in
every case, also for a framing error.

4 Verdicts and the receive window
=================================

4.1 Verdict codes
-----------------

Every PB gets exactly one verdict. The codes are listed below. Every verdict
other than ACCEPTED frees the staging slot at once.

====  =============  ==================================================  =================
Code  Verdict        Condition                                           Counter
====  =============  ==================================================  =================
0     ACCEPTED       In the window and not yet received, or opens it     CNT_ACCEPTED
1     DUPLICATE      In the window and already received, or behind head  CNT_DUPLICATE
2     AHEAD          Offset 32 to 32,767 from the head                   CNT_AHEAD
3     NO_WINDOW      Station inactive and OPF clear                      CNT_NO_WINDOW
4     CRC_ERROR      Check sequence wrong                                CNT_CRC_ERROR
5     FRAMING_ERROR  Transfer not 130 words                              CNT_FRAMING_ERROR
6     BAD_STATION    Lane status good and station at or above STATIONS   CNT_BAD_STATION
7     LANE_DISABLED  Lane disabled at word 0                             CNT_LANE_DISABLED
====  =============  ==================================================  =================

The lane's status takes precedence: a CRC, framing or lane-disabled verdict is
given whatever the station number. BAD_STATION can only occur when ``STATIONS``
is below 64. Verdicts 3 to 7 leave the station's state untouched.

4.2 Window state
----------------

Each station has a head SSN, an active flag, a 12-bit age stamp, and two
bitmaps of 32 bits indexed by slot (SSN mod 32): accepted and landed. Every
station is inactive after ``rst_core_n``.

An inactive station's window opens only at a PB whose header carries OPF. That
PB's SSN becomes the head, the station becomes active, the PB is ACCEPTED and
the age stamp is set to the current tick count. A PB of an inactive station
without OPF gets NO_WINDOW and is reported as not received, so that the sender
repeats it. OPF is ignored while the station is active.

For an active station, the offset (SSN - head) mod 65,536 decides the verdict:

* Offset 0 to 31 with the accepted bit of the slot set gives DUPLICATE.
* Offset 0 to 31 with the bit clear gives ACCEPTED and sets the bit. If the
  accepted bitmap was empty, the age stamp is set to the current tick count.
* Offset 32 to 32,767 gives AHEAD.
* Offset 32,768 to 65,535 lies behind the head and gives DUPLICATE.

4.3 Landing and advance
-----------------------

A PB has landed when the B response of its eighth and last burst has arrived.
Its landed bit is then set. Landing is counted in ``CNT_LANDED``, also when a
B response was not OKAY.

When the release side has consumed the head PB (section 7.4), the head
advances by one, the accepted and landed bits of the old head slot are cleared
and the age stamp is set to the current tick count. The station stays active
when its window becomes empty.

4.4 Aging
---------

The tick count is a 12-bit counter that wraps. It advances once every
``AGE_TICK + 1`` clk_core cycles (100 us with the reset value) and runs
whenever the block is out of reset. While ``CTRL.AGING_EN`` is 1, the aging
unit visits stations 0 to ``STATIONS - 1`` in turn, at most one every four
cycles, so every station is visited at least once every 4 x STATIONS cycles
unless verdicts and advances hold the visits back.

At a visit nothing happens unless the station is active and its age,
(tick count - stamp) mod 4,096, exceeds ``AGE_LIMIT``. The age wraps, so
``AGE_LIMIT`` plus the visit interval in ticks must stay below 4,096. If the
age exceeds the limit:

* An empty window (no accepted bit) only makes the station inactive. This is
  counted in ``CNT_DISCARD`` and sets ``IRQ_STATUS.DISCARD``.
* A window with accepted PBs is discarded only if no PB is in flight (every
  accepted PB has landed), the release side is not working on the station, and
  either the head PB has not landed, or the release side has found the
  station's next frame incomplete (section 7.3) and the window has a hole (a
  slot between the head and the highest accepted SSN that holds no accepted
  PB). Otherwise the visit does nothing and a later visit tries again.

The hole condition keeps a complete window safe when the stalled mark is
stale: a station marked stalled while its next frame had not yet arrived, whose
PBs then all arrive and land while the release side is busy, has no hole and
is not discarded.

A discard moves the head to head + h + 1, where h is the highest offset
(slot - head) mod 32 among the accepted bits. It clears both bitmaps, sets the
age stamp to the current tick count and leaves the station active. The release
side resynchronises at the new head. A discard is counted in both
``CNT_DISCARD`` and ``CNT_DISCARD_DATA`` and sets ``IRQ_STATUS.DISCARD``. A
PB behind the new head, such as a late copy of the missing PB, is then a
DUPLICATE.

5 SACK records
==============

5.1 Record layout
-----------------

Every verdict gives exactly one record on ``sack_data``. Its fields are listed
below.

=======  ===============================================================
Bits     Field
=======  ===============================================================
[15:0]   SSN of the PB
[31:16]  Head SSN after the verdict, 0 when the station is not active
         or at or above STATIONS
[37:32]  Station as received, also when at or above STATIONS
[39:38]  Lane
[47:40]  Burst tag
[50:48]  Verdict code (section 4.1)
[51]     Station active after the verdict, 0 at or above STATIONS
[63:52]  Zero
=======  ===============================================================

Records of one lane leave in the order of its PBs. Records of different lanes
leave in the order in which their verdicts were made (section 9). ``sack_data``
is stable while ``sack_valid`` is high and ``sack_ready`` low. A slow MAC only
stalls the lanes, and no record is dropped except by ``rst_core_n``.

5.2 Latency
-----------

Latency is counted from the clk_core edge that accepts a PB's last word to the
edge at which its record is taken (``sack_valid`` and ``sack_ready`` both high),
with ``sack_ready`` held high. Without contention, meaning that no other lane's
verdict and no advance or aging request is in the tracker at the same time,
the record is taken at most 6 edges after the last word.

The station record is read through one SRAM read port, two words for each
request. The first verdict can present its head-word address at edge 2 and is
taken at edge 6, four edges after its first read. Each further verdict that is
ahead of it on the read port delays a record by two edges. When four lanes
accept their last words on one edge, the records are therefore taken at edges
6, 8, 10 and 12. An advance or aging request that began its two reads one edge
before the first verdict could start holds the port for one more edge, giving
edges 7, 9, 11 and 13. Because a lane has only one verdict outstanding and the
lanes are served round-robin, at most three verdicts can be ahead of any one.

The contended bound is therefore 12 edges for four verdicts whose last words
are accepted on one edge, and 13 edges for any verdict in any traffic. A
transfer whose last word is accepted while its lane's previous verdict is
outstanding (section 3.2) is counted from the edge at which that record is
taken. These figures replace the 9 cycles given for this case in the first
plan, which did not count the two reads of each verdict.

Both bounds assume that the release side keeps taking window events. A verdict
for a PB with OPF and an aging request each need room for a window event (three
can wait), and the release side takes an event only once it has finished its
turn on that station. A burst of window openings while the release side works
on the same stations can therefore hold a record back beyond the bounds.

6 Packet buffer
===============

6.1 Addressing
--------------

Each station owns 16 KiB of packet buffer, one 512-byte slot per window
position. The body of a PB lands at

    PB_BASE + station x 16,384 + (SSN mod 32) x 512

where PB_BASE is ``{PB_BASE.BASE, 20'h0}``, a 1 MiB aligned base. The area is
STATIONS x 16 KiB, at most 1 MiB. ``PB_BASE`` is used for every write and
read burst, so it must be changed only while every lane and the release side
are disabled and no PB is in flight.

6.2 Write bursts
----------------

Each body is written as eight INCR bursts of four 16-byte beats: ``awlen`` 3,
``awsize`` 4, ``awburst`` 2'b01, ``wstrb`` all ones. Burst b of a body starts
at offset b x 64 in the slot. ``awid`` is the lane number. W beats follow the
order of the AW requests, with ``wlast`` on the fourth beat of each burst. B
responses may return in any order between IDs and in order within one ID.
``pb_bready`` may be held high. The block issues no AW or W transfer before
initialisation is complete.

A B response other than OKAY is counted in ``CNT_WRITE_ERROR`` and sets
``IRQ_STATUS.WRITE_ERROR``. The PB still counts as landed, and its frames show
the corrupt data through their ICV.

6.3 Read bursts
---------------

The release side reads only PBs that have landed, so no read meets an
outstanding write to the same address. A read burst is INCR with ``arsize`` 4,
starts at ``PB_BASE + station x 16,384 + slot x 512 + beat x 16`` and stays
within one PB (``arlen`` 0 to 31). Several reads may be outstanding, and R
data must return in order. An R beat with ``rresp`` other than OKAY is counted
in ``CNT_READ_ERROR`` and marks every frame that uses a byte of that beat as
an error (section 7.5). A beat that is read again after a stalled frame counts
again, so the counter is at least the number of distinct bad beats read.

7 MAC frames and the MSDU stream
================================

7.1 Frame format
----------------

A station's PB bodies, taken in SSN order, form one byte stream. A MAC frame
in that stream has the fields below.

============  ==========  ======================================================
Field         Bytes       Content
============  ==========  ======================================================
Header        2           MSDU length L, byte 0 = L[7:0], byte 1 = L[15:8]
MSDU          L           Payload
ICV           4           ``zlib.crc32`` over header and MSDU, little-endian
============  ==========  ======================================================

A frame may span PBs. Its header never straddles a PB boundary:

* When fewer than two bytes of a PB remain after a frame, they are padding.
* A header value of 0 marks padding up to the end of that PB.

In both cases the next frame begins at the first frame boundary of a later PB,
found through the descriptors (section 7.4). A frame that ends exactly at the
end of a PB is followed by a frame boundary at byte 0 of the next PB, which the
sender marks with FBF and OFFSET 0.

A header with L greater than ``MAX_MSDU``, or one whose frame would end beyond
window slot head + 30 (the PB that holds the header counts as head), is a
framing error of the release side. It is counted in ``CNT_FRAME_ERROR``, sets
``IRQ_STATUS.FRAMING_ERROR``, and the release side resynchronises. The last
slot of the window stays free because a frame that ended there could wait for
good: with its last PB lost, every later PB would be AHEAD and none could make
the hole that lets aging discard the window (section 4.4). Every MSDU of up to
15,356 bytes fits, wherever its header lies in the PB.

7.2 Descriptors
---------------

For every ACCEPTED PB the block stores a 16-bit descriptor (OFFSET in bits
[8:0] and FBF in bit [9]) for its station and slot. A PB without FBF stores
FBF = 0. The release side reads the descriptor only after the PB has landed.

7.3 Release order and completeness
----------------------------------

Each station is released in order from its head. A frame is streamed only when
every PB from the one holding its header to the one holding its last ICV byte
has landed. A frame that is not yet complete ends the station's turn at that
frame boundary and marks the station as stalled. The mark is cleared when the
station makes progress or gets a window event. A stalled station whose age
exceeds the limit and whose window has a hole is discarded (section 4.4), so a
lost PB inside a frame cannot block the station for good. While ``CTRL.RELEASE_EN`` is 0 no new
station turn starts.

MSDUs of one station leave in window order. MSDUs of different stations may
interleave in any order, one whole MSDU at a time.

7.4 Consumption and resynchronisation
-------------------------------------

A PB is consumed when the parse position passes its last byte. A frame that
ends exactly at the end of a PB consumes it, and padding consumes the rest of
its PB. Each consumed PB advances the head by one (section 4.3).

The release side resynchronises in these cases: after the station's window
opens, after a discard, after a release framing error, after padding, after a
frame that ends exactly at the end of a PB, and when a station's context is in
its cleared state after ``rst_core_n``. To resynchronise it examines the
landed PB at its position:

* If the PB's descriptor has FBF, parsing starts at OFFSET in that PB. After a
  framing error this applies only if OFFSET lies after the first byte of the
  faulty header. Otherwise the rest of the PB is consumed.
* Without FBF, the whole PB is consumed and the next PB is examined. An OFFSET
  of 511 leaves no room for a header and counts as no boundary.

A window that opens in the middle of a sender's frame is thus parsed from its
first frame boundary and never from byte 0.

7.5 MSDU stream
---------------

Only MSDU bytes are sent. Byte 0 of each MSDU is byte 0 of its first beat, and
the beats of one MSDU are contiguous. The beat fields are listed below.

==============  ===========================================================
Field           Value
==============  ===========================================================
``tdata``       16 MSDU bytes, the last beat filled from byte 0 upwards
``tkeep``       All ones except on the last beat, where bits 0 to
                (L - 1) mod 16 are set
``tlast``       High on the last beat of the MSDU
``tuser[5:0]``  Station, on every beat
``tuser[6]``    On the last beat, high when the ICV did not match or an R beat
                used by the frame had an error. Low on every other beat.
==============  ===========================================================

An MSDU is counted in ``CNT_MSDU`` whether or not it has an error, and an ICV
mismatch is counted in ``CNT_ICV_ERROR`` and sets ``IRQ_STATUS.ICV_ERROR``.

8 Registers
===========

8.1 Access rules
----------------

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. Address bits
[1:0] select a byte lane and are ignored, so 0x00D reaches the register at
0x00C.
One write and one read are handled at a time, independently of each other,
and AW and W may arrive in either order or together, with any gap. Writes
honour ``wstrb`` byte by byte, and a write with no strobe bit set changes
nothing and is answered OKAY, or SLVERR at a read-only or unmapped address.
A write to an unmapped address or to a read-only register (ID, STATUS or a
counter) is answered with SLVERR (2'b10) and changes nothing. A read of an unmapped address returns 0 with SLVERR.
Every other access is answered OKAY. Reserved bits read 0 and ignore writes,
so ``wdata[19:16]`` reaches no register.

The register file is clocked by clk_core. The AXI4-Lite channel logic on
clk_cfg holds each request and hands it to the register file at a clk_cfg
edge, the hand-over edge. A write changes its register one clk_core cycle
after its hand-over edge, and a read returns the register values just before
its hand-over edge. The response timing is given below in clk_cfg edges after
edge A, the edge that completes the request (the later of AW and W, or AR),
with both resets released.

==============================================  ==============================
Event                                           clk_cfg edge
==============================================  ==============================
Hand-over, ``cfg_bvalid`` or ``cfg_rvalid``      A + 1
rises after it
Earliest B or R handshake                       A + 2
Next AW and W, or AR, accepted                  One edge after the B or R
                                                handshake
==============================================  ==============================

``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` are low from the handshake
of their channel until the B (for AW and W) or R (for AR) handshake.
``cfg_bresp``, ``cfg_rdata`` and ``cfg_rresp`` are held until their handshake.

8.2 Register map
----------------

The registers are listed below with their reset values.

=======  =================  ======  ===========================================
Address  Name               Access  Fields (reset value)
=======  =================  ======  ===========================================
0x000    ID                 RO      [31:8] 0x52534D, [7:0] STATIONS
0x004    CTRL               RW      [3:0] LANE_EN (0), [4] RELEASE_EN (0),
                                    [5] AGING_EN (0)
0x008    PB_BASE            RW      [31:20] BASE (0), [19:0] read 0
0x00C    AGE_LIMIT          RW      [11:0] ticks (500)
0x010    AGE_TICK           RW      [15:0] cycles per tick minus one (7,499)
0x014    MAX_MSDU           RW      [13:0] bytes (1,536)
0x018    STATUS             RO      [3:0] NO_FREE_SLOT per lane, [4] READY
0x01C    IRQ_STATUS         RW1C    [5:0] event bits (0), [6] reserved
0x020    IRQ_ENABLE         RW      [5:0] enable bits (0), [6] reserved
0x040    CNT_ACCEPTED       RO      Counter (0)
0x044    CNT_DUPLICATE      RO      Counter (0)
0x048    CNT_AHEAD          RO      Counter (0)
0x04C    CNT_NO_WINDOW      RO      Counter (0)
0x050    CNT_CRC_ERROR      RO      Counter (0)
0x054    CNT_FRAMING_ERROR  RO      Counter (0)
0x058    CNT_BAD_STATION    RO      Counter (0)
0x05C    CNT_LANE_DISABLED  RO      Counter (0)
0x060    CNT_LANDED         RO      Counter (0)
0x064    CNT_MSDU           RO      Counter (0)
0x068    CNT_ICV_ERROR      RO      Counter (0)
0x06C    CNT_FRAME_ERROR    RO      Counter (0)
0x070    CNT_DISCARD        RO      Counter (0)
0x074    CNT_DISCARD_DATA   RO      Counter (0)
0x078    CNT_WRITE_ERROR    RO      Counter (0)
0x07C    CNT_READ_ERROR     RO      Counter (0)
=======  =================  ======  ===========================================

Every other address in 0x000 to 0xFFC is unmapped.

8.3 Configuration fields
------------------------

The configuration fields take effect as listed below.

==============  ===================================================================
Field           Effect
==============  ===================================================================
LANE_EN[n]      Sampled when word 0 of a PB is accepted on lane n
RELEASE_EN      At 0 no new station turn starts. Turns already taken, of at most four
                stations, are read and streamed to their end, so reads and MSDUs of
                those stations can follow the change.
AGING_EN        At 0 the station visits stop, and the tick count keeps running
PB_BASE.BASE    Used for every burst, changed only with the block idle (section 6.1)
AGE_LIMIT       Used at the next visit
AGE_TICK        Used from the next tick
MAX_MSDU        Used at the next frame header
==============  ===================================================================

8.4 Counters
------------

Every counter is 32 bits wide, counts one event per occurrence and wraps from
0xFFFFFFFF to 0. Counters are cleared only by ``rst_core_n``. Each counter's
event is named in sections 4 to 7. ``CNT_FRAMING_ERROR`` counts lane framing
errors and ``CNT_FRAME_ERROR`` release framing errors. ``CNT_DISCARD`` counts
every aging action (empty window closed or window dropped), and
``CNT_DISCARD_DATA`` only those that dropped received PBs.

8.5 Interrupt
-------------

The bits of ``IRQ_STATUS`` are listed below. Each is set by its event and
cleared by writing 1 to it.

===  =============  ========================================================
Bit  Name           Set by
===  =============  ========================================================
0    CRC_ERROR      Verdict CRC_ERROR
1    FRAMING_ERROR  Verdict FRAMING_ERROR or a release framing error
2    DISCARD        Every event counted in CNT_DISCARD
3    WRITE_ERROR    B response other than OKAY
4    READ_ERROR     R beat with rresp other than OKAY
5    ICV_ERROR      ICV mismatch
6    reserved       Reads 0 (kept for the next stepping)
===  =============  ========================================================

A write to ``IRQ_STATUS`` clears bit i when ``wstrb[0]`` is 1 and ``wdata[i]``
is 1. The output ``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, taken from a
register, so it rises one clk_core edge after a status bit is set and falls
one clk_core edge after the clear. It is a level and stays high until software
clears the bits or the enables.

9 Concurrent requests
=====================

Where requests can meet on one address or resource, the outcome is given
below. Where the order is free, the outcome follows the order that the block
reports.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Resource
     - Requests that meet
     - Outcome
   * - Window of one station
     - PBs of one station ending on several lanes in one cycle
     - The verdicts are made one at a time, lanes round-robin. Each sees the
       effect of those before it, so of two PBs with one SSN the first is
       ACCEPTED and the second DUPLICATE, and of two OPF PBs for an inactive
       station the first opens the window. Which lane goes first is free. The
       SACK records leave in verdict order and show it.
   * - Window of one station
     - Verdict against an advance or an aging request
     - The requests are applied one at a time, a verdict first when they
       arrive together, then an advance, then an aging request. Each sees the
       effect of those before it. The head field of the SACK record shows
       which advances and discards preceded the verdict.
   * - Window of one station
     - Landing against an aging visit
     - A PB that lands in the cycle of the visit counts as in flight, so the
       window is not discarded at that visit.
   * - Window of one station
     - Discard against the release side
     - A discard waits while the release side works on the station, so no
       frame is cut by a discard. After the discard the release side
       resynchronises at the new head.
   * - Descriptor word shared by two slots
     - Write of one slot's entry at acceptance against a read of the other
       slot's entry by the release side
     - The read is held for one cycle, so the SRAM never sees a read and a
       write of one word in one cycle. The read returns both entries as
       written.
   * - Packet-buffer slot
     - Write bursts of a PB against read bursts
     - A slot is read only after all eight B responses of its PB, so the two
       never overlap in time.
   * - AXI4-Lite register
     - Write and read of one register handed over at one clk_cfg edge (AW, W
       and AR accepted at one edge)
     - The read returns the value before the write. A read whose AR handshake
       follows the write's B handshake always sees the write.
   * - Counter
     - Read while the counter increments
     - The read returns the count of the events sampled at clk_core edges
       before its hand-over edge. An event sampled at the hand-over edge is
       counted and appears in the next read. No increment is lost. An R
       beat's error is sampled at the first clk_core edge after its
       handshake, a B response's error at the second, and a PB's landing at
       the third after its eighth B handshake.
   * - IRQ_STATUS bit
     - Write of 1 and a new event for that bit
     - An event sampled at the clk_core edge that carries out the clear wins,
       and the bit stays 1. An event one edge earlier is cleared.
   * - STATUS
     - Read while a lane's slot state changes
     - The value at the hand-over edge is returned.
   * - MSDU stream
     - Complete frames of several stations
     - Order between stations is free, one whole MSDU at a time. Order within
       a station is window order.

10 Resets and initialisation
============================

10.1 Reset inputs
-----------------

``rst_core_n`` and ``rst_cfg_n`` are asynchronous and active low. Each is
asserted at once on its domain and released through a two-flop synchroniser
on that domain's clock. With ``test_mode`` at 1 the synchronisers are bypassed
and the raw ports drive the domains.

The minimum low time of each reset is given below. Assertion acts on every
flop of the domain at once, so a shorter pulse still clears them, but four
cycles of the domain's clock are required so that the synchroniser and the
neighbours reset with the block see the reset at two clock edges at least.

============  ===================  ================
Reset         Minimum low time     In ns at 75 MHz
============  ===================  ================
rst_core_n    4 clk_core cycles    53.3
rst_cfg_n     4 clk_cfg cycles     106.7
============  ===================  ================

10.2 rst_core_n
---------------

``rst_core_n`` resets every clk_core register: all units, the configuration,
status, counters and ``irq``. Every station becomes inactive and every release
context returns to its cleared state. SACK records not yet taken are lost, and
PBs in staging or in flight are dropped. The contents of the SRAMs survive,
but none is read before it has been written again.

``rst_core_n`` must be asserted only together with the reset of the packet
buffer's AXI4 port and of the MSDU receiver, which the chip resets with this
block as one domain. An AXI4 burst cut by the reset cannot be completed by
either side, so no reset length can make a reset of this block alone safe
while a burst is outstanding. The MAC controller, which takes the SACK records,
is reset with it too.

After ``rst_core_n`` is released, the block clears every station record
(2 x STATIONS words, one a cycle) and every release context (STATIONS words,
in parallel). ``STATUS.READY`` rises when both are done, about 2 x STATIONS + 4
clk_core cycles after ``rst_core_n`` rises and never later than 300 cycles. The
lanes open at a fixed time: the first clk_core rising edge at which a lane can
take a word is exactly the (2 x STATIONS + 5)th after ``rst_core_n`` rises (the
101st for STATIONS = 48). Until then
every lane holds ``tready`` low and the block issues nothing on the packet
buffer, MSDU and SACK interfaces. The register file can be accessed during
initialisation, but a PB can only be accepted after READY.

10.3 rst_cfg_n
--------------

``rst_cfg_n`` alone clears only the AXI4-Lite channel state: held requests
and responses not yet taken. Configuration, status, counters and ``irq`` are
untouched, so traffic on the other interfaces goes on unchanged. A write whose
hand-over edge came before the assertion is carried out completely and its B
response is dropped. A write whose address and data were both accepted but
which was not yet handed over is discarded completely. A read in progress
loses its R response.

10.4 rst_core_n and the AXI4-Lite channel
-----------------------------------------

The AXI4-Lite channel state is not cleared by ``rst_core_n``. Every request
accepted before or during a core reset gets exactly one response. A request
held when the core reset asserts waits and is handed over at the third
clk_cfg edge after ``rst_core_n`` rises, so a write then acts on the
reset configuration and a read returns values from after the reset. A write
handed over in the clk_core cycle before the assertion is answered OKAY, but
the reset clears its effect. Pending B and R responses are kept and
delivered.

10.5 Ports during reset and initialisation
------------------------------------------

No port accepts a transfer while the logic behind it is in reset or
initialising. The port states are listed below.

========================================  ==================================================
Ports                                     State during reset and initialisation
========================================  ==================================================
``rxN_tready``                            0 until READY
``pb_awvalid``, ``pb_wvalid``,            0 until READY
``pb_arvalid``
``pb_bready``, ``pb_rready``              Don't care, no response is outstanding
``msdu_tvalid``, ``sack_valid``           0 until READY
``irq``                                   0 while ``rst_core_n`` is asserted
``cfg_awready``, ``cfg_wready``,          0 while ``rst_cfg_n`` or ``rst_core_n`` is
``cfg_arready``                           asserted or not yet released by its synchroniser
``cfg_bvalid``, ``cfg_rvalid``            0 while ``rst_cfg_n`` is asserted, kept through
                                          ``rst_core_n`` (section 10.4)
========================================  ==================================================

Every control output (valid, ready, last and ``irq``) is 0 or 1, never unknown,
from the first clock edge after reset is asserted. A transfer offered in the
first cycle after a reset ends is accepted as soon as the block's ready output
rises, with no further delay. The AXI4-Lite readies rise after the first
clk_cfg edge at which both synchronised resets are released, so the first
handshake can complete at the fourth clk_cfg edge after ``rst_cfg_n`` rises
and at the third after ``rst_core_n`` rises. The readies fall asynchronously
with either reset, so a reset that asserts within the setup window of a
clk_cfg edge at which the master presents AW, W or AR can leave the master and
the block in disagreement about that handshake. The chip therefore asserts
the resets from registers on clk_core.

11 Measured figures
===================

The testbench reports the figures below. The first three are goals of the
sign-off limits, and the last two are held by the testbench itself.

=====================================  ====================================================  ===========
Figure                                 Measurement                                           Goal
=====================================  ====================================================  ===========
``lane_stall_cycles``                  Cycles with ``tvalid`` high and ``tready`` low on     0
                                       any lane during the sustained four-lane phase
``release_bytes_per_cycle``            MSDU bytes over the cycles from the first to the      at least
                                       last MSDU beat of a release burst of two 1,500-byte   15.5
                                       MSDUs from every station, every PB landed before
                                       the release is enabled, with a fixed read latency
                                       of up to 16 cycles and ``msdu_tready`` high
``sack_latency_cycles``                Largest latency of section 5.2 in a run without       at most 6
                                       contention
``sack_contended_latency_cycles``      Largest latency of four lanes whose last words are    at most 12
                                       accepted on one edge
``stations_release_bytes_per_cycle``   MSDU bytes over cycles with every station             no AHEAD
                                       receiving and releasing at once                       verdict
=====================================  ====================================================  ===========

12 Revision B
=============

Revision B is a metal-only stepping of revision A. Every port, address and
reset value above is unchanged, and the two changes below are the only
differences a user can see. ``ID`` reads the same value in both revisions.

12.1 Burst arbitration
----------------------

In revision A the write channel is granted one burst at a time, round-robin
among the lanes that hold a full burst, starting after the lane granted last.
In revision B a lane whose ``NO_FREE_SLOT`` status bit is set is served first.
When at least one lane holds a full burst and has ``NO_FREE_SLOT`` set, the
grant goes to such a lane, the first of them after the lane granted last.
Otherwise the grant is round-robin among all lanes that hold a full burst, as
in revision A. The bit and the full burst are taken at the grant edge itself.
The change lets a lane whose three staging slots are busy free a slot sooner,
so that ``rxN_tready`` is held low for fewer cycles when the write channel is
shared with slower lanes or ``pb_wready`` is low for a while. It has no effect
on the order of the verdicts or on the SACK records.

12.2 Sticky discard status
--------------------------

Bit 6 of ``IRQ_STATUS`` is ``DISCARD_DATA`` in revision B. It is set by
every event counted in ``CNT_DISCARD_DATA``, that is an aging discard of a
window that still held accepted PBs (section 4.4). It is cleared by
``rst_core_n`` and by writing 1 to it, under the rule of section 8.5 for the
other bits: the clear needs ``wstrb[0]`` at 1, and an event sampled at the
clk_core edge that carries out the clear wins. The bit raises no interrupt of
its own. Bit 6 of ``IRQ_ENABLE`` stays reserved and reads 0, and ``irq`` is
the OR of bits 5 to 0 as in revision A. The same discard always sets
``IRQ_STATUS.DISCARD`` (bit 2) as well, so software that enables bit 2 is
interrupted and reads bit 6 to learn whether received PBs were dropped.

=====  ===========  ===========  ========================================
Bit    Revision A   Revision B   Set by
=====  ===========  ===========  ========================================
6      Reads 0      DISCARD_DATA Every event counted in CNT_DISCARD_DATA
=====  ===========  ===========  ========================================
