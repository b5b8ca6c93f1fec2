# ============================================================================
# rsm.sdc  Timing constraints of rsm, modes func and shift
# ============================================================================

# ---------------------------------------------------------------- mode
# Sign-off names the mode in SIGNOFF_MODE. The placement flow reads this file
# without it and gets the functional clocks with scan_en free, so that repair
# also covers the shift paths.
set mode ""
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {"" func shift}} {
  error "rsm.sdc: unknown mode '$mode'"
}

# ---------------------------------------------------------------- clk_core
if {$mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 13.333
}

create_clock -name clk_core -period $core_period [get_ports clk_core]

# ---------------------------------------------------------------- clk_cfg
# clk_cfg is the output of the gate in rsm_clocking. In func the gate passes
# every second clk_core pulse, the one that ends a cycle with clk_cfg_phase
# high. In shift scan_en holds the gate open and it passes every pulse.
set cfg_gate [get_pins u_clocking/u_cfg_gate/u_gate/GCLK]

if {$mode eq "shift"} {
  create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 1 $cfg_gate
} else {
  create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 5} $cfg_gate
}

# ---------------------------------------------------------------- clock margins
set_clock_uncertainty -setup 0.40 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have only a typical view, used at every corner, so their delays
# get twice the margin.
set srams [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams

# ---------------------------------------------------------------- test mode
if {$mode eq "shift"} {
  # Shift holds scan_en high, which also opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
  # Test mode bypasses the reset synchronisers, so the tester drives every reset pin.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # The reset synchronisers are in use outside test mode.
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
  # Scan shift is off in functional operation.
  set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk_core]
set cfg  [at_mean_arrival clk_cfg]

# Delays in ns against the mean clock arrival at the registers.
#                 func   shift
set budgets {
  lanes         { 5.3   10.0 }
  packet        { 6.7   10.0 }
  msdu          { 6.0   10.0 }
  sack          { 5.3   10.0 }
  cfg           { 9.3   10.0 }
  phase         { 5.3   10.0 }
  test          { 5.3   10.0 }
  reset         { 5.3   10.0 }
}
set column [expr {$mode eq "shift" ? 1 : 0}]
foreach {interface delays} $budgets {
  set budget($interface) [lindex $delays $column]
}

# lanes
set inputs  [get_ports {rx*_tdata* rx*_tvalid rx*_tlast rx*_tuser*}]
set outputs [get_ports {rx*_tready}]
set_input_delay  {*}$core -max $budget(lanes) $inputs
set_input_delay  {*}$core -min 0.0            $inputs
set_output_delay {*}$core -max $budget(lanes) $outputs
set_output_delay {*}$core -min 0.0            $outputs

# packet buffer, AXI4
set inputs  [get_ports {pb_awready pb_wready pb_bid* pb_bresp* pb_bvalid
                        pb_arready pb_rdata* pb_rresp* pb_rlast pb_rvalid}]
set outputs [get_ports {pb_awid* pb_awaddr* pb_awlen* pb_awsize* pb_awburst* pb_awvalid
                        pb_wdata* pb_wstrb* pb_wlast pb_wvalid pb_bready
                        pb_araddr* pb_arlen* pb_arsize* pb_arburst* pb_arvalid pb_rready}]
set_input_delay  {*}$core -max $budget(packet) $inputs
set_input_delay  {*}$core -min 0.0             $inputs
set_output_delay {*}$core -max $budget(packet) $outputs
set_output_delay {*}$core -min 0.0             $outputs

# MSDU stream
set inputs  [get_ports {msdu_tready}]
set outputs [get_ports {msdu_tdata* msdu_tkeep* msdu_tlast msdu_tuser* msdu_tvalid}]
set_input_delay  {*}$core -max $budget(msdu) $inputs
set_input_delay  {*}$core -min 0.0           $inputs
set_output_delay {*}$core -max $budget(msdu) $outputs
set_output_delay {*}$core -min 0.0           $outputs

# SACK records and interrupt
set inputs  [get_ports {sack_ready}]
set outputs [get_ports {sack_data* sack_valid irq}]
set_input_delay  {*}$core -max $budget(sack) $inputs
set_input_delay  {*}$core -min 0.0           $inputs
set_output_delay {*}$core -max $budget(sack) $outputs
set_output_delay {*}$core -min 0.0           $outputs

# configuration, AXI4-Lite on clk_cfg
set inputs  [get_ports {cfg_awaddr* cfg_awvalid cfg_wdata* cfg_wstrb* cfg_wvalid cfg_bready
                        cfg_araddr* cfg_arvalid cfg_rready}]
set outputs [get_ports {cfg_awready cfg_wready cfg_bresp* cfg_bvalid
                        cfg_arready cfg_rdata* cfg_rresp* cfg_rvalid}]
set_input_delay  {*}$cfg -max $budget(cfg) $inputs
set_input_delay  {*}$cfg -min 0.0          $inputs
set_output_delay {*}$cfg -max $budget(cfg) $outputs
set_output_delay {*}$cfg -min 0.0          $outputs
set cfg_outputs $outputs

# clk_cfg phase from the chip divider
set inputs [get_ports {clk_cfg_phase}]
set_input_delay  {*}$core -max $budget(phase) $inputs
set_input_delay  {*}$core -min 0.0            $inputs

# test
set inputs  [get_ports {scan_en test_mode scan_in*}]
set outputs [get_ports {scan_out*}]
set_input_delay  {*}$core -max $budget(test) $inputs
set_input_delay  {*}$core -min 0.0           $inputs
set_output_delay {*}$core -max $budget(test) $outputs
set_output_delay {*}$core -min 0.0           $outputs

# ---------------------------------------------------------------- resets
# rst_core_n and rst_cfg_n are asynchronous to both clocks, so they get no
# input delay. Their paths to the synchronisers, and through the test bypass
# to every reset pin, are bounded to what is left of a clk_core period after
# the outside's share, with no hold check.
set resets [get_ports {rst_core_n rst_cfg_n}]
set reset_bound [expr {$core_period - $budget(reset)}]
set_max_delay $reset_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The chip asserts each reset from a clk_core register (integration notes,
# resets), and an assertion reaches the other domain through clear arcs:
# rst_core_n through the clear of core_up (clk_cfg) to the channel's
# hand-over flops and the cfg_awready, cfg_wready and cfg_arready ports, and
# rst_cfg_n through the clear of write_request to write_go (clk_core). STA
# times through preset and clear arcs only with this variable set, so it is
# set here, and the bound above then holds those paths too.
set ::sta_preset_clear_arcs_enabled 1

# An assertion into its own domain is a false path: every flop there with a
# reset is cleared by the same assertion, and one without holds data that is
# not used before it is written again (interface manual, sections 10.2 and
# 10.3). For rst_core_n these are the paths through the clear of a clk_core
# register other than the reset synchronisers, which carry the assertion on
# to the other domain; what reaches clk_cfg through them is qualified there
# by core_up, which stays bounded. For rst_cfg_n they are the paths to the
# data pins of clk_cfg registers.
# all_registers takes the registers of clk_cfg, a clock generated from
# clk_core, into those of clk_core too, so they are left out by name.
set cfg_registers {}
foreach pin [all_registers -clock clk_cfg -output_pins] {
  dict set cfg_registers [get_full_name $pin] 1
}
set core_cleared {}
foreach pin [all_registers -clock clk_core -output_pins] {
  set name [get_full_name $pin]
  if {![string match u_clocking/* $name] && ![dict exists $cfg_registers $name]} {
    lappend core_cleared $pin
  }
}
set_false_path -setup -fall_from [get_ports rst_core_n] -through $core_cleared
set_false_path -setup -fall_from [get_ports rst_cfg_n] -to [all_registers -clock clk_cfg -data_pins]

# A synchroniser's output rises at a clock edge and falls only through its
# clear (assertion no_clocked_fall in rsm_reset_sync, checked in every bench
# run), so a clocked path with that output falling is false. Without this
# the clear arcs carry such paths on through every flop of the domain.
set reset_outputs [get_pins u_clocking/u_*_reset/stage_last*/Q]
set_false_path -setup -from [all_clocks] -fall_through $reset_outputs

# The AXI4-Lite outputs fall or clear with either reset. A bound on a path to
# an output port has the port's output budget taken off, so the bound here is
# the reset bound plus the clk_cfg budget, which holds the path inside the
# block to the reset bound.
set_max_delay [expr {$reset_bound + $budget(cfg)}] -ignore_clock_latency -from $resets -to $cfg_outputs

# ---------------------------------------------------------------- slew
# The SRAMs' Liberty limits address and mask slew to 0.04 ns, the edge of its
# tables, which no cell meets at the slow corner. These pins are held to the
# block's limit below instead. The flow's run-time views drop the 0.04 ns, so
# their own default of 0.5 ns binds there.
# The block's limit is the standard cells' own Liberty limit. A limit of
# 0.75 ns made placement buffer 5,800 nets, most of them in the tracker's
# cluster, and doubled the global-route overflow there.
set_max_transition 1.5 [current_design]
