# ============================================================================
# cts.tcl  Clock trunk, leaf trees, balancing and repair
# ============================================================================

source flow/rsm.cfg.tcl
set input_db $build_dir/2_place.odb
source flow/setup.tcl
source flow/netlist.tcl
source flow/clocks.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $build_dir/reports

# The tie cell beside some cells breaks npc.2, so it keeps a site clear on
# each side at every legalisation.
set_placement_padding -masters $tie_master -left $place_pad_tie -right $place_pad_tie

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- clock gates
# The gate that makes clk_cfg carries a generated clock and keeps its name.
set source_gates {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
    lappend source_gates [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }
}

set gate [$db findMaster $gate_master]
set gates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm GCLK] eq "NULL"} continue
  if {[$inst getMaster] ne $gate} {
    $inst swapMaster $gate
  }
  lappend gates $inst
}

# Splits a cluster list further until no cluster spans more than span
proc split_span {clusters span} {
  set result {}
  foreach cluster $clusters {
    set xs [lmap item $cluster { lindex $item 1 }]
    set ys [lmap item $cluster { lindex $item 2 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx + $dy <= $span || [llength $cluster] < 2} {
      lappend result $cluster
      continue
    }
    set cluster [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $cluster]
    set half [expr {[llength $cluster] / 2}]
    lappend result {*}[split_span [list [lrange $cluster 0 [expr {$half - 1}]] [lrange $cluster $half end]] $span]
  }
  return $result
}

set clones 0
set gate_span_dbu [expr {round($gate_span * $dbu)}]
foreach inst $gates {
  set net [[$inst findITerm GCLK] getNet]
  if {$inst in $source_gates || $net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads [list $iterm {*}[center_of [$iterm getInst]]]
  }
  set clusters [split_span [split_clusters $loads $gate_cluster] $gate_span_dbu]

  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set index 0
  foreach cluster $clusters {
    set xs [lmap item $cluster { lindex $item 1 }]
    set ys [lmap item $cluster { lindex $item 2 }]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {$index == 0} {
      set copy $inst
    } else {
      set copy [odb::dbInst_create $block $gate "[$inst getName]_copy$index"]
      foreach {pin input} $inputs {
        [$copy findITerm $pin] connect $input
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
      [$copy findITerm GCLK] connect $copy_net
      foreach item $cluster {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $copy_net
      }
      incr clones
    }
    $copy setLocation [expr {$x - [$gate getWidth] / 2}] $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "cts: [llength $gates] clock gates sized to $gate_master, $clones copies added"

# ---------------------------------------------------------------- trunk geometry
# The corridor lies between the mirrored north SRAMs and the upright south
# ones, and the junction sits in it right below the clock pin.
set corridor_lo 0
set corridor_hi [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set corridor_hi [expr {min($corridor_hi, [$box yMin])}]
  } else {
    set corridor_lo [expr {max($corridor_lo, [$box yMax])}]
  }
}
set clock_net  [[$block findBTerm $clock_port] getNet]
set pin_box    [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set root_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y     [expr {[[$block getCoreArea] yMax] - round($trunk_root_depth * $dbu)}]
set junction_y [expr {($corridor_lo + $corridor_hi) / 2}]
puts [format "cts: root at (%.1f, %.1f) um, junction at (%.1f, %.1f) um" \
        [um $root_x] [um $root_y] [um $root_x] [um $junction_y]]

# ---------------------------------------------------------------- tap regions
# The clock sinks are grouped by k-means on their positions, one region for
# about tap_sinks of them. Starting points are spread by x, so runs repeat.
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks [list $iterm {*}[center_of [$iterm getInst]]]
  }
}
set region_count [expr {max(2, int(ceil([llength $sinks] / double($tap_sinks))))}]
set by_x [lsort -integer -index 1 $sinks]
set centers {}
for {set k 0} {$k < $region_count} {incr k} {
  lappend centers [lrange [lindex $by_x [expr {int(($k + 0.5) * [llength $by_x] / $region_count)}]] 1 2]
}
for {set pass 0} {$pass < $tap_iterations} {incr pass} {
  set sum_x [lrepeat $region_count 0]
  set sum_y [lrepeat $region_count 0]
  set count [lrepeat $region_count 0]
  set regions {}
  foreach sink $sinks {
    lassign $sink iterm x y
    set best 0
    set best_distance Inf
    set k 0
    foreach center $centers {
      set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
      if {$distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
      incr k
    }
    lappend regions $best
    lset sum_x $best [expr {[lindex $sum_x $best] + $x}]
    lset sum_y $best [expr {[lindex $sum_y $best] + $y}]
    lset count $best [expr {[lindex $count $best] + 1}]
  }
  set centers [lmap sx $sum_x sy $sum_y n $count {
    expr {$n > 0 ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : [list $root_x $junction_y]}
  }]
}

# ---------------------------------------------------------------- trunk
set buffer [$db findMaster $trunk_buffer]

proc trunk_buffer {name x y input} {
  upvar #0 block block buffer buffer
  set inst [odb::dbInst_create $block $buffer $name]
  set net  [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {$x - [$buffer getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $net
}

set root_net [trunk_buffer clk_trunk_root $root_x $root_y $clock_net]
set trunk    [list $clock_net $root_net]

# The tap buffers stand in two rows at the junction, those of western regions
# west of the trunk and those of eastern ones east of it, so the trunk
# branches there. A branch buffer further out was tried and made the far
# regions 0.5 ns later, since it adds a stage to every path.
set taps   {}
set pitch  [expr {[$buffer getWidth] + round(2.0 * $dbu)}]
set placed {west 0 east 0}
for {set k 0} {$k < $region_count} {incr k} {
  lassign [lindex $centers $k] x y
  set side [expr {$x < $root_x ? "west" : "east"}]
  set slot [dict get $placed $side]
  dict incr placed $side
  set offset [expr {($pitch / 2 + ($slot / 2) * $pitch) * ($side eq "west" ? -1 : 1)}]
  set tap [trunk_buffer clk_tap_$k [expr {$root_x + $offset}] \
             [expr {$junction_y + ($slot % 2) * round(2.72 * $dbu)}] $root_net]
  lappend taps $tap
  puts [format "cts: tap %2d region at (%7.1f, %7.1f) um, %4d sinks" $k [um $x] [um $y] [lindex $count $k]]
}
foreach sink $sinks region $regions {
  set iterm [lindex $sink 0]
  $iterm disconnect
  $iterm connect [lindex $taps $region]
}

# The clk_cfg gate sits beside the root under the north edge, and its own
# tree and the gates behind it add two stages. It hangs on the root net, and
# the balancing below delays its registers to the others.
foreach inst $source_gates {
  set input [$inst findITerm CLK]
  $input disconnect
  $input connect $root_net
}

# The trunk buffers stay where they are once legal.
detailed_placement
foreach net [concat [lrange $trunk 1 end] $taps] {
  [[$net getFirstOutput] getInst] setPlacementStatus FIRM
}

# ---------------------------------------------------------------- leaf trees
# Every tap net gets a tree, and so does any gated net still too large for
# its gate alone (the generated clk_cfg, whose gate is not copied).
set leaf_nets $taps
set pending   [concat $root_net $taps]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [[$iterm getInst] findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set gated [$output getNet]
    lappend pending $gated
    if {[llength [$gated getITerms]] - 1 > $gate_cluster} {
      lappend leaf_nets $gated
    }
  }
}
puts "cts: [llength $leaf_nets] nets for the tree builder"

# Nets are named one by one, since escaped bus names would not survive a Tcl list.
clock_tree_synthesis -clk_nets [join [lmap net $leaf_nets { $net getName }] " "] \
  -buf_list $tree_buffers -root_buf $trunk_buffer \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load \
  -macro_clustering_size $macro_cluster -macro_clustering_max_diameter $macro_diameter \
  -apply_ndr none

# ---------------------------------------------------------------- SRAM clock pins
# The tree builder hangs SRAM clock pins on upper levels beside gates, which
# left them early and slow. Each gets a buffer of its own beside the pin.
set sram_buffers 0
foreach pin [clock_sinks] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![[$inst getMaster] isBlock]} continue
  set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $pin \
    -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -buffer_name clk_sram_$sram_buffers
  incr sram_buffers
}
puts "cts: $sram_buffers SRAM clock pins buffered"

# ---------------------------------------------------------------- trunk rule
create_ndr -name $trunk_rule -width [list $trunk_rule_layers *2] -spacing [list $trunk_rule_layers *2]
foreach net [concat $trunk $taps] {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}
write_db $build_dir/3_1_tree.odb

# ---------------------------------------------------------------- balancing
# With two corners loaded, a generated clock takes the slow corner's latency
# up to its gate into the fast one and misreads the slow one too. The
# generated clocks are therefore removed while the tree is balanced, so that
# clk_core itself reaches every register, and come back with the SDC after.
delete_generated_clock -all
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Groups are the loads of one driver at the slow corner.
proc leaf_groups {} {
  upvar #0 corners corners
  set slow [lindex $corners 0]
  set groups {}
  foreach entry [sink_latencies] {
    lassign $entry pin clock scene early late
    if {$scene ne $slow} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    dict lappend groups [get_cells -of_objects $driver] [expr {($early + $late) / 2e-9}]
  }
  return $groups
}

# The latest group of the first round sets the target, so that inserted
# cells never raise it.
set sink_names {}
foreach pin [clock_sinks] {
  dict set sink_names [get_full_name $pin] 1
}
set inserted 0
set target ""
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set means {}
  dict for {driver times} [leaf_groups] {
    dict set means $driver [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set added 0
  set skipped 0
  dict for {driver mean} $means {
    set lag [expr {$target - $mean}]
    if {$lag <= $balance_window} continue

    # A driver that also feeds gates or buffers would move later groups too.
    set output [get_pins -of_objects $driver -filter "direction==output"]
    set shared 0
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      if {![dict exists $sink_names [get_full_name $load]]} { set shared 1 }
    }
    if {$shared} {
      incr skipped
      continue
    }

    set choice ""
    foreach {master delay} $delay_cells {
      if {$choice eq "" || $delay <= $lag - $balance_window / 2.0} { set choice $master }
    }
    set input ""
    foreach pin [get_pins -of_objects $driver -filter "direction==input"] {
      if {[get_property $pin lib_pin_name] in {A CLK}} { set input $pin }
    }
    set location [center_of [sta::sta_to_db_inst $driver]]
    insert_buffer -buffer_cell $choice -load_pins $input \
      -location [list [um [lindex $location 0]] [um [lindex $location 1]]] \
      -buffer_name clk_delay_$inserted
    incr inserted
    incr added
  }
  estimate_parasitics -placement
  puts [format "cts: balancing round %d to %.3f ns, %d delay cells added, %d shared drivers left" \
          $round $target $added $skipped]
  if {$added == 0} break
}
puts "cts: $inserted delay cells in all"

# ---------------------------------------------------------------- repair
# The SDC is read again now that the tree exists, so that clocks propagate
# and the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

suppress_message ODB 383
global_connect
unsuppress_message ODB 383

write_db $build_dir/3_cts.odb

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
set report [open $reports/3_cts_clock.rpt w]
report_clock_tree $report
report_clock_slew $clock_slew_limit $report
close $report
report_clock_tree
report_clock_slew $clock_slew_limit
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $reports/3_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/3_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_cts_drv.rpt
