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

# ---------------------------------------------------------------- detailed route
# Signals stay on met1 to met4, as set for every stage by the setup. The
# iteration count is bounded, so a layout that does not converge stops
# here with its violations reported instead of running for hours.
proc route_and_count {pass iterations} {
  upvar #0 reports reports
  set drc $reports/5_route_drc_$pass.rpt
  detailed_route -output_drc $drc -output_maze $reports/5_route_maze_$pass.log \
    -droute_end_iter $iterations -verbose 1
  set count 0
  if {[file exists $drc]} {
    set source [open $drc]
    while {[gets $source line] >= 0} {
      if {[string match "violation type*" $line]} { incr count }
    }
    close $source
  }
  puts "droute: pass $pass left $count violations after at most $iterations iterations"
  return $count
}

set violations [route_and_count 1 $route_end_iteration]

# ---------------------------------------------------------------- antennas
# Diodes go in on the routed wires, since the repair at global route did not
# finish (flow/route.tcl). Rerouted nets can break the rule again, so a
# repair is followed by another detailed route, a bounded number of times.
# Those routes end sooner, since only the diodes' nets changed and the
# violations left by the first pass would otherwise take all its iterations
# again.
set antenna_route_iterations 8
set antenna_rounds 0
while {[check_antennas -report_file $reports/5_route_antennas.rpt] > 0 && $antenna_rounds < $antenna_reroutes} {
  incr antenna_rounds
  # A repair that stops, as the one at global route did on congestion and
  # one here did when legalising its diodes among the decap cells
  # (DPL-0036), ends the rounds. The diodes it had made are taken out again,
  # so that the routed block stays legal, and the antenna nets left are
  # counted below.
  set before [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
  if {[catch {repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin} message]} {
    set known [dict create]
    foreach name $before { dict set known $name 1 }
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![dict exists $known [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    puts "droute: WARNING antenna repair round $antenna_rounds stopped ($message), $removed cells it made taken out"
    set antenna_failed $message
    break
  }
  set violations [route_and_count [expr {$antenna_rounds + 1}] $antenna_route_iterations]
}
set antenna_nets [check_antennas -report_file $reports/5_route_antennas.rpt]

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
