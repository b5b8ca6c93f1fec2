================================================================================
Runs of the rsm flow
================================================================================

Every placement and routing run that decided something is listed below with
the stage it reached. Timing is at ss_100C_1v60 (setup) and ff_n40C_1v95
(hold), with ideal clocks and placement parasitics until a clock tree exists.
Area is the standard-cell area that the placer reports. A dash means the
figure was not measured in that run.

=====  ===================  =========  ========  ========  ========  ========  =====  ==========  ================================
run    netlist              stage      WNS (ns)  TNS (ns)  hold      overflow  DRC    area (um2)  record
=====  ===================  =========  ========  ========  ========  ========  =====  ==========  ================================
p1     19:51                placement  -2.44     -112      --        --        --     --          Placement: tracker logic depth
p2     19:51, late trees    placement  -2.85     -138      --        --        --     --          Placement: tracker logic depth
p3     20:19                placement  -1.96     -91       --        --        --     --          Placement: tracker logic depth
p4     20:48                placement  +0.08     0         -0.004    --        --     --          Placement: tracker logic depth
p5     22:00, 48,271 cells  placement  -0.06     -0.10     -0.004    --        --     2,904,252   --
g1     p4 placement         groute     -1.07     -153.8    --        29,739    --     --          Global route: congestion
g2     corridor 500 um      groute     -3.21     -135.5    --        17,016    --     --          Global route: congestion
p6     final, 49,104 cells  placement  +0.06     0         -0.004    --        --     2,902,660   this table
g3     p6 placement         groute     -3.70     -255.0    --        21,360    --     --          this table
p7     row port, 45,273     placement  -0.03     -0.03     -0.004    --        --     2,868,162   Global route: the row port
g4     p7 placement         groute     -1.61     -308.1    --        1,673     --     --          Global route: the row port
g5     p7, 60 passes        groute     -5.54     -547.0    --        1,207     --     --          Global route: the row port
p8     tracker padding      placement  -1.10     -1.38     --        --        --     2,868,588   Global route: the row port
g6     p8 placement         groute     -1.56     -386.5    --        2,119     --     --          Global route: the row port
p9     read registers       placement  +0.02     0         -0.004    --        --     2,867,698   Global route: the row port
g7     p9 placement         groute     -3.09     -411.6    --        2,022     --     --          Global route: the row port
p10    incremental spread   placement  +0.04     0         --        --        --     2,867,702   Global route: the row port
g8     p10 placement        groute     -3.35     -484.1    --        2,020     --     --          Global route: the row port
c1     p9 placement         cts        --        --        --        --        --     --          this table
g9     c1 tree              groute     -1.79     --        -0.43     5,186     --     --          this table
p11    u_sack turned (R0)   placement  -0.07     -0.07     --        --        --     2,866,466   Placement: the slew limit
p12    u_sack, u_ctx, R0    placement  -0.07     -0.24     --        --        --     2,866,154   Placement: the slew limit
p13    p11, slew 1.5 ns     placement  -0.24     -5.94     --        --        --     2,819,150   Placement: the slew limit
p14    p13, density 0.40    placement  -0.13     -1.81     --        --        --     2,823,656   Placement: the slew limit
p15    slew 1.5 ns          placement  +0.04     0         --        --        --     2,819,932   Placement: the slew limit
p16    p15, density 0.40    placement  -0.27     -11.42    --        --        --     2,823,915   Placement: the slew limit
p17    p15, density 0.35    placement  -0.09     -0.66     --        --        --     2,828,686   Placement: the slew limit
f1     p9, tree of 510f557  groute     --        --        --        --        --     --          this table
c2     p11, tree by levels  cts        +0.06     --        +0.04     --        --     --          this table
f2     p16, tree by levels  groute     -2.99     --        -1.04     995       --     --          this table
f3     f2 without the rule  groute     -2.67     --        -1.07     1,151     --     --          this table
c3     p15, band buffers    cts        +0.03     --        +0.06     --        --     --          this table
r1     clean clone, p16     groute     -0.79     --        -0.14     1,122     --     --          this table
f4     r1 tree              route      --        --        --        --        576    --          this table
f5     r1 global route      signoff    -2.24     -97.05    -0.019    --        468    --          this table
q1     054cfad placement    groute     -12.02    -12,573   -0.29     321       --     2,830,230   Global route passes, antennas
e1     f5 routed block      eco        --        --        --        --        --     --          Global route passes, antennas
a1     q1 tree, bc34c50     groute     --        --        --        --        --     --          Global route passes, antennas
r2     clean clone bc34c50  signoff    -2.02     -451.6    -0.027    909       43     2,830,230   this table
q2     bc34c50, 600 um      groute     -0.78     -27.30    +0.06     157       --     2,829,319   this table
r3     clean clone 1aabe5f  signoff    -2.97     -3,548    +0.013    129       0      2,829,319   this table
s1     71d4d63, 45,252      placement  -0.13     -1.45     --        --        --     2,846,672   this table
s1     s1 placement         cts        +0.06     0         +0.05     --        --     --          this table
s1     s1 tree              groute     -0.44     -26.2     +0.03     623       --     --          this table
s1     s1 global route      route      --        --        --        --        29     --          this table
e2     s1 routed block      eco        -0.91     -6.41     +0.012    --        --     --          this table
s1     s1, ECO (93735b7)    signoff    -0.25     -0.97     -0.035    623       49     --          this table
s2     s1 tree, route fix   groute     -0.83     -114.9    +0.06     120       --     --          Global route: SRAM faces
gA     r3 tree, route fix   groute     -0.92     -67.4     +0.04     28        --     --          Global route: SRAM faces
pC     gA, corner blockage  groute     -1.41     -42.2     +0.04     37        --     --          Global route: SRAM faces
t4     r3, tree by stages   cts        +0.04     --        +0.29     --        --     --          Clock tree: skew
t3     r3, tree by stages   groute     -1.08     -195.7    +0.05     240       --     --          Clock tree: skew
s3     s1, t4 tree, fix     groute     -0.16     -0.87     +0.02     149       249    --          this table
b1     s1 final, rev. B     eco        -0.25     -0.93     -0.072    --        --     --          Revision B: spare-cell ECO
s4     s1 tree, route fix   groute     -1.01     -311.0    +0.05     120       --     --          this table
s4     s4 global route      route      --        --        --        --        0      --          this table
s5     SRAMs 0.2 um lower   placement  +0.02     0         --        --        --     2,846,733   this table
s5     s5 placement         cts        +0.13     0         +0.05     --        --     --          this table
s5     s5 tree              groute     -1.24     -52.1     +0.05     48        --     --          this table
s5     s5 global route      route      --        --        --        --        0      --          this table
s5     s5 routed block      eco        -2.97     -104.4    +0.06     --        1      --          this table
s6     s5, t4 tree          cts        +0.14     0         +0.05     --        --     --          Clock tree: skew
s6     s5, t4 tree          groute     -2.49     -49.3     +0.04     --        --     --          Clock tree: skew
s5     s5, ECO (cc89907)    signoff    -2.98     -104.6    +0.060    63        1      851,629     this table
e3     s5 ECO, 2nd round    eco        +0.11     --        +0.080    --        76     --          ECO: second round
b2     s5 final, rev. B     signoff    -2.98     -104.7    +0.060    --        5      851,629     Revision B: spare-cell ECO
e4     s5 route, kept       eco        --        --        --        --        937    --          ECO: a second round
e5     e4, branches set     eco        -7.17     -49.0     +0.028    --        376    --          ECO: a second round
e7     s5 ECO, 2nd, kept    eco        --        --        --        --        326    --          ECO: a second round
e9     e7 without diodes    eco        --        --        --        --        99     --          ECO: a second round
e8     s5 ECO, 2nd round    eco        -1.93     -71.2     +0.061    --        0      --          ECO: a second round
s7     s5 and e8            signoff    -1.93     -71.5     +0.059    63        0      854,027     ECO: a second round
e10    e8 ECO, 3rd round    eco        --        --        --        --        --     --          ECO: a second round
b3     s7 final, rev. B     signoff    -1.93     -71.8     +0.059    --        0      854,027     Revision B: spare-cell ECO
d0     71d4d63, 0.40        groute     -0.93     -65.4     +0.02     71        --     2,846,733   Row port: station flop, density
d1     one-hot read, 0.40   groute     -0.57     -29.2     +0.05     2,073     --     2,844,222   Row port: station flop, density
d2     one-hot read, 0.32   groute     -1.59     -1,519    -0.09     174       --     2,852,226   Row port: station flop, density
d3     station flop, 0.40   groute     -1.53     -17.8     +0.04     103       --     2,845,881   Row port: station flop, density
d5     one-hot, flop, 0.32  groute     -0.52     -6.5      +0.03     126       --     2,852,445   Row port: station flop, density
d6     station flop, 0.32   groute     -0.11     -0.40     +0.04     17        --     2,853,979   Row port: station flop, density
d7     400f08d, 0.40        groute     -1.02     -79.1     +0.04     56        --     2,846,652   Row port: station flop, density
d8     400f08d, 0.32        groute     -0.10     -0.16     +0.06     0         --     2,853,436   Row port: station flop, density
s8     d8 global route      route      --        --        --        --        0      --          this table
s8     s8 routed block      eco        -0.40     -1.74     +0.007    --        0      --          this table
s8     d8, ECO (cded910)    signoff    +0.04     0         -0.066    0         0      860,025     this table
k8     s8 route, kept       eco        --        --        --        --        11076  --          this table
e11    s8 ECO, 3rd round    eco        +0.04     0         -0.199    --        0      --          this table
b4     s8 final, rev. B     signoff    +0.04     0         -0.066    --        0      860,025     this table
t9     s8 ECO, held rounds  eco        +0.06     0         +0.080    --        0      --          this table
s9     s8 ECO, rounds 3-5   signoff    +0.05     0         +0.080    0         0      860,550     this table
s10    s8 ECO, rounds 3-6   signoff    +0.05     0         +0.080    0         0      860,630     this table
b5     s9 final, rev. B     signoff    +0.05     0         +0.080    --        0      860,550     this table
b6     s10 final, rev. B    signoff    +0.05     0         +0.080    --        0      860,630     this table
r4     clean clone 846a482  signoff    +0.04     0         +0.080    0         0      860,629     Run r4
r4     r4 final, rev. B     signoff    +0.04     0         +0.079    --        0      860,629     Run r4
=====  ===================  =========  ========  ========  ========  ========  =====  ==========  ================================

