# ============================================================================
# eco.tcl  Timing repair on the routed block, on extracted parasitics
# ============================================================================

# The routed block is extracted at each corner, as sign-off does, and setup,
# hold and the electrical limits are repaired on those parasitics. Only new
# and resized cells move, only the nets whose pins changed lose their wires,
# and the router then connects those nets again. A round that changes
# nothing leaves the routed database as it was.

source flow/rsm.cfg.tcl
set input_db $build_dir/5_eco_input.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/clocks.tcl
source flow/layout_edits.tcl
set_thread_count $route_thread_count

set block   [ord::get_db_block]
set reports $build_dir/reports

# The input's parasitics come from flow/eco_extract.tcl, run in a session
# of its own, since extraction changes the wires that the router reads
# again here. The block is extracted again only after its last route.
proc extract_corners {tag} {
  upvar #0 corners corners extraction_rules rules build_dir build_dir
  foreach scene [dict keys $corners] {
    extract_parasitics -ext_model_file [dict get $rules $scene]
    write_spef $build_dir/5_eco_${tag}_$scene.spef
  }
  foreach scene [dict keys $corners] {
    read_spef -corner $scene $build_dir/5_eco_${tag}_$scene.spef
    file delete $build_dir/5_eco_${tag}_$scene.spef
  }
}

proc slack_line {tag} {
  return [format "eco: %-7s setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $tag \
            [sta::worst_slack -max] [sta::total_negative_slack -max] \
            [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# ---------------------------------------------------------------- before
foreach scene [dict keys $corners] {
  read_spef -corner $scene $build_dir/5_eco_input_$scene.spef
}
set summary [open $reports/5_eco_summary.rpt w]
puts $summary [slack_line before]
puts [slack_line before]

# Master, place and the net on each pin of every cell but decap: a pin swap
# or a load moved to another net changes only the last.
proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}
set snapshot [dict create]
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]]} continue
  dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [pin_nets $inst]]
}

# ---------------------------------------------------------------- repair
# The decap cells leave the new and resized cells no room, so they go for
# the repair and come back once it is legal.
set decaps 0
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr decaps
  }
}
puts "eco: $decaps decap cells taken out for the repair"

# ---------------------------------------------------------------- antennas
# Diodes go in on the routed wires ahead of the timing repair, so that the
# one route below serves both. The ratio margin covers nets that the route
# then takes another way. A repair that stops takes its cells out again and
# leaves the antenna nets to the count after the route.
set antenna_before [check_antennas -report_file $reports/5_eco_antennas_before.rpt]
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
if {[catch {repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin -allow_congestion} message]} {
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { odb::dbInst_destroy $inst }
  }
  puts "eco: WARNING the antenna repair stopped ($message)"
  puts $summary "antenna_repair_stopped $message"
}
set diodes 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { incr diodes }
}
puts "eco: $antenna_before antenna nets on the routed wires, $diodes diodes"
puts $summary "antenna_nets_before $antenna_before"
puts $summary "diodes $diodes"

global_route -start_incremental
set_placement_padding -masters $tie_master -left $place_pad_tie -right $place_pad_tie
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin

# Cells that kept their master stay where they are while the new and
# resized ones are legalised. The legaliser takes a resized cell that still
# stands on a site as placed, even where it now covers its neighbour: a
# trial on run f5 left 207 overlaps (DPL-0005). Each resized cell is
# therefore moved one database unit off its site first, so that it is
# legalised like a new one.
# The router leaves its cells FIRM, which the legaliser does not move, so
# a resized cell is set PLACED again.
set locked {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $snapshot $name] || [$inst getPlacementStatus] ni {PLACED FIRM}} continue
  if {[lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 1}] $y
    incr resized
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: $resized resized cells to legalise"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ---------------------------------------------------------------- nets to route again
set changed_cells 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match DECAP_* $name]} continue
  if {[dict exists $snapshot $name]} {
    lassign [dict get $snapshot $name] master location orient pins
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] \
        && $orient eq [$inst getOrient] && $pins eq [pin_nets $inst]} continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
# Nets of removed cells lose a pin too; their remaining pins are on other
# cells, whose nets are already listed when the removal rewired them.
set removed 0
dict for {name entry} $snapshot {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    foreach {pin net_name} [lindex $entry 3] {
      set net [$block findNet $net_name]
      if {$net_name ne "" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net_name $net
      }
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed_cells cells new, resized or moved, $removed removed, [dict size $nets] nets to route again"

# On the wires kept from the first route, the router stopped on a reset pin
# that had lost its access point beside a new diode (DRT-1231, run s1).
# Every signal wire therefore goes, and the block is routed again from its
# guides.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $summary "cells_changed $changed_cells"
puts $summary "cells_removed $removed"
puts $summary "nets_rerouted [dict size $nets]"

insert_decap
check_placement -verbose
suppress_message ODB 383
global_connect
unsuppress_message ODB 383

global_route -end_incremental -allow_congestion
set violations [route_and_count 5_eco $eco_route_iterations]
set antennas [repair_antenna_rounds $antenna_reroutes $antenna_route_iterations 5_eco]
if {[dict get $antennas violations] >= 0} {
  set violations [dict get $antennas violations]
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted > 0} {
  write_db $build_dir/5_eco_failed.odb
  error "the ECO left $unrouted unrouted nets (see $reports)"
}
write_db $build_dir/5_eco.odb

# ---------------------------------------------------------------- after
extract_corners after
puts $summary [slack_line after]
puts [slack_line after]
puts $summary "violations $violations"
puts $summary "antenna_nets [dict get $antennas antenna_nets]"
if {[dict exists $antennas stopped]} { puts $summary "antenna_repair_stopped [dict get $antennas stopped]" }
close $summary
