================================================================================
Global route: congestion at the corridor
================================================================================

The first global routes of the placed block (flow/groute.tcl, OpenROAD, four
threads, layer adjustments 0.45, 0.35, 0.10 and 0.10 on met1 to met4) did not
converge. With 30 repair passes a run was stopped after 25 minutes, still in
maze routing, so the route step now runs a bounded number of passes (10)
with ``-allow_congestion`` and reports its overflow in about four minutes.

Before
======

The tool's final congestion report of the placement that met timing:

::

   [INFO GRT-0096] Final congestion report:
   met1            585192        247130           42.23%   9 /  1 / 8361
   met2            641932        271640           42.32%   1 / 12 / 13576
   met3            676376        225556           33.35%   5 /  1 / 5039
   met4            448412        100952           22.51%   1 /  5 / 2763
   Total          2351912        845278           35.94%  16 / 19 / 29739

Diagnosis
=========

Average use was only 36%. The overflow formed a cross where the corridor
meets the central gap between the staging block and the east SRAMs, and the
nets in it were almost all of ``u_release`` (4,523) and ``u_tracker``
(4,241). The tracker's landed bitmaps and the release scheduler's row select
share the 2,048-bit landed vector, about 230,000 um2 of cells that the placer
put into strips no wider than 370 um. Across the corridor at x = 1,400 um,
met1 carried 1,121 tracks of use against 1,056 and met3 606 against 527. The
channels held logic at 25 to 34% density, because only their mouths were
blocked, and the vertical cuts through the channels and the east margin were
at or over capacity. About 15,000 units lay on gcells over SRAMs, where the
router cut corners for want of room beside them. The met4 straps are not the
cause (met4 is the least used layer), nor is the core size (the bands north
and south of the SRAMs were 6 to 11% full). The placer's own estimate of 37%
of tiles overflowed did not move over seven routability passes and is about
the SRAMs' share of the core, so it was of no use.

Fix
===

Soft blockages now cover every whole channel and every gap of up to 120 um
between an SRAM and the west or east core edge. The corridor grows from 360
to 500 um and the placement density target falls from 0.60 to 0.50; the
routability mode of the placer, which changed nothing, is off. Macro places
and orientations, the 60 um channels, the 46% floorplan utilisation and the
power grid are unchanged. Padding the tracker and scheduler cells by two
sites was tried and made the overflow worse, so it was dropped.

Results
=======

The runs below used the same global route, 10 repair passes, at the slow
corner with global-route parasitics.

==========================  =====  =====  =====  =====  ======  ==========  ==========
run                         met1   met2   met3   met4   total   placed WNS  route WNS
==========================  =====  =====  =====  =====  ======  ==========  ==========
before                      8361   13576  5039   2763   29739   0.00        -1.07
density 0.45                4457   17305  3113   4080   28955   0.00        -1.33
density 0.50                6239   15882  3751   4215   30087   0.00        -2.18
corridor 500, density 0.45  5676   3702   4266   1471   15115   -0.20       -3.71
corridor 500, density 0.50  6895   3500   4807   1814   17016   0.00        -3.21
==========================  =====  =====  =====  =====  ======  ==========  ==========

The last row is the flow now. The blockages cleared the channels (592 to 117
units) and the west and east margins (477 to 162). One patch remains in the
corridor just east of the central gap, below ``u_sack``, where cell density is
0.59 and three quarters of the cells are the tracker's. Slack at global route
is worse than placed because nets detour round that patch.

Open
====

The block does not route yet. The next step narrows the interface between
the tracker and the release unit, so that a registered 32-bit landed row
leaves the tracker instead of the 2,048-bit vector, or bounds the cluster's
density with a region. Detailed routing, the clock tree and IR analysis were
not run.