Runs p9 and g7 give the README's placement figures, from the flow of commit
609ad50. The placement meets setup at the slow corner (+0.02 ns, TNS 0). Its
global route, ten repair passes, leaves 2,022 units of overflow at the
south-west corner of ``u_sack``, in the tracker's cluster. Run g4, on the
placement before the read registers were placed, left 1,673. In the table,
WNS and TNS of a placement run are placed figures with ideal clocks and those
of a global-route run are taken with global-route parasitics.

Run c1 built the clock tree on the placement of p9 with an earlier version of flow/cts.tcl that still split sparse leaves (466 leaf buffer copies), a step removed in commit 510f557, whose version has not run on this placement: the
scripted trunk from the north-edge root, 23 tap regions and the tree builder
below them, then balancing with delay cells (6,361 of them in three rounds)
and setup and hold repair (581 hold buffers). Its insertion delay on clk_core
is 3.33 to 3.80 ns at ss_100C_1v60 and 1.31 to 1.52 ns at ff_n40C_1v95, with
skew of 0.47 and 0.21 ns, so the 3.5 ns cap is missed by 0.30 ns at the slow
corner. clk_cfg reaches 2.99 to 3.18 ns at ss. The stage stopped in its
report step on an unset variable after writing its database, and the setup
repair logged that not every violation could be repaired; its slack was not
reported. Its global route (g9, flow/route.tcl) left 5,186 units of overflow
with -1.79 ns of setup and -0.43 ns of hold slack, the tree's 11,300 clock
nets and delay cells adding to the tracker's corner. The antenna repair that
follows it inserted 5,224 diodes and was still rerouting when these records
were written. Detailed routing was not started, so no routed figure, DRC
count or GDS exists yet.

