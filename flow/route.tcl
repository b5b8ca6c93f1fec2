# ============================================================================
# route.tcl  Global route, antennas and decap before routing
# ============================================================================

source flow/rsm.cfg.tcl
set input_db $build_dir/3_cts.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/clocks.tcl
source flow/layout_edits.tcl

set block   [ord::get_db_block]
set reports $build_dir/reports

set_placement_padding -masters $tie_master -left $place_pad_tie -right $place_pad_tie

# ---------------------------------------------------------------- global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access

# Each route starts afresh. The incremental router took over 20 minutes on a
# single thread for the nets that the slew repair had changed, against about
# four for a whole route on four threads.
proc route_globally {report iterations} {
  upvar #0 route_critical_pct critical
  global_route -congestion_iterations $iterations -allow_congestion -verbose \
    -critical_nets_percentage $critical -congestion_report_file $report
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}
route_globally $reports/4_groute_congestion.rpt $route_iterations

# ---------------------------------------------------------------- repair
# Setup reads worse with route parasitics than at the tree stage, since the
# long nets between the lanes, the tracker and the SRAM wrappers take
# detours and thin layers. Slew, then setup and hold are repaired on the
# routes, and the block is routed again after each.
if {$route_repair} {
  repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
  detailed_placement
  route_globally $reports/4_groute_congestion_design.rpt $route_iterations
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -setup -setup_margin $route_setup_margin
  detailed_placement
  route_globally $reports/4_groute_congestion_repair.rpt $route_iterations
}

# ---------------------------------------------------------------- antennas
# Diodes go in after detailed routing (flow/droute.tcl). Here the repair's
# reroute of some 4,000 nets, the diodes' neighbours among them, ran on one
# thread for 35 minutes and then stopped on congestion (GRT-0232). The report
# gives the count on the global routes.
check_antennas -report_file $reports/4_groute_antennas.rpt

# ---------------------------------------------------------------- decap
# Decap cells go into the free sites now, with a slot beside each logic
# cell held free for antenna diodes (flow/layout_edits.tcl).
insert_decap
check_placement -verbose
suppress_message ODB 383
global_connect
unsuppress_message ODB 383

write_db $build_dir/4_groute.odb

# ---------------------------------------------------------------- reports
estimate_parasitics -global_routing
# The congestion report lists each overflowing edge with its overflow. The
# router's own total per layer is in its log (GRT-0096).
set overflow [open $reports/4_groute_overflow.rpt w]
foreach file [glob -nocomplain $reports/4_groute_congestion*.rpt] {
  set edges 0
  set units 0
  if {[file exists $file]} {
    set source [open $file]
    while {[gets $source line] >= 0} {
      if {[regexp {overflow:([0-9]+)} $line -> value]} {
        incr edges
        incr units $value
      }
    }
    close $source
  }
  puts $overflow [format "%-36s %6d edges %8d units of overflow" [file tail $file] $edges $units]
}
close $overflow

set clock_report [open $reports/4_groute_clock.rpt w]
report_clock_tree $clock_report
report_clock_slew $clock_slew_limit $clock_report
close $clock_report
report_clock_tree
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $reports/4_groute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/4_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_groute_drv.rpt
