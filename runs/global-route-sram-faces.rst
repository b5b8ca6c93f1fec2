================================================================================
Global route: overflow at the SRAM faces and u_sack's south-west corner
================================================================================

Run r3 left 129 units of overflow before detailed routing (met1 9, met2 43,
met3 50, met4 27), and the run record of r3 put most of it at the
corridor's east end and in the channels. Those names came from the map
script's regions: it called everything east of ``u_sack``'s west edge
"corridor east", and it counted ``u_sack``'s top face among the channels,
since that SRAM is 21 um shorter than the 2 KiB ones. The map script now
names every gcell cut by an SRAM edge as that SRAM's face.

Where and why
=============

The overflowing edges of r3's last route are listed below by cluster.

===============================================  =========  =====  ===============
Cluster                                          Direction  Units  Edges without
                                                                   capacity
===============================================  =========  =====  ===============
u_sack top face (write port)                     V          28     27
Corridor below u_sack's south-west corner        H          21     0
u_desc1 top face (read port)                     V          20     13
Top faces of u_stg0 to u_stg3 and u_ctx          V          16     10
u_sack bottom face and corner                    H and V    4      0
East edge beside the 536 pins, channels, bands   any        0      0
===============================================  =========  =====  ===============

Every SRAM's top edge lies 0.8 um above a gcell line (the 6.9 um rule), so
the gcell row on the face holds the pins. The macro's met2 and met4
obstruction reaches 0.18 um into that row, and the router then blocks every
vertical track of the row but the pin tracks, so its capacity is 0 or 1,
and the 0.10 reduction on met4 rounds a lone pin track down to none. On
``u_sack``'s top face the pin access points also lay in the last 0.26 um of
each pin, inside the macro's top gcell row, which is fully blocked, so each
write-port net there overflowed by one. Bottom faces are not affected.

Below ``u_sack``'s south-west corner about 175 tracker nets turn between the
corridor and the north half of the central gap. The column at x = 1,776 um
holds a VPWR met4 strap whose via stacks take met3 and met2 at every rail,
and cell pins cut the capacity there to 10 to 16 tracks, against 20 in the
empty rows. The cell density there is normal (about 0.5).

Changes tried
=============

Each change was judged at global route on r3's tree (flow/route.tcl, two
threads), and a screening route without repair reproduced r3's first route
exactly (162 units).

===========================================  =====  ========  ========  ========
First route, no repair                       Total  H         V         WNS (ns)
===========================================  =====  ========  ========  ========
r3's settings                                162    --        --        -5.45
met3 at 0                                    104    5         50        -4.39
met3 and met4 at 0                           64     2         38        -3.53
and the SRAM access points cleared           58     4         21        -3.52
SRAMs 0.2 um lower (test only)               31     4         0         -3.92
===========================================  =====  ========  ========  ========

With met3 and met4 at no reduction and the SRAM access points cleared before
the route (the detailed router finds its own), the whole route stage on
r3's tree (run gA) left 28 units (met1 1, met2 17, met3 6, met4 4) with
-0.92 ns of setup, against r3's 129 and -2.10 ns. The remaining 18 vertical
units lie at SRAM top faces. A top edge 0.6 um above a gcell line, the SRAMs
0.2 um lower, removed them all in the screening route, but the SRAM places
are fixed and that move was not taken. A soft blockage of 27 x 120 um below
the corner (run pC, placed again) cleared the corner but moved the release
cluster, and left 37 units and -1.41 ns, so it was dropped.

The same two changes on the placement and tree of run s1 (run s2, four
threads) left 144, 109 and 120 units after its three routes, against s1's
643, 609 and 623, with -0.83 ns of setup (TNS -114.9 ns) after the last
route against s1's -0.44 ns (TNS -26.2 ns). The last route follows the
setup repair and detours some of the nets that it had closed, in both runs.
Neither change is in the flow yet, since neither has been through a detailed
route. Not done: detailed routing with met3 and met4 at
no reduction, which earlier notes credit with an easier detailed route, and
the power-grid and corridor checks that a move of the SRAMs would need.

Runs s4 and s5: the changes through a detailed route
====================================================

Both route changes are now in the flow, and so is the SRAM move: every
SRAM stands 0.2 um lower, so that its top edge lies 0.6 um above a gcell
line, and the fixed places in flow/rsm.cfg.tcl and the specification
(Floorplan) carry the new numbers. The corridor keeps its 609.9 um. A gcell
grid origin 0.2 um up, which would have left the SRAMs where they were, gave
exactly the same route (144 units, the same demand), so the router does not
apply it.

===========================================  ===============  ===============  =================
Run                                          Overflow, three  Detailed route   SRAM faces in the
                                             routes (units)                    last route
===========================================  ===============  ===============  =================
s1 (r3's settings, s1's placement)           643, 609, 623    29 violations    yes
s4 (route changes, s1's placement)           144, 109, 120    none, 15 passes  40 units, top
s5 (route changes, SRAMs 0.2 um lower)       60, 77, 63       none, 12 passes  none
===========================================  ===============  ===============  =================

What is left of run s5's overflow is horizontal, 41 units on 39 gcells in
the corridor's east and 3 in its centre (runs/s5/congestion.txt), and the
detailed router resolved it. The single short of the final layout was left
by the ECO's second whole route, not by this one.