The run records in this folder are Synthesis: cell count and the size
parameter; Placement: tracker logic depth; Global route: congestion at the
corridor; and Global route: the row port and the tracker cluster.

Runs of 26 December
===================

The README's synthesis, placement and clock-tree figures now come from run
r1 and its layout and sign-off figures from run f5.

Run f1 took the tree of commit 510f557 on the placement of p9: 2.36 to
3.71 ns at ss_100C_1v60, with 1.36 ns of skew, 3,062 delay cells and 641
hold buffers. Its global route found overflow left after ten passes and
then dropped the trunk's double-width rule from one net at a time,
repeating all ten passes after each (GRT-0273); it was stopped after 30
minutes. The placement runs p11 to p17 that followed are in the run record
Placement: the slew limit, the density and the station-record SRAM.

Run c2 built the tree by levels on the placement of p11: every register the
same number of stages below the root, each branch balanced with one delay
cell (98 in all, 3 hold buffers), 3.06 to 3.74 ns at ss with 0.68 ns of
skew. Runs f2 and f3 took it through global route on the placement of p16.
f2 lost 12 minutes to the rule drops above and f3, with the rule removed,
spent over 20 minutes on one thread in the incremental route after the slew
repair; both were stopped there. The global-route stage now routes afresh
after each repair.

Run c3, on the placement of p15, put band buffers under the root and branch
buffers under them, and turned early light leaf buffers into delay cells:
clk_core 2.80 to 3.25 ns at ss with 0.45 ns of skew, clk_cfg 2.61 to 3.08 ns
with 0.47 ns, no clock pin over 150 ps at tt_025C_1v80, 124 delay cells and
469 hold buffers, most of them on registers behind input ports. That is the
tree of commit 48fba81.

Run r1 was make signoff on a clean clone of commit 48fba81 with an empty
build folder, resumed at commit 313d25d, which changed only the global-route
stage. Its placement repeated p16 exactly. The tree reached 2.82 to 3.27 ns
at ss with 0.45 ns of skew (clk_cfg 2.61 to 3.21 ns, 0.60 ns) on the
placement estimate. The global route left 1,121 units of overflow and
-2.66 ns; the repairs on the routes brought setup to -0.79 ns and hold to
-0.14 ns with 1,122 units left. The antenna repair then found 2,040
violations, inserted 7,564 diodes, rerouted 4,131 nets on one thread for 35
minutes and stopped on congestion:

::

   [INFO GRT-0015] Inserted 7564 diodes.
   [INFO GRT-0009] rerouting 4131 nets.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Antenna repair moved to the detailed-route stage (commit d923e92). Run f4
took r1's tree through the new global-route stage and detailed routing,
which went from 43,857 violations after the first pass to 576 after the
twelfth, about seven minutes a pass with two routes running; a make signoff of the same commit on the
clean clone repeated its first passes exactly. At that rate the 49 passes
of the flow's bound would have ended after the session, so both were
stopped.

Run f5 took r1's global route (commit 90754d7) through detailed routing
bounded at 13 passes (RSM_ROUTE_ITERATIONS=12) and one antenna round of 9
passes, finishing, GDS streaming, the whole sign-off run, the hand-off views
and the project's own checks. Detailed routing went from 43,857 violations after
the first pass to 468 after the thirteenth, nearly all at the south-west
corner of ``u_sack``. The antenna check then found 1,277 nets, and the
repair stopped while legalising its 8,807 diodes, since the decap cells fill
every free site:

::

   droute: pass 1 left 468 violations after at most 12 iterations
   [INFO ANT-0002] Found 1277 net violations.
   droute: WARNING antenna repair round 1 stopped: DPL-0036

The diodes stayed in the database unplaced and the finishing stage's
placement check stopped on them (DPL-0033). They were taken out by a short
script (the step that commit f953ced adds to flow/droute.tcl) and the block
was finished again. The first sign-off run on it then stopped every
netlist check, since the clock tree names each buffer's output net after the
buffer and Verilog holds nets and instances in one namespace; the finishing
stage now renames those 1,479 nets (commit 3ebe0c3), and the run
below was taken after that.

