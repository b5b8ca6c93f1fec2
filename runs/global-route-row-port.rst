================================================================================
Global route: the row port and the tracker cluster
================================================================================

The placement of commit 8d8b23d met setup but left 21,360 units of global
route overflow in the tracker cluster below ``u_sack`` (run record Global
route: congestion at the corridor). The cause was the crossbar of the
tracker's landed bitmaps: two 48:1 row selects of 32 bits, one of them in
the release unit, fed by the whole 1,536-bit vector.

Fix
===

The tracker now has one registered row port, which its aging requests and
the release scanner and probes share (review finding R3-1). The vector is gone
from the top level and synthesis gives 45,273 cells instead of 49,104. The
floorplan, the flow settings and the global route (flow/groute.tcl, ten
repair passes, four threads) were left as they were.

The tool's final report for the new netlist (run g4):

::

   [INFO GRT-0096] Final congestion report:
   met1            576214        165282           28.68%   5 /  1 / 477
   met2            634906        196609           30.97%   0 /  6 / 644
   met3            669627        169524           25.32%   4 /  1 / 387
   met4            443586         67232           15.16%   1 /  5 / 165
   Total          2324333        598647           25.76%  10 / 13 / 1673

The overflow fell to a twelfth. What is left lies at the south-west corner of
``u_sack``: 85% of it in the corridor just below the macro and over the macro
itself, where the router found no room beside it.

Diagnosis of the rest
=====================

Three changes were tried on the placement, each in a run of its own from the
same floorplan, and judged at global route.

* Padding the tracker's cells by one site on each side lowered its density
  but lengthened its paths. Placed slack fell from -0.03 to -1.10 ns and the
  overflow rose.
* Each SRAM wrapper's read-data register was placed in the rows beside the
  macro's read port before global placement. Left to the placer, those of
  ``u_sack`` sat halfway up the macro's west side, drawn towards the write
  port on the far edge (port 0 faces away from the corridor on every macro),
  and their nets crossed the macro. Placed slack improved to +0.02 ns but the
  overflow did not fall, because the rest of the overflow is the tracker's
  own logic.
* The cells in a 250 x 200 um window at the corner had a density of 0.39
  after global placement and 0.58 after repair, with 0.85 in the densest
  50 um bin: repair had upsized the tracker's critical logic by 20% and added
  about 340 buffers there. An incremental global placement after repair,
  followed by a second repair, did not reduce the overflow.

The table gives the figures. WNS is at ss_100C_1v60 with ideal clocks, placed
and with global-route parasitics.

=========================  ==========  ========  ========  =====  =====  =====  =====
run                        placed WNS  GR WNS    overflow  met1   met2   met3   met4
=========================  ==========  ========  ========  =====  =====  =====  =====
g3, commit 8d8b23d         +0.06       -3.70     21,360    8160   5699   5106   2395
g4, row port               -0.03       -1.61     1,673     477    644    387    165
tracker padding of 1 site  -1.10       -1.56     2,119     662    731    482    244
read registers placed      +0.02       -3.09     2,022     533    617    595    277
incremental spread         +0.04       -3.35     2,020     533    628    622    237
=========================  ==========  ========  ========  =====  =====  =====  =====

Open
====

The block does not yet route without overflow. Padding and the incremental
spread were dropped. The placed read registers are kept, because they follow
the plan's rule that SRAM read data is registered beside the macro and they
improve placed slack, although with them the overflow rose from 1,673 to 2,022
and the slack with global-route parasitics fell. The flow at commit 609ad50
gives that placement, and a CI run on a clean clone repeated it exactly.

Sixty repair passes on the placement of g4, in place of ten, left 1,207 units
after about 25 minutes, with -5.54 ns from the detours, so more passes alone
do not clear the cluster. The clock tree and routing runs that followed are in
the table of runs.
