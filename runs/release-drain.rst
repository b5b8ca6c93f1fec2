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

Not run
=======

One seed and 48 stations were run, with aging off. The split of idle output
cycles by cause is attributed three cycles ahead of the output and is
approximate where both stages are near saturation; the totals are exact.
