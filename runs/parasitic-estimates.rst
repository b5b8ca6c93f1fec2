================================================================================
Parasitic estimates against extraction
================================================================================

Run r3's global route read -2.10 ns of setup at ss_100C_1v60 with 435 slew
and 61 capacitance violations, and the extraction of the same layout after
detailed routing read -2.96 ns with 2,059 and 248. The repairs at global
route had therefore left the long nets to weak drivers: the worst path
starts at ``u_sack/r_data[7]``, an sdfxtp_2 whose net the estimate put at
406 fF and the extraction at 472 fF, with 3.2 ns on its output.

Cause
=====

The estimate of r3's global route (flow/setup.tcl on pnr/4_groute.odb) was
compared net by net with the flow's slow and fast extraction of the final
layout, for the 20 nets with the largest estimated capacitance on the 20
worst setup paths and the 20 largest nets overall. The platform's layer
values put met1 and met2 at 0.893 ohm/um and met3 and met4 at 0.157 ohm/um
for every corner, which is below even the kit's minimum extraction rule.
The resistance of each extracted net is exactly the rule's value times its
routed length: a least-squares fit over the 17,228 nets longer than 50 um
gives 1.666e-3 and 2.328e-4 kohm/um at the slow corner, and 9.376e-4 and
1.273e-4 at the fast one, within 0.3% of the rules. The fitted via
resistances (mcon 9.4, via 4.8, via2 3.5, via3 0.33 ohm) are close to the
platform's, so vias are not the cause.

=========  ====================  ==================  ==================  ==================
Layers     Platform (kohm/um)    Max rule, slow      Nom rule            Min rule, fast
=========  ====================  ==================  ==================  ==================
met1, 2    8.929e-4              1.66468e-3 (1.86x)  1.23763e-3          9.3671e-4 (1.05x)
met3, 4    1.567e-4              2.32242e-4 (1.48x)  1.70909e-4          1.26988e-4 (0.81x)
=========  ====================  ==================  ==================  ==================

Capacitance per micron of routed wire is 1.04 to 1.22 times the platform's
at the slow corner and 0.84 to 1.04 times at the fast one. The guides are
longer than the routes (0.78 of the guide length is routed over the block,
0.87 to 0.93 on the selected nets), so the two nearly cancel in total
capacitance (942 pF estimated against 930 pF extracted). On single long
nets the ratio scatters from 0.6 to 1.34 with their neighbours' coupling.

Some of the compared nets are listed below (slow corner).

==================  ==============  =======  ==============  =======  ================
Net                 C est / ext     C ratio  R est / ext     R ratio  Guide / routed
                    (fF)                     (ohm)                    (um)
==================  ==============  =======  ==============  =======  ================
sack_rdata[7]       406 / 472       1.16     1,112 / 1,756   1.58     2,622 / 2,260
u_tracker/_00471_   293 / 329       1.12     343 / 464       1.35     1,801 / 1,685
u_tracker/net2216   549 / 619       1.13     1,544 / 2,578   1.67     3,416 / 3,016
net1762             455 / 465       1.02     1,945 / 3,507   1.80     2,857 / 2,666
==================  ==============  =======  ==============  =======  ================

Fix
===

The estimate now takes each corner's metal resistance from the kit's rule
(max at the slow corner, nom at the typical one, min at the fast one) and
the per-layer capacitance fitted to r3's extraction (the mean of the slow
and fast fits at the typical corner). The values stand in flow/rsm.cfg.tcl
and flow/layer_rc.tcl sets them for every corner loaded. Scaling them by the
routed share of the guides was tried too and undershot (-2.20 ns).

The estimate of r3's global route with each set of values is listed below,
against the extraction of r3's final layout.

====================================  ========  ==========  ======  =====  ====
Values                                WNS (ns)  TNS (ns)    Hold    Slew   Cap
====================================  ========  ==========  ======  =====  ====
Platform (r3's own estimate)          -2.10     -1,522.6    +0.03   435    61
Rules and fitted capacitance          -2.94     -3,510.5    -0.02   1,731  196
The same, times routed/guide length   -2.20     -1,776.6    -0.04   509    57
Extraction of r3's final layout       -2.96     -3,538.8    -0.05   2,059  248
====================================  ========  ==========  ======  =====  ====

With the new values every repair of the flow sees the long nets as the
extraction will. The capacitance fit is r3's own, checked only on r3
(median error 7.7% at the slow corner and 5.9% at the fast one), and may
shift with the placement's density. The typical corner and hold were not
compared.
