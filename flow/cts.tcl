# ============================================================================
# cts.tcl  Clock tree by levels, trunk, balancing and repair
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

# ---------------------------------------------------------------- tree levels
# Every register reaches the root through the same number of stages: a leaf
# driver (a clock gate copy, or a leaf buffer for ungated registers and SRAM
# clock pins), two levels of cluster buffers, a branch buffer, a junction
# buffer and the root. Each level groups the inputs of the level below by halving their
# box, so a buffer drives a compact group.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [center_of [$iterm getInst]] x y
  }
  return [list $iterm $x $y]
}

proc group_center {group} {
  set xs [lmap item $group { lindex $item 1 }]
  set ys [lmap item $group { lindex $item 2 }]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Drives each group of loads from a new buffer at the group's centre and
# returns the buffers' inputs as the loads of the level above
proc buffer_groups {loads limit span master prefix} {
  upvar #0 block block dbu dbu
  set cell [[ord::get_db] findMaster $master]
  set inputs {}
  set index 0
  set zones {}
  foreach item $loads {
    dict lappend zones [zone_of [lindex $item 2]] $item
  }
  set groups {}
  dict for {zone items} $zones {
    lappend groups {*}[split_span [split_clusters $items $limit] [expr {round($span * $dbu)}]]
  }
  foreach group $groups {
    lassign [group_center $group] x y
    set inst [odb::dbInst_create $block $cell ${prefix}_$index]
    set net  [odb::dbNet_create $block ${prefix}_${index}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
    $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend inputs [list [$inst findITerm A] $x $y]
    incr index
  }
  return $inputs
}

# The SRAM rows block the clock layers, so no group spans a row: every load
# belongs to the north band, the corridor or the south band, and loads in a
# channel between two SRAMs go to the nearer end of the channel.
set corridor_lo 0
set north_lo [[$block getDieArea] yMax]
set south_hi 0
set corridor_hi [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] + [$box yMax] > [[$block getDieArea] yMax]} {
    set corridor_hi [expr {min($corridor_hi, [$box yMin])}]
    set north_lo    [expr {min($north_lo, [$box yMax])}]
  } else {
    set corridor_lo [expr {max($corridor_lo, [$box yMax])}]
    set south_hi    [expr {max($south_hi, [$box yMin])}]
  }
}

proc zone_of {y} {
  upvar #0 corridor_lo corridor_lo corridor_hi corridor_hi north_lo north_lo south_hi south_hi
  if {$y > ($corridor_hi + $north_lo) / 2} { return north }
  if {$y < ($south_hi + $corridor_lo) / 2} { return south }
  return corridor
}

set clock_net [[$block findBTerm $clock_port] getNet]
set gate_loads  {}
set plain_loads {}
set sram_loads  {}
set source_loads {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {$inst in $source_gates} {
    lappend source_loads [pin_point $iterm]
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sram_loads [pin_point $iterm]
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    lappend gate_loads [pin_point $iterm]
  } else {
    lappend plain_loads [pin_point $iterm]
  }
}

# Ungated registers and SRAM clock pins get a leaf buffer, so that they sit
# as deep in the tree as the registers behind a clock gate.
set leaf_loads [concat $gate_loads \
  [buffer_groups $plain_loads $gate_cluster $gate_span $leaf_buffer clk_leaf] \
  [buffer_groups $sram_loads 1 0 $leaf_buffer clk_sram]]
puts "cts: [llength $gate_loads] clock gates, [llength $plain_loads] ungated registers,\
  [llength $sram_loads] SRAM clock pins"

set level_loads $leaf_loads
set level 1
foreach {limit span master} $cluster_levels {
  set level_loads [buffer_groups $level_loads $limit $span $master clk_level${level}]
  puts "cts: level $level has [llength $level_loads] buffers"
  incr level
}