The sign-off run (the whole configuration, no ``--only``) passed design,
size, bench, coverage, mutants, gatesim on the synthesised and the final
netlist, equiv, grid, macros, placement, parasitics, corners, power, ir
(0.92% on VPWR, 0.83% on VGND at 141 mW, an estimate), sdc, constrained and
exceptions. It failed setup at ss_100C_1v60 in func (-2.24 ns on 350
endpoints), hold at ff_n40C_1v95 (-0.019 ns on 3 endpoints behind
``pb_rdata``), port-register skew (0.515 ns against 0.5 ns), routing (468
violations, 123 shorts), antennas (1,277 nets), electrical (2,064 pins over
the slew limit at ss, 261 over their capacitance limit, 553 ports without a
buffer), lvs (7 shorts and 26 faults at the edge of ``u_sack``), structure
(the two lockup latches were not yet listed), crossings (a chain passes from
the clk_cfg reset synchroniser's first stage into a lockup latch) and rtl
(8 registers of ``u_release.tt_limit`` unmatched). The kit's DRC deck found 81 markers of seven spacing, width and area rules, all at the same corner, in 39 minutes. The verdict was SIGNOFF FAIL: besides the misses above, the checks that passed failed on the pending rows that still named them, which this record's commit removes. The project's own
checks on the final layout: the scan shift simulation flushed all eight
chains with 0 wrong bits, both four-state reset simulations passed, the
spare and chain check passed (12.31%, 55.1 um, chains within 0.06%), and the
clock report failed: clk_core reaches 2.65 to 3.76 ns at ss with 1.12 ns of
skew, against 2.82 to 3.27 ns and 0.45 ns on the placement estimate.

Runs of 26 December, afternoon
==============================

The README's synthesis, placement, clock-tree, layout and sign-off figures
now come from run r2. Runs q1, e1 and a1 are in the run record Global route
passes, antennas and the ECO after detailed routing; in the table, q1's
figures are those of its last route with 30 passes, and its placed slack was
-0.01 ns with 885 units of overflow after ten.

Run r2 was make signoff on a clean clone of commit bc34c50 with an empty
build folder, from synthesis to the own checks in 152 minutes. Its
placement repeated run q1's exactly (WNS -0.01 ns, 2,830,230 um2). The tree
stage read +0.11 ns of setup and +0.05 ns of hold on the placement estimate.
The global route left 909 units of overflow with -1.28 ns of setup and
+0.04 ns of hold after the repairs. Detailed routing converged much further
than run f5's:

::

   passes 1 to 16: 44838 20119 18701 5000 1521 723 526 369 312 231 103 95 81 81 43 43
   route: pass 5_route left 43 violations after at most 15 iterations
   [INFO ANT-0002] Found 1147 net violations.

The 43 are all shorts at the south and west edges of ``u_sack``. The
sign-off run (the whole configuration) gave SIGNOFF FAIL with 17 checks
passed: design, size, bench, equiv, grid, coverage, parasitics, macros,
corners, mutants, placement, exceptions, gatesim, constrained, sdc, power
and ir (0.92% on VPWR, 0.83% on VGND at 143 mW, an estimate). structure and
crossings passed on the design and failed only on their pending rows,
which this record's commit removes: the lockup latches are listed, and no
chain passes from a synchroniser's first stage into a latch any more. Open:
slack (setup -2.02 ns at ss_100C_1v60 in func on 637 endpoints, hold
-0.027 ns on two scan inputs behind a spare flop at ff_n40C_1v95 and
tt_025C_1v80), clocks (port registers 0.547 ns from the mean against 0.5),
electrical (2,186 pins over the slew limit at ss, most in the release
parser; no port without a buffer and no tie-driven SRAM input among them),
routing (44 shorts), antenna (1,147 nets), drc (1 marker, m1.2, at u_sack's
west edge, in 42 minutes), lvs (2 shorts and 2 faults there), rtl (the
eight tt_limit registers), goals and record. The own checks: scan shift
simulation 0 wrong bits in all eight chains, both reset simulations pass,
the clock report fails (clk_core 2.53 to 3.70 ns at ss, 1.17 ns of skew),
and the layout check, which make had left out after the clock report
failed, passes when run in the same folder afterwards (12.12%, 54.9 um,
chains within 0.06%); ``make own-checks`` now runs every check.

Run q2 was run q1's flow (commit bc34c50) with the corridor at 600 um
instead of 500, the SRAMs moved out into the bands (221 um deep instead of
276): placed +0.02 ns, tree stage +0.14 ns, and a global route that left
157 units of overflow with -0.78 ns of setup and +0.06 ns of hold after the
repairs, against run r2's 909 units and -1.28 ns. The floorplan check
passed (spares 13.49% in 826 groups, reach 53.9 um). Commit 1aabe5f takes
the 600 um corridor, and run r3 is make signoff on a clean clone of it: its
placement and tree repeated q2's, and its global route left 129 units with
-2.10 ns and +0.03 ns (the global router's results differ between runs of
the same database: run q1 read -4.57 ns after its first route where r2 read
-4.18).

Run r3 is the source of the README's layout and sign-off figures. Its
detailed routing converged:

::

   passes 1 to 14: 41676 17617 16828 4529 1161 433 227 151 99 56 12 2 2 0
   route: pass 5_route left 0 violations after at most 15 iterations
   [INFO ANT-0002] Found 1075 net violations.

The sign-off run gave SIGNOFF FAIL with 17 checks passed (as in r2), and
structure, crossings, routing, drc (in 48 minutes), lvs and clocks (the
port-register skew too) passing on the design and failing only on their
pending rows, which this record's commit removes. Open: slack (setup
-2.97 ns at ss_100C_1v60 in func on 2,517 endpoints, 3,548 ns in all,
worst from ``u_sack``'s read register r_data[7] into the tracker's
pipeline; hold met at every corner, +0.013 ns at ff_n40C_1v95), electrical
(2,059 pins over the slew limit at ss), antenna (1,075 nets), rtl, goals
and record. The static IR drop was 0.88% on VPWR and 0.84% on VGND at 142
mW (an estimate). Setup is worse than r2's: ``u_sack`` stands 48 um further
north with the deeper corridor, and the tracker's pipeline paths from its
read registers and the release scheduler take the difference; an ECO on the
routed block (make eco, which costs a second whole route) or the read
registers' placement are the next steps. The own checks: scan shift
simulation 0 wrong bits in all eight chains (1,783 to 1,784 flops, three
lockup latches), both reset simulations pass, the clock report fails at
ss_100C_1v60 only (clk_core 2.78 to 3.61 ns with 0.83 ns of skew, clk_cfg
0.63 ns; run r2: 1.17 ns), and the layout check, again run after make had
stopped at the clock report, passes (12.29%, 53.8 um). make signoff took
150 minutes. A second whole sign-off run on r3's layout with --record
(signoff run signoff/rsm.toml --record, its own output folder) gave the
same verdict and wrote runs/signoff.csv.

Runs of 26 December, evening
============================

The README's figures now come from run s1. Its netlist is that of commit
71d4d63, in which the release unit's limit registers hold bits 15:4 and
the low nibble is a constant (45,252 cells, 489,170 um2), and the flow is
that of commits 2096de5 and 93735b7: estimates at each corner's extraction
values (run record Parasitic estimates against extraction), repair of nets
over 1,000 um with 20% margins at every stage, a 0.30 ns setup margin at
global route, and the ECO with antenna diodes as a stage of make signoff.
The die and SRAM places are those of r3, now fixed numbers.

