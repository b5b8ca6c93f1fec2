================================================================================
ECO: a second round, routes kept, and the clock branches set after routing
================================================================================

Run s5's ECO repaired setup to +0.079 ns on the extraction of the first
route and then routed the whole block again from its guides. That route took
the net of ``u_tracker/load_slew5036``, a clkbuf_1 of the slew repair,
another way, and sign-off read -2.977 ns (run record ECO: setup lost in the
ECO's route). Its clock tree reached clk_core at 2.79 to 3.63 ns at
ss_100C_1v60 with 0.83 ns of skew, because the delay cells above the level-2
buffers had been chosen on the placement estimate (run record Clock tree:
skew after routing). The runs below start from run s5's routed block
(5_route.odb) or from its ECO database (5_eco.odb), with the flow of the
working tree named in each row, on eight threads.

Routes kept
===========

A route that keeps every wire but those of the nets the repair changed was
the first idea, since the repair would then have judged every other net on
its final wires. The router stopped in its fifth pass, each time on another
tracker reset pin without an access point::

   [ERROR DRT-1231] Pin u_tracker/landed_bits\[211\]$_DFF_PN0_/RESET_B does not have access point

The ECO now catches the error, takes out the wires of that pin's net (of
every net of the cell when the pin comes up again) and starts the route
again, keeping each attempt's log in the reports. Four pins came up, always
``RESET_B`` of a tracker ``landed_bits`` flop (211, 913, 627 and 607), which
matches the router's own count of four standard-cell pins without an access
point in every route of this placement (``#stdCellPinNoAp = 4``), the first
route included; none of them lacks a preferred access point in the database,
so they cannot be found ahead of the route. Each retry costs about ten
minutes.

With the retries the route ran to its bound, but it settled with violations
that the first route of the block had not left:

====  ===========================================  =========================  ==============================
Run   ECO                                          Nets routed again          Violations after 16 passes
====  ===========================================  =========================  ==============================
e4    one round, routes kept                       1,669                      937 (10,940 after the first)
e5    as e4, clock branches set first              1,813                      376, unchanged by an antenna
                                                                              round
e7    second round on s5's ECO, routes kept,       957 (527 diodes, 13        321; 326 after the named nets
      diodes, clock branches                       branches)                  were routed again
e9    as e7 without diodes                         771                        99; 99 after each of two rounds
                                                                              of the 62 named nets
====  ===========================================  =========================  ==============================

The violations are shorts and spacing on met1 and met2 among tracker nets
next to ``u_sack``, where the global route overflows (run record Global
route: overflow at the SRAM faces), and in the corridor's east. Taking out
every net that the router's report names and routing them again (e7, 175
nets; e9, 62) moved them without reducing them; each such net kept
its old global route. The nets that the route had to add
there also came out long: run e5 read -7.171 ns of setup after its route on
a tracker path through a nor2_1 at 4.4 ns of delay, with 74 slew pins. A
route with every other wire kept is therefore no fix for this placement.

A second round
==============

The ECO therefore stays a whole route from the guides, and gains a second
round on the extraction of the first round's route (``RSM_ECO_ROUND``, run by
``make eco``). Its first round is run s5's ECO. The only change there, no
buf_1 or clkbuf_1 in the repair, left the counts of run s5's ECO as they
were (run e4 made the same 1,235 diodes and changed the same 1,696 cells),
so run s5's ECO database stands in for the first round; the two databases
were not compared. The second
round inserts antenna diodes on the routed wires, sets the clock branches,
repairs slew, capacitance, setup and hold, and routes the whole block again.

Run s7 is run s5 to its first ECO round (5_eco.odb), followed by the second
round (run e8) and finishing, with the flow of commit a864fd8 (its
eco.tcl differs from e8's only in comments and in how the rounds' settings
are written)::

   eco: before  setup -2.975 ns (total -104.390), hold 0.060 ns (total 0.000)
   eco: 78 antenna nets on the routed wires, 527 diodes
   clock trim: before 100 branches, sinks 2.790 to 3.623 ns, skew 0.833 ns
   clock trim: 13 branches moved, 6 delay cells added
   eco: 822 cells new, resized or moved, 6 removed, 957 nets to route again
   route: pass 5_eco_2 left 0 violations after at most 15 iterations
   eco: after   setup -1.929 ns (total -71.243), hold 0.061 ns (total 0.000)