# The clk_cfg registers sit far apart (lockup latches reach the south
# edge), so the gate drives a buffer for each band, and these stand beside
# the gate.
foreach inst $source_gates {
  set net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [pin_point $iterm] }
  }
  set cfg_inputs [buffer_groups $loads [lindex $cluster_levels 0] [lindex $cluster_levels 1] \
                    [lindex $cluster_levels 2] clk_cfg_level1]
  lassign [center_of $inst] x y
  foreach item [buffer_groups $cfg_inputs 1000 100000 $trunk_buffer clk_cfg_band] {
    [lindex $item 0] connect $net
    [[lindex $item 0] getInst] setLocation $x $y
  }
}

# ---------------------------------------------------------------- trunk
# The root stands under the clk_core pin and drives one wire down to the
# junction in the corridor. Its only loads are one band buffer for each band
# and side: those of the north band stand beside the root, the others at the
# junction. Each band buffer drives a short row of branch buffers beside it,
# and each branch buffer drives a point-to-point wire to a few level-2
# buffers.
set pin_box    [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set root_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y     [expr {[[$block getCoreArea] yMax] - round($trunk_root_depth * $dbu)}]
set junction_y [expr {($corridor_lo + $corridor_hi) / 2}]
puts [format "cts: root at (%.1f, %.1f) um, junction at (%.1f, %.1f) um" \
        [um $root_x] [um $root_y] [um $root_x] [um $junction_y]]

set buffer [$db findMaster $trunk_buffer]
set width  [$buffer getWidth]
set pitch  [expr {$width + round(2.0 * $dbu)}]
set row    [expr {round($band_row_step * $dbu)}]
set root [odb::dbInst_create $block $buffer clk_trunk_root]
set root_net [odb::dbNet_create $block clk_trunk_root_net]
$root_net setSigType CLOCK
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $root_net
$root setLocation [expr {$root_x - $width / 2}] $root_y
$root setPlacementStatus PLACED

set bands {}
foreach item $level_loads {
  set side [expr {[lindex $item 1] < $root_x ? "west" : "east"}]
  dict lappend bands [list [zone_of [lindex $item 2]] $side] $item
}
set band_rows [dict create \
  north    [expr {$root_y - $row}] \
  corridor [expr {$junction_y + $row}] \
  south    [expr {$junction_y - $row}]]
set trunk_nets [list $root_net]
set band_nets {}
dict for {key loads} $bands {
  lassign $key zone side
  set sign [expr {$side eq "west" ? -1 : 1}]
  set y    [dict get $band_rows $zone]
  # Nearest branches first, so that the far ones stand at the outer end
  # of the row.
  set branches [buffer_groups $loads $branch_loads 100000 $trunk_buffer clk_${zone}_$side]
  set branches [lsort -real -index 1 [lmap item $branches {
    list $item [expr {abs([lindex $item 1] - $root_x)}]
  }]]
  set column 1
  set index 0
  for {set first 0} {$first < [llength $branches]} {incr first $band_loads} {
    set row_items [lrange $branches $first [expr {$first + $band_loads - 1}]]
    set name clk_band_${zone}_${side}_$index
    set band [odb::dbInst_create $block $buffer $name]
    set band_net [odb::dbNet_create $block ${name}_net]
    $band_net setSigType CLOCK
    [$band findITerm A] connect $root_net
    [$band findITerm X] connect $band_net
    set middle [expr {$column + ([llength $row_items] - 1) / 2}]
    $band setLocation [expr {$root_x + $sign * $middle * $pitch - $width / 2}] [expr {$y + $sign * $row / 2}]
    $band setPlacementStatus PLACED
    lappend trunk_nets $band_net
    dict lappend band_nets $key $band_net
    foreach pair $row_items {
      set item [lindex $pair 0]
      set inst [[lindex $item 0] getInst]
      [lindex $item 0] connect $band_net
      $inst setLocation [expr {$root_x + $sign * $column * $pitch - $width / 2}] $y
      lappend trunk_nets [[$inst findITerm X] getNet]
      incr column
    }
    incr index
  }
  puts "cts: [llength $branches] branch buffers under $index band buffers in the $zone band, $side side"
}

# The clk_cfg gate, its band buffers and its leaf level stand in for a
# branch buffer and the two cluster levels, so a band buffer drives it.
foreach item $source_loads {
  lassign $item iterm x y
  set key [list [zone_of $y] [expr {$x < $root_x ? "west" : "east"}]]
  if {![dict exists $band_nets $key]} {
    set key [lindex [dict keys $band_nets] 0]
  }
  $iterm connect [lindex [dict get $band_nets $key] 0]
}

detailed_placement
foreach net $trunk_nets {
  [[$net getFirstOutput] getInst] setPlacementStatus FIRM
}

# The trunk keeps the default wire rule. Its wires are charge-limited
# (about 0.26 ns a millimetre from a clkbuf_16 at the slow corner, against
# some 20 ps of wire RC), so double width would save under 10 ps a
# millimetre and add capacitance.
write_db $build_dir/3_1_tree.odb

# ---------------------------------------------------------------- branch balancing
# Branches that still arrive early get one delay cell ahead of their
# level-2 buffer, which moves some fifty registers at once. The band
# buffers behind the clk_cfg gate count as branches too. The generated
# clocks are removed meanwhile, so that clk_core itself reaches every
# register with one corner's latency, and come back with the SDC after.
delete_generated_clock -all
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc branch_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match clk_level2_* [$inst getName]] || [string match clk_cfg_band_* [$inst getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
    if {$iterm eq "NULL"} { return "" }
  }
}

