================================================================================
Clock tree: skew after routing
================================================================================

After routing, run r3's tree reached clk_core at 2.78 to 3.61 ns at
ss_100C_1v60, with 0.83 ns of skew (199 sinks over 3.5 ns), and clk_cfg with
0.63 ns, while the tree stage's own estimate had given 0.45 ns. The typical
and fast corners met both limits.

Cause
=====

Every sink's late-derated arrival at the tree stage (pnr/3_cts.odb with the
placement estimate) was compared with the final layout (pnr/6_final.odb
with its slow extraction, one corner loaded), stage by stage. The root,
band, level-2, level-1, gate and leaf stages changed by under 0.02 ns on
average. The branch stage moved by -0.21 to +0.19 ns, and the change
followed the region.

=====================  ================  =============================
Region                 Mean change (ns)  Routed length / span of its
                                         branch nets
=====================  ================  =============================
Corridor, east         +0.11 (to +0.27)  1.32 (worst 1.62)
Corridor, west         -0.04             1.01 to 1.04
North band, west       -0.27             1.01 to 1.04
North band, east       -0.13             1.01 to 1.04
South band, east       -0.37             1.01 to 1.04
South band, west       -0.26             1.01 to 1.04
=====================  ================  =============================

The tree put all its distance into the branch stage: each branch buffer
stood in a row at the junction and drove its own wire of 0.35 to 2.3 mm.
The 0.45 ns spread of those wires was cancelled with 125 delay cells in
chains of up to three, chosen on the placement estimate. After routing, the
corridor-east branch wires detoured by 16 to 62% (clk_corridor_east_7:
2,445 um routed for a span of 1,509 um) and came out later, and the long
band wires, routed largely on met4, came out up to 0.37 ns earlier than the
estimate, which charged every clock wire at met3's capacitance. The delay
cells turned both errors into skew. The latest final sinks were spare flops
in the corridor's east under leaf delay cells (3.604 ns), the earliest
north-west band sinks (2.785 ns). Branch nets lie 99% on met3 and met4;
met1 and met2 carry only the leaf nets.

Attempts
========

Three ways were tried on r3's placement, each judged with the project's
clock report at every corner (one corner a session).

1. The tree of r3 with the estimate at each corner's extraction values
   (run record Parasitic estimates against extraction). On the placement of
   run s1 the tree stage gave clk_core 2.96 to 3.41 ns at ss with 0.45 ns of
   skew and clk_cfg 0.42 ns, with 131 delay cells above the leaves. Run s1
   routes this tree; its routed figures are in its own record.

2. A tree by structure (runs t1 to t4 on r3's placement): the root net
   runs straight down the central gap to spine drivers, level-2 buffers
   stand on their spine, every sink passes exactly five cells (root, spine,
   level 2, level 1, leaf), no delay cell stands above the leaves, level-2
   buffers are sized towards the median arrival instead, and 30% of the met3
   and met4 tracks under the root and spine nets are kept free of signals.
   A double-width rule on those nets made the global router drop it net by
   net and repeat its passes (GRT-0273), so it was left out. At the tree
   stage, t4 gave clk_core 2.78 to 3.26 ns at ss (0.47 ns, latest 3.42 ns
   late-derated), 1.52 to 1.78 ns at tt and 0.99 to 1.16 ns at ff, but
   clk_cfg 0.72 ns at ss, since its band wire of 2.36 mm now has no level-2
   stage. On the global-route estimate (t3, the same clk_cfg) clk_core read
   0.52 ns at ss with the latest sink at 3.46 ns, and clk_cfg 0.64 ns.
   This tree has not been routed.

3. A trim after routing: on r3's routed block with its slow extraction,
   level-2 and level-1 buffers were resized (clkbuf_4, 8 and 16) towards the
   median arrival, keeping a 0.22 ns slew bound at ss. Skew fell from 0.780
   to 0.740 ns, with 186 cells resized. The latest sinks, under clkbuf_16
   chains already, cannot be made earlier, and the early north-west groups
   sit under r3's delay cells, which sizing cannot reach.

The skew target stays open. The structural tree of attempt 2 removes the
delay-cell errors but has not been routed, and clk_cfg's band needs its
level-2 stage back. Not done: a pre-route of the clock nets that stays fixed
through the signal route, since no command was found that keeps such routes
while the rest is routed.

Run s6: the tree by structure on run s5's placement
===================================================

The tree of attempt 2 was built once more on run s5's placement, with the
SRAMs 0.2 um lower and the route changes of run s5, and taken through the
global route with its repair and antenna diodes:

===============  ============================  ============================
Stage            Tree of the flow (run s5)     Tree by structure (run s6)
===============  ============================  ============================
Tree stage       2.95 to 3.46 ns, 0.51 ns      2.76 to 3.29 ns, 0.53 ns
Global route     2.98 to 3.51 ns, 0.54 ns      2.73 to 3.56 ns, 0.83 ns
clk_cfg, tree    0.61 ns                       0.75 ns
===============  ============================  ============================

The figures are clk_core at ss_100C_1v60 on the flow's estimates. The
structural tree is no better at its own stage and worse once routed
globally, and clk_cfg's long band wire without a level-2 stage makes it worse
there too, so it was stopped before the detailed route. Run s5's tree of the
flow reached 2.79 to 3.63 ns and 0.83 ns on sign-off's parasitics, against
run s1's 0.73 ns, which stays the best routed figure. The three attempts
above have each missed the 0.6 ns and 3.5 ns limits at ss_100C_1v60, and the
target stays open with its cause: the long branch and band wires come out of
the route 16 to 62% longer or up to 0.37 ns earlier than estimated, and the
delay cells chosen on the estimate turn that into skew.

The antenna repair does not keep off the clock nets: in run s5 the project's
clock report finds 343 antenna diodes on clk_core's tree, from the repair at
global route and the ECO's. Their load enters the routed arrivals above, and
it was not separated from the wire spread.

Run s7: the branches set on the routed arrivals
===============================================

A fourth way meets both limits. The ECO's second round measures every
clk_core sink on the extraction of run s5's routed block and moves 13 of
the 100 level-2 branches by one delay cell (specification section 8.2),
before its repair and its whole route. On sign-off's parasitics of run s7
the project's clock report passes at every corner and in both modes:
clk_core 2.943 to 3.477 ns at ss_100C_1v60 with 0.535 ns of skew (SRAM pins
up to 3.369 ns), clk_cfg 0.497 ns (run record ECO: a second round, routes
kept, and the clock branches set after routing). The branch wires were
routed once more after the trim, and the margins left are 0.023 ns of
insertion and 0.065 ns of skew.