Run s1 was made stage by stage with make in the cache build folder, from
synthesis on. Placement read -0.13 ns (TNS -1.45 ns) with ideal clocks on
the new estimates, after repair_design had found 3,297 slew, 389
capacitance and 381 long-wire violations (r3: 1,897, 172 and none) and
inserted 2,216 buffers. The tree stage read +0.06 ns of setup and +0.05 ns
of hold; its tree reached clk_core 2.96 to 3.41 ns at ss (0.45 ns of skew,
3.58 ns late-derated) and clk_cfg 0.42 ns. The global route stage took 55
minutes, most of it in the setup repair towards its 0.30 ns margin: 643,
609 and 623 units of overflow after its three routes, nearly all below
``u_sack``'s south-west corner in the tracker's cluster, and -0.44 ns
(TNS -26.2 ns) at the end, the worst from the release parser's lane_hot
register. Detailed routing ended after its 16 passes with 29 violations,
all shorts of two tracker nets with ``u_sack``'s bottom face but one:

::

   passes 1 to 16: 41559 18278 17701 4368 1509 645 379 272 190 124 58 53 52 52 33 29
   violations 29
   antenna_nets 922

The ECO's own extraction of that block read -0.911 ns of setup (TNS
-6.409 ns) and +0.012 ns of hold, against r3's -2.97 ns and -3,548 ns at
sign-off. Its first route stopped in its first pass on a pin without an
access point (run e2):

::

   eco: 922 antenna nets on the routed wires, 6556 diodes
   eco: 6759 cells new, resized or moved, 0 removed, 2256 nets to route again
   [ERROR DRT-1231] Pin u_tracker/landed_bits\[1419\]$_DFF_PN0_/RESET_B does not have access point

The pin's net had not been touched. Commit 93735b7 takes out every signal
wire before the ECO's route, which costs nothing more, since the router
rips up the whole block anyway.

Run s2 took s1's tree through the global-route stage with met3 and met4 at
no reduction and the SRAM access points cleared before each route (run
record Global route: overflow at the SRAM faces): 144, 109 and 120 units
against s1's 643, 609 and 623, and -0.83 ns (TNS -114.9 ns) against
-0.44 ns, the worst again from the release parser.

Run s3 built the tree by structure of the run record Clock tree: skew after
routing (five stages for every sink, no delay cell above the leaves, track
reserve under the root and spines) on s1's placement, with s2's route
changes. The tree stage gave clk_core 2.80 to 3.29 ns at ss (0.49 ns, 3.45 ns
late-derated), 1.52 to 1.79 ns at tt and 0.98 to 1.17 ns at ff, and clk_cfg
0.54 ns at ss. Its global route left 135, 132 and 149 units after its three
routes and read -0.16 ns (TNS -0.87 ns), but the global-route estimate of
clk_core at ss spread from 2.73 to 3.64 ns, 0.91 ns, against 0.49 ns at the
tree stage. Its detailed route was stopped after ten passes to free the
machine for run s1's ECO, converging more slowly than s1's:

::

   passes 1 to 10: 45375 19637 18191 5247 1442 586 390 312 293 249

After that commit the ECO ran on s1's routed block to its end: it took out
211,323 decap cells, inserted 6,556 antenna diodes on the 922 antenna nets
(ratio margin 30), resized 151 cells and added the repair's buffers (6,759
cells new, resized or moved, 2,256 nets touched), and routed the whole
block again in its 16 passes. Its own extraction read, before and after:

::

   eco: before  setup -0.911 ns (total -6.409), hold 0.012 ns (total 0.000)
   eco: after   setup -0.252 ns (total -0.934), hold 0.024 ns (total 0.000)
   passes 1 to 16: 46605 23144 22080 7207 2970 1509 1108 890 740 606 171 85 66 65 65 49
   route: pass 5_eco left 49 violations after at most 15 iterations
   [INFO ANT-0002] Found 238 net violations.

