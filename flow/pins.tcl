# ============================================================================
# pins.tcl  Port regions by interface and pin placement
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_w [um [$die xMax]]
set die_h [um [$die yMax]]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# ---------------------------------------------------------------- corridor and gap
set corridor_lo  0.0
set corridor_hi  $die_h
set north_top    0.0
set south_bottom $die_h
set west_x1      0.0
set east_x0      $die_w
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[um [$box yMin]] + [um [$box yMax]] > $die_h} {
    set corridor_hi [expr {min($corridor_hi, [um [$box yMin]])}]
    set north_top   [expr {max($north_top, [um [$box yMax]])}]
  } else {
    set corridor_lo  [expr {max($corridor_lo, [um [$box yMax]])}]
    set south_bottom [expr {min($south_bottom, [um [$box yMin]])}]
  }
  if {[regexp {^u_stg} [$inst getName]]} {
    set west_x1 [expr {max($west_x1, [um [$box xMax]])}]
  } else {
    set east_x0 [expr {min($east_x0, [um [$box xMin]])}]
  }
}
set gap_mid [expr {($west_x1 + $east_x0) / 2.0}]
set edge_lo $pin_corner_keepout
set edge_hi_x [expr {$die_w - $pin_corner_keepout}]
set edge_hi_y [expr {$die_h - $pin_corner_keepout}]

# ---------------------------------------------------------------- regions
# Lanes 0 and 1 enter beside the write ports of the north staging pair,
# lanes 2 and 3 beside the south pair.
set_io_pin_constraint -pin_names {rx0_* rx1_*} \
  -region left:[expr {$north_top - 150.0}]-$edge_hi_y
set_io_pin_constraint -pin_names {rx2_* rx3_*} \
  -region left:$edge_lo-[expr {$south_bottom + 150.0}]

# The packet-buffer and MSDU ports face the corridor, where their logic is.
# Their span is the corridor, widened evenly by what the ports need beyond
# it at the pin spacing, plus 20 um a side. With 200 um a side the placer
# packed the pins from the bottom of that span, and the 147 pins beside
# u_desc1 overflowed the vertical tracks of its 60 um east margin.
set east_ports [port_names {pb_* msdu_*}]
set hor_track  [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_hor_layer]]
set hor_grid   [$hor_track getGridY]
set hor_pitch  [um [expr {[lindex $hor_grid 1] - [lindex $hor_grid 0]}]]
set east_need  [expr {[llength $east_ports] * $pin_spacing_tracks * $hor_pitch}]
set east_wide  [expr {max(0.0, ($east_need - ($corridor_hi - $corridor_lo)) / 2.0) + 20.0}]
puts [format "pins: %d east ports need %.0f um, corridor %.0f um, span %.0f to %.0f um" \
        [llength $east_ports] $east_need [expr {$corridor_hi - $corridor_lo}] \
        [expr {$corridor_lo - $east_wide}] [expr {$corridor_hi + $east_wide}]]
set_io_pin_constraint -pin_names {pb_* msdu_*} \
  -region right:[expr {$corridor_lo - $east_wide}]-[expr {$corridor_hi + $east_wide}]

set_io_pin_constraint -pin_names {cfg_* sack_* irq} \
  -region top:$east_x0-$edge_hi_x

# The clock root sits over the central gap, where the trunk runs down to
# the corridor between the staging block and the east SRAMs.
set_io_pin_constraint -pin_names {clk_core} \
  -region top:[expr {$gap_mid - 10.0}]-[expr {$gap_mid + 10.0}]
set_io_pin_constraint -pin_names {rst_core_n rst_cfg_n clk_cfg_phase} \
  -region top:[expr {$gap_mid - 80.0}]-[expr {$gap_mid + 80.0}]

# Scan enable and test mode enter below the central gap, so that their trees
# reach both halves alike. The chain ports move under their chains later.
set_io_pin_constraint -pin_names {scan_en test_mode} \
  -region bottom:[expr {$gap_mid - 80.0}]-[expr {$gap_mid + 80.0}]
set_io_pin_constraint -pin_names {scan_in* scan_out*} \
  -region bottom:$edge_lo-$edge_hi_x

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer \
  -corner_avoidance $pin_corner_keepout \
  -min_distance $pin_spacing_tracks -min_distance_in_tracks

# ---------------------------------------------------------------- side check
proc pin_side {bterm} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set bpin  [lindex [$bterm getBPins] 0]
  set box   [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west  [expr {$x - [$die xMin]}] \
    east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  set side west
  foreach {name distance} $distances {
    if {$distance < [dict get $distances $side]} { set side $name }
  }
  return [list $side [[$box getTechLayer] getName]]
}

set misplaced 0
puts "pins: side   ports  layers"
dict for {side patterns} $port_sides {
  set names  [port_names $patterns]
  set layers {}
  foreach name $names {
    lassign [pin_side [$block findBTerm $name]] found layer
    if {$found ne $side || $layer ni [list $pin_hor_layer $pin_ver_layer]} {
      puts "pins: $name is on the $found side on $layer, expected $side"
      incr misplaced
    }
    if {$layer ni $layers} { lappend layers $layer }
  }
  puts [format "pins: %-6s %5d  %s" $side [llength $names] $layers]
}
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set clock_x   [um [[lindex [$clock_pin getBoxes] 0] xMin]]
puts [format "pins: clk_core at x = %.2f um, central gap %.1f to %.1f um" $clock_x $west_x1 $east_x0]
if {$misplaced > 0} {
  error "$misplaced ports off their side"
}