proc branch_means {} {
  upvar #0 corners corners
  set slow [lindex $corners 0]
  set times {}
  foreach entry [sink_latencies] {
    lassign $entry pin clock scene early late
    if {$scene ne $slow} continue
    set branch [branch_of [sta::sta_to_db_pin $pin]]
    if {$branch ne ""} {
      dict lappend times [$branch getName] [expr {($early + $late) / 2e-9}]
    }
  }
  set means {}
  dict for {name values} $times {
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

set inserted 0
set target ""
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set means [branch_means]
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set added 0
  dict for {name mean} $means {
    set lag [expr {$target - $mean}]
    if {$lag <= $balance_window} continue
    set choice ""
    foreach {master delay} $delay_cells {
      if {$choice eq "" || $delay <= $lag - $balance_window / 2.0} { set choice $master }
    }
    set inst [$block findInst $name]
    lassign [center_of $inst] x y
    insert_buffer -buffer_cell $choice -load_pins [get_pins $name/A] \
      -location [list [um $x] [um $y]] -buffer_name clk_delay_$inserted
    incr inserted
    incr added
  }
  estimate_parasitics -placement
  puts [format "cts: balancing round %d to %.3f ns, %d delay cells added" $round $target $added]
  if {$added == 0} break
}
puts "cts: $inserted delay cells in all"

# ---------------------------------------------------------------- leaf balancing
# A leaf buffer with one or two registers or an SRAM clock pin switches some
# 0.2 ns sooner than a clock gate with ten registers. Leaf buffers that
# still arrive early become a delay cell, chosen by the lateness.
proc leaf_means {} {
  upvar #0 corners corners
  set slow [lindex $corners 0]
  set times {}
  foreach entry [sink_latencies] {
    lassign $entry pin clock scene early late
    if {$scene ne $slow} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set name [[$driver getInst] getName]
    if {[string match clk_leaf_* $name] || [string match clk_sram_* $name]} {
      dict lappend times $name [expr {($early + $late) / 2e-9}]
    }
  }
  set means {}
  dict for {name values} $times {
    if {[llength $values] <= $::leaf_delay_loads} {
      dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $means
}

set swapped 0
dict for {name mean} [leaf_means] {
  set lag [expr {$target - $mean}]
  if {$lag <= $leaf_window} continue
  set choice ""
  foreach {master delay} $leaf_delay_cells {
    if {$choice eq "" || $delay <= $lag - $leaf_window / 2.0} { set choice $master }
  }
  [$block findInst $name] swapMaster [$db findMaster $choice]
  incr swapped
}
estimate_parasitics -placement
puts "cts: $swapped leaf buffers made delay cells"

# ---------------------------------------------------------------- repair
# The SDC is read again now that the tree exists, so that clocks propagate
# and the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

repair_timing -hold -hold_margin $hold_margin

# Hold buffers and their legalisation cost a few setup endpoints some
# 30 ps, so setup gets one more pass.
repair_timing -setup -setup_margin $setup_margin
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