Run s1's finishing, views, whole sign-off run and own checks followed on
that ECO. The sign-off run gave SIGNOFF FAIL with 21 checks passed. The rtl
check passes on the design and failed only on its pending row, which this
record's commit removes. Open or failed: slack (setup -0.254 ns at
ss_100C_1v60 in func on 15 endpoints, 0.97 ns in all, the release
scheduler's scan register into the tracker's p3 registers with 0.31 ns of
skew against the path; hold -0.035 ns at ff_n40C_1v95 on 12 endpoints and
-0.021 ns at tt_025C_1v80 on 2, from pb_rdata into the release parser's
read register), electrical (one tracker buffer at 2.71 ns of slew and
147 fF), antenna (238 nets), routing (the ECO route's 49 violations), drc
(34 spacing markers at u_sack's bottom face, in 52 minutes), lvs (5 shorts
and 155 faults at u_sack's edge), goals and record. The static IR drop was
0.88% on VPWR and 0.84% on VGND at 143 mW (an estimate). The own checks: scan
shift 0 wrong bits in 8 chains of 1,780 to 1,781 flops (2 lockup latches),
both reset simulations pass, the layout check passes (11.99%, 53.8 um), and
the clock report fails at ss only: clk_core 2.82 to 3.55 ns (23 sinks over
3.5 ns) with 0.73 ns of skew, clk_cfg 0.43 ns, against r3's 2.78 to 3.61 ns
and 0.83 ns.

Against r3, the estimates at extraction values and the long-net repair
took setup from -2.97 ns on 2,517 endpoints to -0.91 ns on the first
route's extraction, and the ECO to -0.25 ns on 15; slew pins fell from
2,059 to 2. The tracker's cluster then packed tighter below ``u_sack``'s
south-west corner: global-route overflow rose from 129 to 623 units, and
the routing, DRC and LVS errors of s1 lie there.

Runs s4 to s6 and b2
====================

Runs s4 and s5 took the global-route changes of run s2 (met3 and met4 without
reduction, the SRAM pin access points cleared), antenna diodes at global
route and the ECO's wider margins. Run s4 kept run s1's placement and tree,
and run s5 moved every SRAM 0.2 um down and was placed again. A gcell grid
origin 0.2 um up, tried first in s4 in place of moving the SRAMs, gave the
same first route to the unit (144 units, demand 672,354), so the router
ignores it and it was dropped. Both detailed routes ended with no
violation; s4 took 15 passes and 2 h 10 min of CPU in its first pass against
50 minutes for s1 and s5, and was stopped in its ECO, since s5 had the
cleaner global route (63 units against 120, none at an SRAM face). Run s6
built the tree by structure on s5's placement and was stopped after its
global route (record Clock tree: skew after routing).

Run s5's ECO repaired setup to +0.079 ns on its own extraction, and its
whole route then left -2.975 ns, 1 short and 78 antenna nets (record ECO:
setup lost in the ECO's route). A second round (e3) repaired the block to
+0.111 ns on the new wires, but its 384 nets did not route clean with the
other wires kept, and s5 was finished on the ECO's own route. Its sign-off
run gave SIGNOFF FAIL with 21 checks passed (runs/s5/signoff.log): drc is
clean and failed only on its stale pending row, hold is met at every
corner, and routing, antenna, lvs, slack, electrical, goals and record are
open. Every own check passes except the clock report (clk_core 0.83 ns of skew
and 3.63 ns of insertion at ss). Run b2 is revision B built from s5's final
layout.

Runs s7 and b3, and the ECO rounds
==================================

Runs e4 to e10 tried the ECO on run s5's routed block and on its ECO
database (record ECO: a second round, routes kept, and the clock branches
set after routing). A route that keeps every other wire needed a retry for
each of four tracker reset pins without an access point and then settled
with 99 to 937 violations in the tracker beside u_sack (e4, e5, e7, e9), and
the nets it added there came out long (e5: -7.17 ns). Runs e6 (e5 with rounds
of routing the named nets again), e9 and e10
were stopped: e6 once e5 had shown the plateau, e9 when its rounds of
routing the named nets again gave 99 violations each time, and e10, a third
round on e8's database, was killed for memory during its route beside both
sign-off runs.

Run s7 is run s5 to its first ECO round, then the second round of run e8
(clock branches set, a whole route again), finishing and sign-off. It is the
first layout whose routing, DRC, LVS, hold and clock tree all pass: setup is
-1.933 ns on 141 endpoints (run s5: -2.977 ns on 120), the electrical misses
are 30 slew and 3 capacitance pins (97 and 11), the antenna nets 57 (78),
and the project's clock report passes at every corner with clk_core at most
3.477 ns and 0.535 ns of skew (3.625 and 0.834). Its sign-off run gave
SIGNOFF FAIL with 22 checks passed (runs/s7/signoff.log); routing and lvs
failed only on their stale pending rows. Every own check passes
(runs/s7/own_checks.txt). Run b3 is revision B built from s7's final layout;
its spare-cell route came out clean.


Runs d0 to d8
=============

Runs d0 to d8 went from synthesis to global route on four threads, each with
one change to run s5's netlist or to the placement density (record Row
port: the scanner's station flop and the placement density; there is no run
d4). Run d0 repeats run s5's placement exactly. The one-hot read of the
landed rows (d1, d2, d5) was dropped for its overflow; the scanner's
station flop and the realigner's free-entry write went into commit 400f08d,
and the density of 0.32 into the flow. Run d8, that netlist at that
density, ended its global route with no overflow and -0.10 ns of setup at
ss_100C_1v60 (TNS -0.16 ns), against run d0's 71 units and -0.93 ns.

Run s8
======

Run s8 is run d8 (the netlist of commit 400f08d, placement density 0.32)
through detailed routing, both ECO rounds, finishing, the views, sign-off
with --record and the own checks, stage by stage with make in a cache
build folder, eight threads for the routes. Its files are those of commit
66f4274 but for the comment above the density in flow/rsm.cfg.tcl. It is
not a clean-clone run.

- Detailed route: no violation after 13 passes, 137 antenna nets. The
  ECO's extraction of the routed block read -0.398 ns of setup (TNS -1.74)
  and +0.007 ns of hold (run s5: -1.664 ns, TNS -42.4).
- First ECO round: 1,049 diodes, 1,433 cells changed, whole route clean;
  setup +0.197 ns, hold +0.019 ns on its extraction.
- Second ECO round: 492 diodes for 79 antenna nets, 30 of 99 clock branches
  moved, 646 cells changed, whole route clean; setup +0.046 ns, hold -0.041
  ns, no slew or capacitance pin, 57 antenna nets.
- Sign-off: SIGNOFF FAIL with 24 checks passed. Setup is met at every corner
  and in both modes (+0.043 ns at ss_100C_1v60), and electrical, routing,
  DRC and LVS pass; electrical failed only on its pending row, now removed.
  Open: hold (-0.066 ns at tt on 6 endpoints, lane inputs), 57 antenna nets
  and the drain goal. The own clock report fails at ss_100C_1v60 (3.578 ns,
  0.666 ns of skew); scan, both reset simulations and the layout check pass.

The hold misses and the late sinks are on one branch: lane 2's flops hang
below clk_level2_84, behind a clkbuf_2 that the second round's trim put in
on the first round's extraction, and the second round's whole route made
the branch later than the trim had predicted. Run e11, a third round on run
s8's ECO database (a copy), moved 3 more branches and left 45 antenna nets,
but read -0.199 ns of hold after its route, so a further whole route does
not settle the branches. Run k8, the first round with every other wire
kept, stopped at 11,076 routing violations.

The trim reports of the second and third rounds show the cause. Branches
clk_level2_83 and clk_level2_84 read 2.825 to 3.037 and 2.870 to 3.064 ns
before the second round's trim, which listed +0.200 ns for the clkbuf_2 it
put ahead of each, and 3.336 to 3.548 and 3.385 to 3.576 ns after that
round's route: +0.51 ns. Both level-2 buffers stand in the south-west
corner of the core (x 134 to 173 um, y 139 to 218 um), at the end of a
branch wire of about 2.2 mm from clk_south_west_0 at (1,591, 944) um, so
the clkbuf_2 takes that wire's slow edge. The other 28 moved branches came
within 0.074 ns of their listed shift, and the 69 branches left alone moved
by at most 0.03 ns between the two extractions, so the whole route itself
moves the tree little. The trim's listed delays do not hold at the end of a
long branch wire; the trim has to time each move, or not slow such a branch
with a small cell.

Run e11's third round took both clkbuf_2 out again, and its route left lane
1's input flops short of hold instead (g_lane[1].u_ingress/in_data[24],
-0.07 ns at ff_n40C_1v95 in a timing session on its database with the
flow's extraction; the round's own figure is -0.199 ns). The lanes' input
flops meet hold only while their branch is no later than about 0.3 ns after
the mean arrival that the input budgets refer to, and each round repairs
hold on the tree before its trim has been routed, so the trim's error
reaches hold at the lane inputs first. A repair of these inputs with more
margin, or a last round that only repairs hold, is the next step.

Run b4 is revision B built from run s8's final layout with the committed
scripts: 22 gates and 1 flop from 7 spare groups, 45 nets routed again with
no violation and every held net's wires unchanged, every XOR below mcon
empty. Its sign-off run gave SIGNOFF FAIL with 25 checks passed, open on
revision A's antenna nets, hold miss and drain goal; its own checks pass but
for revision A's clock report, and the layer XOR finds no difference in 28
layers (runs/b4/).

Runs t9, s9 and s10: the held ECO rounds
========================================

Runs t9, s9 and s10 start from run s8's second-round database (the whole
route of the netlist of commit 400f08d at a density of 0.32), copied to a
cache folder, and run the ECO rounds after it that route only the nets
they change, with every other net held as fixed metal in a scratch session
(flow/held_route.tcl, flow/held_wires.py), eight threads for the routes.
Run t9 is the trials, round by round, with the flow of the working tree of
each step; run s9 is rounds 3 to 5 as in commit 6cf376b, taken through
finishing, the views, sign-off with --record and the own checks; run s10
is rounds 3 to 6 with the flow of commit 14901a7, run in the same way. The
rest of their source trees is that of run s8 (commit 66f4274), so neither
is a clean-clone run.

