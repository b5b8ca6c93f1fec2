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
=====  ===================  =========  ========  ========  ========  ========  =====  ==========  ================================

Runs p6 and g3 give the README's figures. The placement meets setup at the
slow corner (+0.06 ns, TNS 0) and the clk_cfg paths keep 3.13 ns. Its global
route, ten repair passes, leaves 21,360 units of overflow (met1 8,160, met2
5,699, met3 5,106, met4 2,395), almost all in the tracker cluster below ``u_sack``,
and the detours round it give -3.70 ns with global-route parasitics. Runs g1
and g2 were run on the netlist of an earlier commit. In the table, WNS and TNS
of a placement run are placed figures and those of a global-route run are
taken with global-route parasitics.

The run records in this folder are Synthesis: cell count and the size
parameter; Placement: tracker logic depth; and Global route: congestion at
the corridor.
