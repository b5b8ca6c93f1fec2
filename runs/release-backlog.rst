================================================================================
Release backlog at full load over 48 stations
================================================================================

The stations run drains 685 cycles later than an ideal release of the same
landings, and the packet-buffer read port is 99% busy there. Four full lanes
bring 16 bytes a cycle, which is also what that port carries, so a release
that loses beats to padding or header re-reads could fall behind for good,
fill the windows and reject good PBs. The bench's ``backlog`` test
(tests/backlog/run.sh) measures whether that happens. Every lane delivers one
word every cycle over its 12 stations in turn, 400 PBs a station with the
frame mix of the stations run (40 to 1,536 bytes, padding after 10% of the
frames), with aging off and no back-pressure. Every 10,000 cycles the test
prints the landed PBs at or beyond each station's next undelivered frame.
All scoreboard checks stay on, and the test fails on any PB rejected as
ahead of its window. The script fails when the backlog grows by more than
one PB every 10,000 cycles.

Results
=======

The runs are listed below. The first four were made on the RTL of commit
71d4d63 in a scratch build of the same bench, the last from the script.

=====================================  =========  ==============  ===========  =====
Run                                    Cycles     Slope (PBs per  Unreleased   Ahead
                                                  10,000 cycles)  PBs
=====================================  =========  ==============  ===========  =====
Seed 1, 400 PBs a station              628,863    -0.01           94 to 109    0
Seed 2, 400 PBs a station              628,967    +0.06           96 to 111    0
Seed 1, the stations run's feed        628,879    -0.26           90 to 119    0
Seed 1, 1,000 PBs a station            1,565,063  -0.00           97 to 115    0
Seed 1, 150 PBs, MSDU ready 97%        242,551    +5.00           104 to 207   0
Script, 150 PBs (tests/backlog)        about      -0.34           93 to 104    0
                                       240,000
=====================================  =========  ==============  ===========  =====

The backlog is bounded. About 100 PBs, two a station, is the floor of this
load and not a lag of the release: each station gets a PB every 1,560
cycles, and most unreleased PBs hold frames that still wait for their next
PB. The landing rate is 4/130 PBs a cycle, so the lanes ran full. With the
MSDU stream held ready 97% of the time the backlog grows by 5 PBs every
10,000 cycles, and the script fails on that run (READY=97).

The read port's cycles in the first run are listed below.

===================================================  =======  =====
Use of the read port (580,000 steady cycles)          Beats    Share
===================================================  =======  =====
Beats holding frame bytes                            553,873  95.50%
Padding-only beats                                   2,390    0.41%
Re-reads of a beat holding a frame header            10,625   1.83%
Other re-reads                                       8,378    1.44%
Idle (a read in flight, or none outstanding)         4,734    0.82%
===================================================  =======  =====

The release never reads about 2.4% of the landed bytes (padding at a
frame's end), which covers the 3.7% spent on padding beats and re-reads.
The drain goal of the stations run therefore stays open with its figure:
after a burst the release catches up at under 1% of the port. No RTL change
was made. Not run: gate-level simulation of the test, 64 stations, aging
on, and seeds other than 1 and 2.
