# ============================================================================
# droute.tcl  Detailed routing of the signal layers
# ============================================================================

source flow/rsm.cfg.tcl
set input_db $build_dir/4_groute.odb
set ::clock_tree_built 1
source flow/setup.tcl
set_thread_count $route_thread_count

set reports $build_dir/reports

if {![grt::have_routes]} {
  error "4_groute.odb holds no global route guides"
}

source flow/layout_edits.tcl

# ---------------------------------------------------------------- detailed route
set violations [route_and_count 5_route $route_end_iteration]

# ---------------------------------------------------------------- antennas
# Those routes end sooner than the first, since only the diodes' nets
# changed and the violations left by the first pass would otherwise take
# all its iterations again.
set antennas [repair_antenna_rounds $antenna_reroutes $antenna_route_iterations 5_route]
if {[dict get $antennas violations] >= 0} {
  set violations [dict get $antennas violations]
}
set antenna_nets [dict get $antennas antenna_nets]
if {[dict exists $antennas stopped]} { set antenna_failed [dict get $antennas stopped] }

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}

# A layout with violations still goes on to the finishing stage, so that
# every sign-off check runs on it and reports the misses itself; the counts
# are written here for the run record. Unrouted nets stop the flow, since a
# netlist with open nets has no meaning for the later checks.
set summary [open $reports/5_route_summary.rpt w]
puts $summary "violations $violations"
puts $summary "antenna_nets $antenna_nets"
if {[info exists antenna_failed]} { puts $summary "antenna_repair_stopped $antenna_failed" }
puts $summary "unrouted_nets $unrouted"
close $summary
if {$unrouted > 0} {
  write_db $build_dir/5_route_failed.odb
  error "detailed routing left $unrouted unrouted nets (see $reports)"
}
if {$violations > 0 || $antenna_nets > 0} {
  puts "droute: WARNING $violations routing violations and $antenna_nets antenna nets remain (see $reports)"
}
write_db $build_dir/5_route.odb
report_design_area
