.. ============================================================================
.. release-drain.rst  Where the stations run's release loses its drain
.. ============================================================================

================================================================================
Release drain of the stations run
================================================================================

The stations run (48 stations, four lanes, 560 PBs, 351 frames) ends its
last MSDU beat at cycle 21,002, 685 cycles after the ideal release of the
same landings plus 68 cycles of pipeline. ``make drain`` (tests/drain/)
traces the release unit through that run and accounts for every output and
read-port cycle. The figures below come from ``make drain`` on commit
846a482, whose RTL is that of runs s8 to s10, with seed 1.

Cause
=====

The ideal release keeps the output busy from cycle 6,169 to its end at
20,249. The release falls behind it over that whole span, not only in the
drain after the last landing at 18,526.

The deficit at each point is given below.

=======================  ============  ============  ======
Cycle                    Ideal beats   Actual beats  Behind
=======================  ============  ============  ======
6,168 (busy from)        3,183         3,057         126
18,526 (last landing)    15,541        14,958        583
20,249 (ideal end)       17,264        16,612        652
=======================  ============  ============  ======

Every idle output cycle after 6,168 (627 of them) had a complete frame
waiting, so no cycle is lost to the order or the scheduler. The idle
output cycles by cause are listed below.

=====================================================  ==============  ===========
Output cycle                                           6,169..18,526   after 18,526
=====================================================  ==============  ===========
MSDU beat                                              11,901          2,306
Read beat with no new frame bytes                      197             120
Realigner waits for its second beat                    106             15
Last MSDU beat held for an ICV-only beat               95              16
Header decision cycle                                  26              5
Other parser, fetch and latency cycles                 33              14
=====================================================  ==============  ===========

The read port, not the output, sets the pace. Over the run it carried
17,292 beats that hold frame bytes, 404 padding-only beats, 210 header
beats read again and 1,489 other beats read again after a sliding turn
stopped on a frame beyond its promise. The output needs 17,264 beats, so
the port must carry more beats than the output sends even with no waste.
An ICV that spills into a beat of its own (145 frames, those with a length
of 0, 13, 14 or 15 modulo 16) holds the last MSDU beat one cycle.

Bound
=====

To bound what any release can do, the script schedules the frames in the
ideal's order through two stages, the read port at one beat a cycle (a beat
readable once its PB has landed) and the output, 6 cycles behind the first
read beat. The excess of each model is listed below. These are model
estimates, not proofs, because a release may take another order.

=============================================================  ======
Release model                                                  Excess
=============================================================  ======
Exact frame reads, no padding, no re-read                      -68
Exact reads, an ICV-only beat costs a cycle                    41
Exact reads, header beat re-read at each station change        160
Padding-only beats read (whole-PB bursts)                      356
Padding read, header re-read, ICV-only beat                    611
RTL as built (measured)                                        685
=============================================================  ======

The specification gives a release two ways past padding. A turn that reads
whole landed PBs reads the padding (+356 at best). A turn that ends at the
beat holding the next header skips it, but reads that beat again at every
station change (+160 at best). Where padding starts is known only once the
zero-length header before it has been read, and a read issued after that
costs a round trip that only another station's turn can hide. No release
that follows the specification meets the goal in this model.

The model meets the goal only when each station keeps the rest of the beat
that holds its pending frame's header (up to 14 bytes and the beat's error
bit) and the ICV travels with the last MSDU beat, and even then with 68
cycles of margin over a busy period of 14,081 cycles. The context would
then take 5 words a station, 240 of ``u_ctx``'s 256 words at 48 stations
and 320 at 64, above the SRAM. That is a change of the specification and of
the station range, which is not made here.

Order
=====

The scheduler drops a ready station when its two-entry candidate queue is
full, and picks it up on a later sweep. While the release is behind the
queue is nearly always full, so a station's turn depends on the scan phase.
Frame 3 of station 8 was complete at cycle 12,404 and its turn started at
20,839, and frame 14 of station 6 waited from 12,282 to 18,239. No data is
lost, because a window whose head has landed is never discarded, but the
latency of a frame is not bounded under this load. This is listed as
finding L-4 of the design review.

Trials
======

Two changes that keep to the specification were tried on the RTL of commit
846a482 and measured, each from the unmodified RTL. Their patches are
runs/release-drain/trial_A.patch, trial_B.patch and trial_B_ext.patch
(``git apply``, then ``make drain`` or ``SEED=n make drain``). None is
applied to rtl/, because none meets the goal and each lengthens paths of a
block that meets setup by 0.052 ns.

- Trial A sends the ICV bytes that spill past the last MSDU byte with that
  beat, reading a third queued beat when needed, and compares the CRC state
  against the residue stepped back through the spilled bytes. The verdict
  still travels with TLAST and the output's hold register goes. The 111
  ICV-only bubbles are gone, but the realigner's waits for a second beat
  rise from 121 to 191 cycles, because the read port is the limit.
- Trial B gives the realigner a fifth beat-queue entry and loads the
  parser's position registers straight from the frame end after a header,
  which removes the 351 decision cycles. Its variant B_ext also lets a
  stopped sliding turn finish its frame and promise every verified PB.

The excess of each build over five seeds of test=stations is given below.
Every build passes the twelve block testbench runs and the thirteen tests of
the release unit testbench.

=========  =====  =====  =====  =====  =====  =====
Build      1      2      3      4      5      Mean
=========  =====  =====  =====  =====  =====  =====
As built   685    541    579    568    449    564
Trial A    645    584    458    503    527    543
Trial B    646    597    444    561    561    562
A and B    645    585    458    503    515    541
B_ext      697    603    563    760    469    618
=========  =====  =====  =====  =====  =====  =====

The seed moves the figure over 236 cycles (449 to 685 as built), more than
any trial gains.
With the RTL as built (the R2-5 design: the next turn prepared while the
current one drains, a pending frame's length kept in ``u_ctx`` and its
header beat read again only from its start, a sliding turn for a station
alone) these are three attempts that miss the goal, and the bound above
shows why. The drain goal stays in signoff/pending with the figure of the
RTL as built.

Not run
=======

The accounting was run on one seed and 48 stations, with aging off. The
trials had no synthesis, timing run, gate-level simulation, mutant run or
backlog run. The split of idle output cycles by cause is attributed three
cycles ahead of the output, so it is approximate where both stages are near
saturation. The totals are exact.