======================================  =======================  =======================
Figure (ECO's own extraction)           Run s5 (one round)       Run s7 (two rounds)
======================================  =======================  =======================
Routing violations                      1 short                  0
Setup at ss_100C_1v60                   -2.975 ns, TNS -104.4    -1.929 ns, TNS -71.2
Hold at ff_n40C_1v95                    +0.060 ns                +0.061 ns
Slew and capacitance pins               97 and 11 (sign-off)     30 and 3
Antenna nets                            78 (sign-off)            57
clk_core at ss (flow's report)          2.66 to 3.45 ns, 0.79    2.80 to 3.31 ns, 0.51
clk_core at ss, late derate             up to 3.62 ns            up to 3.47 ns
======================================  =======================  =======================

The whole route again takes some nets of the tracker's verdict group another
way, so the repair of the second round is not all kept. Its worst path at
the slow corner runs from ``u_release/u_sched/scan[2]`` through 20 cells of
the verdict group to ``u_tracker/p3_landed[21]``, with 2.1 ns in one
clkbuf_4 on a long tracker net, 14.4 ns against 12.5 ns. That group sits in
the gcells that overflow at global route, which the second round cannot
change.

Clock branches
==============

The trim (flow/clock_trim.tcl, specification section 8.2) moved 13 of the
100 level-2 branches of clk_core: a clkbuf_2 more in front of the four
north-west branches and two south-east ones, six clkbuf_2 taken out and one
clkdlybuf4s25_2 made a clkdlybuf4s18_2 on the late corridor-east branches.
Tried on run s5's final layout with sign-off's parasitics, the moves
predicted 2.95 to 3.47 ns. After the second round's whole route the flow's
report reads clk_core 2.80 to 3.31 ns at ss_100C_1v60 (0.51 ns of skew, 3.47
ns late-derated), 1.55 to 1.87 ns at tt_025C_1v80 and 1.02 to 1.24 ns at
ff_n40C_1v95. The project's clock report on sign-off's parasitics passes
at every corner and in both modes::

   clock_report: PASS  6_final.odb  3 corners x 2 modes, spef parasitics  insertion at most 3.477 ns
   (SRAM 3.369, limit 3.5)  skew clk_cfg 0.497, clk_core 0.535 ns (limit 0.6)  slew at most 0.705 ns

====================  ==========================  ==========================
clk_core, late        Run s5                      Run s7
====================  ==========================  ==========================
ss_100C_1v60          2.791 to 3.625 ns, 0.834    2.943 to 3.477 ns, 0.535
tt_025C_1v80          1.544 to 2.054 ns, 0.510    1.623 to 1.972 ns, 0.349
ff_n40C_1v95          1.017 to 1.351 ns, 0.334    1.070 to 1.300 ns, 0.230
====================  ==========================  ==========================

Sign-off's own clock_skew_ns figure for run s7 is 0.651 ns. It is the spread
of clk_cfg's sinks, from the lockup latch scan_lockup_3 (GATE_N at
2.50 ns, where the project's report, which takes each sink's late rising
arrival, reads 2.83 ns) to 3.15 ns. clk_core's spread there is 0.509 ns. The branch wires were routed again after the trim, so the spread
that caused the skew (run record Clock tree: skew after routing) still acts
on them, but between two routes of the same guides it was small. A trim
tried earlier with the routes kept (run e5) gave 2.92 to 3.56 ns.

Not done
========

The nets that the router names were not given new global routes, which
might free the kept-wire route. A third round on run s7's ECO database (run
e10) found no branch to move and 287 diodes to add, and was killed for
memory during its route, beside both sign-off runs; it was not repeated.
The setup miss is left to the tracker's verdict group and the congestion
around it, which need a change of RTL or placement, not of the ECO.