Round 3 sets the clock branches again on round 2's extraction. It took out
the clkbuf_2 that round 2 had put ahead of ``clk_level2_83`` and
``clk_level2_84`` and put one in ahead of ``clk_level2_97``, and routed the
six clock nets that changed:

- The scratch session has no timing views, so its global router found no
  clock net and routed them on met1 to met4: 1,651 um of met1 on six clock
  nets, the 2.2 mm branch wire from ``clk_south_west_0`` among them. The
  clock nets now have a route of their own.
- With the global router on met3 and met4 only, the detailed router shorted
  its vias onto the sinks' pins with held metal at 22 places (12 shorts, 10
  spacing). From met2 up it routed them clean, with 21 um of met1 and 148
  um of met2.
- Measured on the extraction after the route, the two removals moved their
  branches by -0.470 and -0.483 ns (listed -0.200 ns) and the insertion by
  +0.162 ns (listed +0.200 ns): clk_core 2.865 to 3.374 ns at the slow
  corner, 0.509 ns of skew, against 2.909 to 3.576 ns before. Hold on the
  ECO's extraction went from -0.153 ns to +0.003 ns with no repair, since
  the late branch was the cause. The round gave the same figures in runs t9
  and s10.

Round 4 repairs timing on round 3's extraction and deals with the antenna
nets:

- With repair_antennas, 334 diodes went in beside the gates of 57 nets, and
  the held nets over the new cells (484 of them) had to be routed too. The
  scratch global route of those 839 nets overflowed by 41 units and the
  detailed router refused its guides (DRT-0352); with infinite capacity the
  detailed route stalled at 1,097 to 1,389 violations after 15 passes, most
  of them shorts with SRAM obstructions and straps. That was dropped.
- Without diodes, the signal nets that break a rule are routed again with
  layer changes (repair_antennas -jumper_only in the scratch session) and
  each clock gate that breaks one gets a diode beside it (two clock nets,
  three diodes). Repair: 14 resized cells, 46 hold buffers and one buffer,
  95 cells changed and 309 nets routed in 551 s. The first signal route
  left three shorts of one net with held metal that belonged to a gated
  clock net, so a route that leaves violations is followed by routes of
  the nets its report names and the held nets whose metal touches them;
  the clock net and the signal net were routed again, clean. 15 antenna
  nets were left of 58.
- A second global route in one scratch session, and a session on a
  database written by another, each ended in a segmentation fault, so each
  route reads a DEF written from the block.

Round 5 puts a diode beside each gate that still breaks a rule and a buf_8
ahead of each SRAM input that does: five nets to SRAM inputs (0.06 um2 of
gate) run 400 to 700 um on met4 from buffers north or south of the SRAM,
with 20 to 50 diodes on each already, at met4 side-area ratios of 11,000
to 19,000. As first written, a cell whose pin moved to another net sent
all of its nets to the route, so the five SRAM buffers routed the 326 nets
of three SRAMs again, which made five new SRAM-pin antenna nets (11 left).
Routing only the moved pin's old and new nets, the round routed 84 nets and
left one antenna net, g_lane[3].u_ingress/net4903, at met1 on
g_lane[3].u_ingress/_324_/D_N (566 against 400). Round 6, the same repair
again, gave it a second diode and routed 10 nets: no antenna net is left.

=====  =====  ========  ========  ==========  =======  =====  ==========
run    round  setup     hold      cells       nets     viol.  antenna
=====  =====  ========  ========  ==========  =======  =====  ==========
s10    3      +0.046    +0.003    4           6        0      58
s10    4      +0.066    +0.032    95          309      0      15
s10    5      +0.057    +0.080    39          84       0      1
s10    6      +0.056    +0.080    13          10       0      0
=====  =====  ========  ========  ==========  =======  =====  ==========

Setup and hold are the worst slack on the ECO's own extraction after each
round's route at ss_100C_1v60 and ff_n40C_1v95 (ns), cells the cells
changed and nets the nets routed.

