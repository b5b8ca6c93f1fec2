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

# The SRAM pins lose their access points again before the global route. On
# u_sack's top face the points lay in the last 0.26 um of each pin, inside
# the macro's top gcell row, whose vertical edges the router blocks, so each
# write-port net there overflowed by one. The router then takes the gcell on
# the face, and the detailed router finds its own access points.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      $mpin clearPinAccess [$inst getPinAccessIdx]
    }
  }
}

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
# Diodes go in on the global routes after the last repair, with the ratio
# margin of the ECO, so that the detailed route starts with most long
# low-metal runs already protected; the ECO repairs again on the routed
# wires (run s1: 922 nets on the routed wires with no repair here, 238 left
# after the ECO's route). A repair that stops, as one did on congestion
# (GRT-0232) when the route still overflowed by several hundred units, takes
# its diodes out again, and the count after it is reported either way.
set antenna_gr_before [check_antennas -report_file $reports/4_groute_antennas_before.rpt]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
if {[catch {repair_antennas $antenna_diode -iterations $antenna_gr_iterations -ratio_margin $antenna_margin \
    -allow_congestion} message]} {
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { odb::dbInst_destroy $inst }
  }
  puts "groute: WARNING the antenna repair stopped ($message), its diodes taken out"
}
set diodes 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { incr diodes }
}
set antenna_gr_after [check_antennas -report_file $reports/4_groute_antennas.rpt]
puts "groute: $antenna_gr_before antenna nets on the global routes, $diodes diodes, $antenna_gr_after left"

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
