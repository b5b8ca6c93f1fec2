# ============================================================================
# rsm.cfg.tcl  Physical flow settings for rsm, by stage
# ============================================================================

# ---------------------------------------------------------------- design and kit
set design_name       rsm
set thread_count      4
set platform_dir      $::env(FLOW_HOME)/platforms/sky130hd
set cell_dir          $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef          $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef          $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set site_name         unithd
set tap_master        sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master        sky130_fd_sc_hd__conb_1
set clock_port        clk_core
set sram_masters      {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set sram_corner       TT_1p8V_25C

# Probe cells carry a met5 pad and the lpflow cells a separate supply.
set dont_use_cells    {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# The SRAMs have a typical view only, so the same view serves both corners.
set corners {
  slow  ss_100C_1v60
  fast  ff_n40C_1v95
}

# ---------------------------------------------------------------- parasitic estimates
# Placement and global-route estimates by corner, at minimum width. The
# platform's values put met1 and met2 at 0.89 ohm/um, below even the kit's
# minimum extraction rule, so the estimate of run r3's global route read
# -2.10 ns where its extraction read -2.96 ns. Resistance (kohm/um) is the
# kit's extraction rule for the corner (max, nom, min). Capacitance (pF/um)
# is the per-layer fit of r3's extracted nets to their routed length at the
# slow and fast corners, and their mean at the typical one. With these
# values the estimate of r3's global route reads -2.94 ns, 1,731 slew and
# 196 capacitance violations against -2.96, 2,059 and 248 extracted (run
# record Parasitic estimates against extraction).
#                 capacitance  resistance
set layer_rc {
  slow {
    met1          1.886e-4     1.66468e-3
    met2          1.609e-4     1.66468e-3
    met3          2.225e-4     2.32242e-4
    met4          1.805e-4     2.32242e-4
  }
  typical {
    met1          1.735e-4     1.23763e-3
    met2          1.457e-4     1.23763e-3
    met3          2.021e-4     1.70909e-4
    met4          1.677e-4     1.70909e-4
  }
  fast {
    met1          1.583e-4     9.3671e-4
    met2          1.304e-4     9.3671e-4
    met3          1.816e-4     1.26988e-4
    met4          1.548e-4     1.26988e-4
  }
}

# ---------------------------------------------------------------- inputs and build folder
set netlist_file      build/synth/rsm.v
set sdc_files         {constraints/rsm.sdc}
set views_dir         build/views
set build_dir         build/pnr

# Bring-up runs point these at a scratch folder.
if {[info exists ::env(RSM_NETLIST)]} { set netlist_file $::env(RSM_NETLIST) }
if {[info exists ::env(RSM_SDC)]}     { set sdc_files    $::env(RSM_SDC) }
if {[info exists ::env(RSM_VIEWS)]}   { set views_dir    $::env(RSM_VIEWS) }
if {[info exists ::env(RSM_BUILD)]}   { set build_dir    $::env(RSM_BUILD) }

# ---------------------------------------------------------------- routing layers
set min_routing_layer met1
set max_routing_layer met4
set min_clock_layer   met3
set pin_hor_layer     met3
set pin_ver_layer     met2

# ---------------------------------------------------------------- floorplan
set aspect_ratio      1.6
set target_util_pct   46.0
set util_tolerance    1.0
set die_margin_x      10.12
set die_margin_y      10.88
set macro_edge_min    40.0
set channel_width     60.0
set corridor_min      250.0

# Die and SRAM places of RTL freeze, from the derivation in the specification
# (Floorplan), rounded to whole sites and rows. They stay fixed, so that a
# resynthesis or an ECO moves no macro or pin; the floorplan check reports
# the utilisation of each netlist against the target.
set die_width         3057.16
set die_height        1909.44

# Lower-left corners of the SRAMs (um). The north row is mirrored so that
# every read port faces the corridor. West and east SRAMs stand 60 um from
# their core edge and 60 um apart, and the rows leave a corridor of 609.9 um.
# At 360 um the corridor's horizontal tracks ran out beside the central gap,
# at 500 um the tracker left 909 units of global-route overflow south-west of
# u_sack (run r2), and at 600 um 157 (run q2).
set sram_places {
  u_stg0    70.38  1260.76  MX
  u_stg1   813.74  1260.76  MX
  u_stg2    70.38   232.66  R0
  u_stg3   813.74   232.66  R0
  u_sack  1763.64  1259.10  MX
  u_desc0 2303.68  1260.76  MX
  u_ctx   1763.64   251.70  R0
  u_desc1 2303.68   232.66  R0
}

set macro_halo        10.0
set channel_overhang  20.0
# Width of the strip kept clear along each SRAM face that borders the
# central gap: about 70 usable vertical tracks on met2 and met4 after the
# global-route reductions, for the 46 routes to u_sack's west and north faces.
set gap_face_strip    30.0

# SRAM top edges sit 0.6 um above a multiple of 6.9 um, the global router's
# gcell height. At 0.8 um the macro's met2 and met4 obstruction reached
# 0.18 um into the gcell row on the face, the router blocked every vertical
# track of that row but the pin tracks, and the top faces overflowed; 0.2 um
# lower, a screening route on r3's tree left none there (run record Global
# route: overflow at the SRAM faces). Offsets of 2.5 and 3.6 um overflowed.
set sram_y_pitch      6.9
set sram_top_offset   0.6

# ---------------------------------------------------------------- ports
set port_sides {
  west   {rx0_* rx1_* rx2_* rx3_*}
  east   {pb_* msdu_*}
  north  {cfg_* sack_* irq clk_core rst_core_n rst_cfg_n clk_cfg_phase}
  south  {scan_* test_mode}
}
set pin_corner_keepout 40.0
set pin_spacing_tracks 2

# ---------------------------------------------------------------- power grid
set power_net         VPWR
set ground_net        VGND
set tap_distance      14
set row_min_width     14
set rail_width        0.48

# The grid is fed only at the ends of the met5 straps on the west and east
# edges, so each strap is a line loaded evenly and fed from both ends. With
# n straps of width w per net across a die of width L, the drop at the middle
# is I*L*Rs/(8*n*w). For 8 SRAMs at 6 mW and 60 mW of logic, I = 60 mA at
# 1.8 V, L = 3050 um and Rs(met5) = 0.0285 ohm/sq, the limit of 2.5% leaves
# 1.5% (27 mV) for met5 and asks for n*w >= 24 um. Twelve 3.0 um straps a net
# give 36 um and about 1.0%. Met4 and the rails add under 0.1% at these
# pitches, so the met4 pitch is set by the 40 um rows in the macro channels,
# each of which must be crossed by a strap of both nets.
set m5_width          3.0
set m5_pitch          150.0
set m5_offset         75.0
set m4_width          1.6
set m4_pitch          36.8
set m4_offset         18.4
set feed_length       8.0

# ---------------------------------------------------------------- placement
# At 0.60 the tracker and scheduler packed the corridor beside the central
# gap to the target and overflowed it. With the row port and the slew limit
# of the constraints at 1.5 ns, 0.40 left half the global-route overflow of
# 0.50 (342 against 693 units) for 0.3 ns of placed slack. At 0.40 the
# tracker's landed bits still packed the corridor below u_sack and their
# nets detoured round it; at 0.32 the same netlist left 17 units of
# overflow after the last global route against 103, and -0.11 ns of setup
# at ss_100C_1v60 against -1.53 ns (runs d6 and d3, run record Row port:
# the scanner's station flop and the placement density).
set place_density     0.32

# Electrical repair at placement, after the tree, at global route and in the
# ECO keeps a margin (percent) under the slew and capacitance limits, and
# splits every net longer than the wire length (um), so that no long net
# is left to a weak driver. The specification (Timing budget, long nets)
# derives the length for met2 and met3 at the slow corner.
set max_wire_length   1000
set slew_margin       20
set cap_margin        20
set sram_register_gap  12.0
set sram_register_rows 4
set place_pad_tie     1
set fanout_trigger    200
set fanout_limit      32
set fanout_buffer     sky130_fd_sc_hd__buf_8
set port_buffer       sky130_fd_sc_hd__buf_4
set spare_grid        75.0
set spare_reach       60.0
set spare_target      54.0
set spare_sample      5.0
set spare_prefix      spare_
set spare_group {
  sky130_fd_sc_hd__nand2_2   2
  sky130_fd_sc_hd__nor2_2    2
  sky130_fd_sc_hd__inv_2     2
  sky130_fd_sc_hd__mux2_2    1
  sky130_fd_sc_hd__sdfrtp_1  1
  sky130_fd_sc_hd__conb_1    1
}
set spare_min_pct     2.0

# ---------------------------------------------------------------- global route
# Reductions are set in the global route step only, since the placer reads
# them as cell inflation. Met3 and met4 take none. With 0.10 on both, run r3
# overflowed met3 in the strap columns south-west of u_sack, where the via
# stacks of each met4 strap already hold about a fifth of the met3 tracks,
# and met4 at the SRAM top faces, where the router counts only the pin
# tracks of the gcell row on the face and 0.10 rounds a lone track to none.
set route_adjustments {
  met1  0.45
  met2  0.35
  met3  0.00
  met4  0.00
}
# More passes leave less overflow but detour nets that the repair had just
# closed: the last route of run q1 with 30 passes left 321 units against 885
# after 10, but its setup fell from -0.12 to -12.0 ns (TNS -12,573 ns, the
# tracker's pipeline through nets of 9 ns slew), as 60 passes had done in run
# g5. Every route runs the same ten passes.
set route_iterations  10
# The worst tenth of the nets by slack keep their shortest routes while the
# router resolves overflow.
set route_critical_pct 10
set route_repair      1

# Setup is repaired at global route with a margin for the spread between
# the route estimate and the extraction after detailed routing.
set route_setup_margin 0.30
if {[info exists ::env(RSM_GROUTE_ITERATIONS)]} { set route_iterations $::env(RSM_GROUTE_ITERATIONS) }

# ---------------------------------------------------------------- scan
set scan_chains       8
set scan_balance_pct  5.0
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_band         50.0
set lockup_master     sky130_fd_sc_hd__dlxtn_1
set cfg_gate_prefix   u_clocking/u_cfg_gate

# ---------------------------------------------------------------- clock tree
# The tree is built by script in levels, so every register is the same
# number of stages below the root: a leaf driver (a clock gate copy, or a
# leaf buffer for ungated registers and SRAM clock pins), two levels of
# cluster buffers, branch buffers and band buffers at the junction in the
# corridor (beside the root for the north band), and the root under the
# clk_core pin. The trunk keeps the default wire rule: a double
# width saves about 8 ps a millimetre on met3 behind a clkbuf_16, and the
# global router, where overflow remained, dropped the rule from one net at a
# time and repeated all its repair passes after each.
set trunk_buffer      sky130_fd_sc_hd__clkbuf_16
set trunk_root_depth  15.0
set leaf_buffer       sky130_fd_sc_hd__clkbuf_8

# Levels from the leaves up: at most this many loads a buffer, within this
# span (width plus height of the group's box, um), and the buffer.
set cluster_levels {
  16  250  sky130_fd_sc_hd__clkbuf_16
   6  450  sky130_fd_sc_hd__clkbuf_16
}

# Trunk: loads of a branch buffer and of a band buffer, and the step
# between band rows (um)
set branch_loads      4
set band_loads        8
set band_row_step     8.16

# A gate that drives its registers without a buffer tree saves two buffer
# levels. Gates are therefore sized up and cloned, each copy driving a
# cluster of at most eight registers within 80 um: ten reached 150 ps of
# clock pin slew at the typical corner before routing.
set gate_master       sky130_fd_sc_hd__sdlclkp_4
set gate_cluster      8
set gate_span         80.0

# Sign-off holds the clock pin slew to this at the typical corner.
set clock_slew_limit  0.150

# Branches that arrive earlier than the latest by more than the window get
# a delay cell ahead of a level-2 buffer, chosen from the list by the
# lateness. Delays are those measured at the slow corner.
set balance_window    0.25
set balance_rounds    3
set delay_cells {
  sky130_fd_sc_hd__clkbuf_2          0.20
  sky130_fd_sc_hd__clkdlybuf4s18_2   0.37
  sky130_fd_sc_hd__clkdlybuf4s25_2   0.54
  sky130_fd_sc_hd__clkdlybuf4s50_2   0.92
}

# Leaf buffers with at most three loads switch about 0.2 ns before a gate
# copy with eight, so those early by more than the window become a delay
# cell, listed with its delay over a clkbuf_8 at the slow corner.
set leaf_window       0.15
set leaf_delay_loads  3
set leaf_delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s18_2   0.13
  sky130_fd_sc_hd__clkdlybuf4s25_2   0.28
}

# Repair after the tree keeps a setup margin for the global route, where
# setup reads worse.
set setup_margin      0.15
set hold_margin       0.05

# ---------------------------------------------------------------- routing
# Detailed routing runs on more threads than the other stages. Its last
# iteration is bounded so that a layout that does not converge ends in time
# with its violations reported (iterations are counted from 0, so 15 means
# 16 passes). In run f5 the passes after the tenth removed only 50 to 100 of
# the violations at the one congested corner each, and the twelfth took 18
# minutes on one thread: a layout that has not converged by then needs a
# placement fix, not more passes.
set route_thread_count  8
set route_end_iteration 15
if {[info exists ::env(RSM_ROUTE_ITERATIONS)]} { set route_end_iteration $::env(RSM_ROUTE_ITERATIONS) }
set antenna_diode       sky130_fd_sc_hd__diode_2
# Ahead of an SRAM pin that breaks an antenna rule (flow/eco.tcl)
set antenna_buffer      sky130_fd_sc_hd__buf_8
# A filler of the diode's width holds a slot free beside each logic cell
# while the decap goes in.
set diode_keepout       sky130_fd_sc_hd__fill_2
set antenna_margin      30
# Repair rounds on the global routes (flow/route.tcl).
set antenna_gr_iterations 3
# The router keeps the wires it finds (a route of run s5's routed block
# with no change ended its first pass in 3.3 minutes with no violation),
# but a route of the nets that had gained diodes, with every other wire
# kept, stopped in its fifth pass on a tracker reset pin beside a new diode
# (DRT-1231), as the first ECO of run s1 had. The diodes therefore go in
# with the ECO's timing repair and share its whole route, and the detailed
# route stage only counts the antenna nets (0 rounds).
set antenna_reroutes    0
set antenna_route_iterations 16

# ---------------------------------------------------------------- ECO
# Antenna diodes and timing repair on the extracted routed block, a stage
# of make signoff. Its route is a whole detailed route and takes the same
# bound. The margins cover the change between the ECO's extraction, made on
# the wires before its route, and sign-off's on the wires after it: in run
# s1, with 0 ns of setup and 0.02 ns of hold margin, the ECO's extraction
# after its route read -0.252 ns of setup and +0.024 ns of hold, and
# sign-off's -0.254 and -0.035 ns.
set eco_setup_margin     0.10
set eco_hold_margin      0.08
# Six rounds (flow/eco.tcl). The first two repair and route the whole
# block again; the second also sets the clock branches. That whole route
# moves every branch again, and in run s8 two branches whose trim cell
# stood at the end of a 2.2 mm wire came out 0.31 ns later than listed,
# which put 58 sinks over the insertion limit and left hold misses on the
# lane inputs below them (Runs of the rsm flow, section Run s8). The last
# four rounds route only the nets they change, with every other wire
# held: the third sets the branches again on the second round's
# extraction; the fourth repairs timing on the third's and routes the
# antenna nets again with layer changes; the fifth and sixth repair timing
# again and put a diode beside each gate that still breaks an antenna rule
# and a buffer ahead of each such SRAM pin (run t9's fifth round left six
# nets, five of them to SRAM pins and one whose route the diode changed).
set eco_rounds {
  1 {trim 0 repair 1 antennas repair  route whole}
  2 {trim 1 repair 1 antennas repair  route whole}
  3 {trim 1 repair 0 antennas none    route held}
  4 {trim 0 repair 1 antennas reroute route held}
  5 {trim 0 repair 1 antennas diodes  route held}
  6 {trim 0 repair split antennas diodes route held}
}
# The sixth round also rebuilds each or3 and or4 whose output has less setup
# slack than this (ns) from NOR and NAND (flow/or_split.tcl). The fourth and
# fifth rounds of run r10 ended at +0.05 and +0.03 ns on the repair's
# estimate and at -0.49 and -0.38 ns on extraction, on paths through such
# gates; the margin also takes gates on paths that only just meet.
set eco_split_margin 0.2
# With every other wire held, only the rerouted nets' parasitics change, so
# the held rounds repair with smaller margins; the hold margin still covers
# the typical corner, which the ECO does not load (run s8: -0.041 ns at the
# ECO's extraction, -0.066 ns at tt_025C_1v80 in sign-off).
set eco_held_setup_margin 0.03
set eco_held_hold_margin  0.08
# Clock nets of a held round are globally routed from met2 up, one layer
# below the tree's: from met3 up, the detailed router shorted the vias onto
# the sinks' pins with held metal at 22 places on the six nets of run t9's
# third round; from met2 up it routed them clean with 21 um on met1, 148 um
# on met2 and the rest on met3 and met4 (from met1 up: 1,658 um on met1).
set held_clock_layer      met2
# A held route that leaves violations is followed by up to two more, of the
# nets its report names and the held nets whose metal touches them (run
# t9's fourth round: three shorts of one net with a held wire on met1).
set held_route_rounds     3
set eco_route_iterations 15
if {[info exists ::env(RSM_ECO_ROUTE_ITERATIONS)]} { set eco_route_iterations $::env(RSM_ECO_ROUTE_ITERATIONS) }
set decap_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
}
set thin_fillers      {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# ---------------------------------------------------------------- finish
set filler_cells {
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
# Extraction takes the kit's rules for each corner, as sign-off does.
set rules_dir         $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules [dict create \
  slow    $rules_dir/rules.openrcx.sky130A.max.calibre \
  typical $rules_dir/rules.openrcx.sky130A.nom.calibre \
  fast    $rules_dir/rules.openrcx.sky130A.min.calibre]

# ---------------------------------------------------------------- hand-off views
set view_corners {
  slow     ss_100C_1v60
  typical  tt_025C_1v80
  fast     ff_n40C_1v95
}
set sram_gds_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds
