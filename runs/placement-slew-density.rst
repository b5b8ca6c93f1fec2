================================================================================
Placement: the slew limit, the density and the station-record SRAM
================================================================================

The flow of commit 609ad50 placed the block with setup met at the slow
corner, but its global route left 2,022 units of overflow at the south-west
corner of ``u_sack`` (run g7). Six placements from the same netlist were
judged at global route (flow/groute.tcl, ten repair passes, four threads).
Each changed one thing or two against the others, so that every change can
be read from a pair of runs.

Station-record SRAM turned round
================================

The tracker reads and writes ``u_sack``. Mirrored north of the corridor
(MX), the macro faces its read data to the corridor, but its write data,
mask, selects and seven of its eight read address bits then lie on the far
side, at the north edge and high on the east and west faces. Run p11 stood
the macro upright (R0), so that the write port faced the corridor, and run
p12 turned ``u_ctx`` as well. The overflow fell by a fifth, but the read
control (chip select and one address bit on the north edge, and the
wrapper's read flag beside the read registers) moved to the far side, and
the tracker's arbitration path then ran round the macro:

::

   3.955   16.664 ^ u_tracker/_17344_/Y (sky130_fd_sc_hd__nor4_4)
   1.125   17.789 ^ wire172/X (sky130_fd_sc_hd__buf_6)
   ...
           18.834 v u_sack/read_pending$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
          -6.486   slack (VIOLATED)

The gate stood below the macro at (1933, 1194) um, the buffer in the central
gap at (1749, 1338) um and the register north of the macro at
(2177, 1624) um. The SRAMs keep their orientation (read port towards the
corridor).

Slew limit
==========

With ``set_max_transition 0.75`` the placement's repair found 6,022 slew
violations, inserted 4,520 buffers and resized 5,595 cells, most of them in
the tracker's cluster. That limit was tighter than the cells' own Liberty
limit of 1.5 ns and served no requirement. At 1.5 ns the repair found 1,806
violations and inserted 1,279 buffers, the cell area fell by 47,000 um2 and
the overflow by half (p11 against p13, p12 against p15 in orientation).

Density
=======

With the slew limit at 1.5 ns, a placement density of 0.40 in place of 0.50
halved the overflow again (p15 against p16), at 0.3 ns of placed slack. A
density of 0.35 (p17) left about the same overflow as 0.40, so what remains
at the corner is not set by the density.

Figures
=======

Placed WNS and TNS are at ss_100C_1v60 with ideal clocks and placement
parasitics; GR WNS and TNS with global-route parasitics. Overflow is in
units of the router's final report, by layer.

=====  ==========  =====  =======  ======  =======  ========  ========  =========  ===  ===  ===  ===  =====
run    u_sack      slew   density  buffers  WNS      TNS       GR WNS    GR TNS     m1   m2   m3   m4   total
=====  ==========  =====  =======  ======  =======  ========  ========  =========  ===  ===  ===  ===  =====
g7     MX          0.75   0.50     --      +0.02    0         -3.09     -411.6     533  617  595  277  2,022
p11    R0          0.75   0.50     4,520   -0.07    -0.07     -3.52     -533.9     433  470  513  210  1,626
p12    R0, u_ctx   0.75   0.50     4,503   -0.07    -0.24     -1.95     -243.6     518  556  494  204  1,772
p13    R0          1.5    0.50     1,272   -0.24    -5.94     -4.33     -2,064.5   233  296  176  70   775
p14    R0          1.5    0.40     1,355   -0.13    -1.81     -6.49     -1,355.0   92   179  70   37   378
p15    MX          1.5    0.50     1,279   +0.04    0         -5.30     -6,735.5   161  289  174  69   693
p16    MX          1.5    0.40     1,367   -0.27    -11.42    -2.23     -1,489.3   87   169  54   32   342
p17    MX          1.5    0.35     1,544   -0.09    -0.66     -3.96     -1,142.8   85   164  63   19   331
=====  ==========  =====  =======  ======  =======  ========  ========  =========  ===  ===  ===  ===  =====

The flow of commit 1de830d takes the settings of p16. What is left of the
overflow lies at the same corner, and setup with global-route parasitics is
far worse than the placed figure in every run, so the global-route stage
now repairs slew, setup and hold on the routes before detailed routing.