Run s9, rounds 3 to 5 as first written (its fifth round took 23 diodes and
no SRAM buffer, and routed 94 nets), gave SIGNOFF FAIL with 24 checks
passed (runs/s9/signoff.log). Setup is met at every corner and in both
modes (+0.053 ns at ss_100C_1v60, u_release/u_fetch/probe_valid to
u_tracker/p3_landed[11]), and so is hold (+0.080 ns at ff_n40C_1v95,
+0.171 ns at tt_025C_1v80); slack and electrical failed only on pending
rows that nothing fails under any more (its tree held run s8's rows).
Antenna: 6 nets, five of them to SRAM pins. Open: the drain goal. The own
checks all pass, the clock report among them: insertion at most 3.436 ns
(SRAM pins 3.405 ns) and 0.567 ns of skew on clk_core, 0.453 ns on clk_cfg.

Run s10, rounds 3 to 6 with the flow of commit 14901a7, gave SIGNOFF OPEN
with 27 checks passed (runs/s10/signoff.log): every check passes but goals,
which is open on the drain goal alone. Setup +0.052 ns at ss_100C_1v60
(the same path as runs s8 and s9), hold +0.080 ns at ff_n40C_1v95 and
+0.169 ns at tt_025C_1v80, no antenna net, routing, DRC, LVS and the
electrical limits met, IR drop 0.89% (estimate). The own checks all pass:
clk_core 2.869 to 3.451 ns at the slow corner (SRAM pins up to 3.417 ns),
0.582 ns of skew; scan shift with 0 wrong bits in 8 chains; both reset
simulations; the layout check (spares 11.85%, 53.8 um). make handoff ran
for revision A on this layout.

Run b5 built revision B on run s9's final layout and run b6 on run s10's,
each with the committed scripts of its run and flow/held_wires.py shared
with the ECO rounds: 22 gates and 1 spare flop from the same 7 groups as
runs b2 to b4, 45 nets routed again with no violation and every held net's
wires unchanged, every XOR below mcon empty. Run b5 gave SIGNOFF FAIL with
25 checks passed (slack and electrical only on run s8's pending rows, which
its tree held; antenna open on run s9's 6 nets). Run b6 gave SIGNOFF OPEN
with 28 checks passed, open only on the drain goal (runs/b6/signoff.log):
setup +0.052 ns, hold +0.080 ns, no antenna net. Its own checks all pass,
the layer XOR with 28 layers and 0 differences among them, and make handoff
ran for it. The spare reports of runs s10 and b6 are the same as those of
runs s8 and b4.

Run r4: make signoff on a clean clone
=====================================

Run r4 is ``make signoff`` on a clean clone of commit 846a482 with an
empty build folder, the first clean-checkout run of this flow to its end.
Synthesis to the final GDS and the views took 2 hours 57 minutes (01:48 to
04:45). The netlist is byte for byte run s8's, and the global route and the
two whole ECO rounds end with run s8's figures (137, 79 and 57 antenna
nets, setup -0.398, +0.197 and +0.046 ns). Those two rounds route fewer nets
again than run s8's did (870 and 345 against 1,315 and 512), because a cell
that keeps its place now routes only a moved pin's old and new nets, so
rounds 3 to 6 start from a different layout than run s10's. The held rounds
are listed below, in the columns of the table above.

=====  =====  ========  ========  ==========  =======  =====  ==========
run    round  setup     hold      cells       nets     viol.  antenna
=====  =====  ========  ========  ==========  =======  =====  ==========
r4     3      +0.046    +0.003    4           3        0      58
r4     4      +0.066    +0.032    95          271      0      15
r4     5      +0.052    +0.080    40          88       0      2
r4     6      +0.049    +0.080    9           21       0      0
=====  =====  ========  ========  ==========  =======  =====  ==========

The sign-off of both revisions started at 04:45, with ``signoff run
--release`` on each configuration beside it. Four runs need more memory
than the machine has: the kernel stopped both release runs (and one LVS
extraction of theirs), and at 05:20 the end of the controlling shell
stopped make signoff during sign-off. ``make signoff`` was run again in the
same folder at 05:27. Every stage's content stamp matched, so it ran only
the sign-off steps (revision B's bench copy was made again, its netlist and
layout were kept). The release runs were not started again.

Revision A's sign-off run gave SIGNOFF FAIL with 28 checks passed
(runs/r4/signoff.log): rtl failed and goals is open on the drain goal.
Setup +0.045 ns at ss_100C_1v60 (the path of runs s8 to s10), hold +0.080 ns
at ff_n40C_1v95 and +0.169 ns at tt_025C_1v80, no antenna net, routing, DRC
(in 6,042 s), LVS, equiv and the electrical limits met, IR drop 0.89%
(estimate), and the record check passed against runs s10 and b6. The rtl
check, which had the machine's memory exhausted around it, reported 4
outputs, 863 registers and 38 SRAM inputs unmatched against the RTL, and
took 4,246 s. Run alone on the same files at 06:52 (``signoff run
signoff/rsm.toml --only rtl``, runs/r4/rtl_alone.log) it passed 7 of 7 in
398 s with run s10's notes, and equiv passed in the run itself, so the
netlist is taken to be right and the failure to lie with the memory. The
verdict of the run stays FAIL. The own checks all pass
(runs/r4/own_checks.txt): clk_core 2.865 to 3.453 ns at the slow corner
(SRAM pins up to 3.416 ns) and 0.588 ns of skew, clk_cfg 0.453 ns; scan
shift with 0 wrong bits in 8 chains; both reset simulations; the layout
check (45.97%, spares 11.85%, 53.8 um).

Revision B, built inside the same make signoff from run r4's revision-A
layout, uses 22 gates and 1 spare flop from the same 7 groups as runs b2 to
b6, routes 45 nets again in 225 s with no violation and no antenna net,
leaves the wires of the 58,435 held nets unchanged and every XOR below mcon
empty. Its sign-off run gave SIGNOFF OPEN with 30 checks passed, open only
on the drain goal (runs/r4/revb/signoff.log): setup +0.045 ns, hold
+0.079 ns, rtl and equiv against the revised RTL passed, frozen 9 of 9.
Its own checks all pass (runs/r4/revb/own_checks.txt), with revision A's
clock report figures, and the layer XOR finds 0 differences in 28 layers.

``signoff run --release`` was not run again after the two that the kernel
stopped, so neither configuration has a release verdict.
