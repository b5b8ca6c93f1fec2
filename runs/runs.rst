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
