# ============================================================================
# route.tcl  Global route, antennas and decap before routing
# ============================================================================

source flow/rsm.cfg.tcl
set input_db $build_dir/3_cts.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/clocks.tcl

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
proc route_globally {report} {
  upvar #0 route_iterations iterations route_critical_pct critical
  global_route -congestion_iterations $iterations -allow_congestion -verbose \
    -critical_nets_percentage $critical -congestion_report_file $report
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}
route_globally $reports/4_groute_congestion.rpt

# ---------------------------------------------------------------- repair
# Setup reads worse with route parasitics than at the tree stage, since the
# long nets between the lanes, the tracker and the SRAM wrappers take
# detours and thin layers. Slew, then setup and hold are repaired on the
# routes, and the block is routed again after each.
if {$route_repair} {
  repair_design
  detailed_placement
  route_globally $reports/4_groute_congestion_design.rpt
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -setup -setup_margin 0
  detailed_placement
  route_globally $reports/4_groute_congestion_repair.rpt
}

# ---------------------------------------------------------------- antennas
# Diodes go in after detailed routing (flow/droute.tcl). Here the repair's
# reroute of some 4,000 nets, the diodes' neighbours among them, ran on one
# thread for 35 minutes and then stopped on congestion (GRT-0232). The report
# gives the count on the global routes.
check_antennas -report_file $reports/4_groute_antennas.rpt

# ---------------------------------------------------------------- decap
# Decap cells go into the free sites now, since cells added after detailed
# routing can break spacing to the wires. The filler fills a gap greedily
# and fails on a remainder narrower than its narrowest cell, so thin filler
# cells close each gap and are taken out again: the final stage puts filler
# cells back there.
filler_placement -prefix DECAP_ [concat $decap_cells $thin_fillers]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $thin_fillers} {
    odb::dbInst_destroy $inst
  }
}

# The filler ignores the padding that keeps cells off the tie cells (npc.2),
# so the decaps it put against a tie cell go too.
set decap_edges {}
foreach inst [$block getInsts] {
  if {![string match DECAP_* [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend decap_edges "[$box yMin],[$box xMin]" $inst
  dict lappend decap_edges "[$box yMin],[$box xMax]" $inst
}
set removed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_master} continue
  set box [$inst getBBox]
  foreach key [list "[$box yMin],[$box xMin]" "[$box yMin],[$box xMax]"] {
    if {[dict exists $decap_edges $key]} {
      foreach decap [dict get $decap_edges $key] {
        if {$decap ni $removed} { lappend removed $decap }
      }
    }
  }
}
foreach decap $removed {
  odb::dbInst_destroy $decap
}
puts "route: [llength $removed] decap cells beside tie cells taken out"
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
