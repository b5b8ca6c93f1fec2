# ============================================================================
# eco_cleanup.tcl  Last fixes after the ECO rounds: slew that the repair
#                  leaves, and what the held routes left in violation
# ============================================================================

# Slew. repair_design leaves a net that case analysis holds constant: in run
# r10 the buffer of the test_mode port (buf_4) drove 1,948 um to the reset
# synchronisers' bypass muxes, with eight antenna diodes on the net, at
# 1.52 ns against the 1.5 ns limit at ss_100C_1v60 in every round (sign-off
# electrical failed on its 11 pins). Here, on the last round's extraction,
# the driver of each net with a pin over its limit, if it is a buffer or an
# inverter, takes the smallest drive of its family that brings every pin of
# the net within the ECO's slew margin; it is legalised with every other
# cell fixed, and its nets are routed again.
#
# Violations. A held route that still has violations after its
# held_route_rounds attempts leaves them in the block, and a later round
# routes only the nets that it changes. In run r10 the fifth round's held
# route left two met1 spacing violations between u_release/u_parse/_0413_
# and _0415_ on the pins B2 and C2 of an a222oi_1, routed alone in its
# third attempt with the same result, and rounds six to ten did not touch
# them. The nets that the last attempt of each held route of the rounds
# names in a violation are routed again, with every signal net on the pins
# of the cells under each violation, so that the router may take those
# pins another way.
#
# Both kinds are routed in one held route (flow/held_route.tcl), with every
# other wire held. The step writes 5_eco.odb, which is the last round's
# block when there is nothing to fix.

source flow/rsm.cfg.tcl
if {![info exists ::env(RSM_ECO_LAST)]} { error "eco_cleanup: RSM_ECO_LAST names no round" }
set eco_last $::env(RSM_ECO_LAST)
set input_db $build_dir/5_eco_cleanup_input.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/clocks.tcl
source flow/layout_edits.tcl
source flow/held_route.tcl
set_thread_count $route_thread_count

set block   [ord::get_db_block]
set reports $build_dir/reports
set units   [$block getDbUnitsPerMicron]
foreach scene [dict keys $corners] {
  read_spef -corner $scene $build_dir/5_eco_cleanup_input_$scene.spef
}
set summary [open $reports/5_eco_cleanup_summary.rpt w]
puts $summary "rounds $eco_last"

# ---------------------------------------------------------------- slew
proc net_worst_slew {net} {
  # Worst slew over the net's pins, by the timer.
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}

set violator_file $reports/5_eco_cleanup_slew.rpt
report_check_types -max_slew -violators > $violator_file
# Each net over its limit, with the smallest limit of its pins in the report.
set slew_nets [dict create]
set handle [open $violator_file]
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)} $line -> pin_name limit slew slack]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { error "eco_cleanup: the slew report names $pin_name, which the timer does not find" }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  set name [$net getName]
  if {![dict exists $slew_nets $name] || $limit < [lindex [dict get $slew_nets $name] 1]} {
    dict set slew_nets $name [list $net $limit]
  }
}
close $handle
puts $summary "slew_nets [dict size $slew_nets]"
set resized_cells {}
set route_nets {}
set slew_target [expr {1.0 - $slew_margin / 100.0}]
dict for {name entry} $slew_nets {
  lassign $entry net limit
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [$driver isDoNotTouch]} {
    puts $summary "slew_left $name (no driver that may be resized)"
    continue
  }
  set master [[$driver getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__(?:buf|inv|clkbuf|clkinv))_([0-9]+)$} $master -> family drive]} {
    puts $summary "slew_left $name (driver $master is no buffer or inverter)"
    continue
  }
  set sizes {}
  foreach lib_cell [get_lib_cells */${family}_*] {
    set cell_name [get_name $lib_cell]
    if {[regexp "^${family}_(\[0-9\]+)\$" $cell_name -> size] && $size > $drive && ![dict exists $sizes $size]} {
      dict set sizes $size $cell_name
    }
  }
  set before [net_worst_slew $net]
  set chosen ""
  foreach size [lsort -integer [dict keys $sizes]] {
    replace_cell [get_cells [$driver getName]] [dict get $sizes $size]
    set chosen [dict get $sizes $size]
    if {[net_worst_slew $net] <= $slew_target * $limit} break
  }
  if {$chosen eq ""} {
    puts $summary "slew_left $name (no larger $family)"
    continue
  }
  set after [net_worst_slew $net]
  puts $summary [format "slew_resized %s %s %s -> %s, worst slew %.3f -> %.3f ns (limit %.3f ns)" \
                   $name [$driver getName] $master $chosen $before $after $limit]
  lappend resized_cells $driver
  foreach iterm [$driver getITerms] {
    set driver_net [$iterm getNet]
    if {$driver_net eq "NULL" || [$driver_net getSigType] in {POWER GROUND}} continue
    if {[$driver_net getName] ni $route_nets} { lappend route_nets [$driver_net getName] }
  }
}

# A resized cell is moved one database unit off its site, so that the
# legaliser places it like a new one, with every other cell locked. The
# decap cells fill every gap, so they go for the legalisation and come back
# after it (as in flow/eco.tcl).
if {[llength $resized_cells] > 0} {
  set decaps 0
  foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr decaps
    }
  }
  puts "eco_cleanup: $decaps decap cells taken out for the legalisation"
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst in $resized_cells} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + 1}] $y
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $tie_master -left $place_pad_tie -right $place_pad_tie
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $resized_cells {
    puts "eco_cleanup: [$inst getName] at [lmap value [$inst getLocation] {expr {$value / double($units)}}] um"
  }
  insert_decap
  check_placement -verbose
  suppress_message ODB 383
  global_connect
  unsuppress_message ODB 383
}

# The last attempt of each kind of held route in rounds 1 to the last:
# TAG_route_drc.rpt, then TAG_2, TAG_3 and so on (flow/held_route.tcl).
set left {}
for {set round 1} {$round <= $eco_last} {incr round} {
  foreach stem [list 5_eco_$round 5_eco_${round}_clock] {
    if {![file exists $reports/${stem}_route_drc.rpt]} continue
    set last_report $reports/${stem}_route_drc.rpt
    for {set attempt 2} {[file exists $reports/${stem}_${attempt}_route_drc.rpt]} {incr attempt} {
      set last_report $reports/${stem}_${attempt}_route_drc.rpt
    }
    lappend left $last_report
  }
}

# Each violation's nets, and the signal nets of the cells whose outline
# lies within 0.5 um of its box.
set halo [expr {round(0.5 * $units)}]
set nets [dict create]
set violations_left 0
foreach report_file $left {
  set handle [open $report_file]
  set sources {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> names]} {
      set sources [regexp -all -inline {net:(\S+)} $names]
      continue
    }
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} continue
    incr violations_left
    foreach {match name} $sources { dict set nets $name 1 }
    set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]
    foreach inst [$block getInsts] {
      set outline [$inst getBBox]
      if {[$outline xMax] + $halo < [lindex $box 0] || [$outline xMin] - $halo > [lindex $box 2]} continue
      if {[$outline yMax] + $halo < [lindex $box 1] || [$outline yMin] - $halo > [lindex $box 3]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] 1
      }
    }
  }
  close $handle
}

puts $summary "violations_left_by_rounds $violations_left"
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
  if {$net eq "NULL"} { error "eco_cleanup: a violation names net $name, which the block does not have" }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getName] ni $route_nets} {
    lappend route_nets [$net getName]
  }
}
puts "eco_cleanup: [llength $resized_cells] drivers resized for slew, $violations_left violations left by the rounds' held routes, [llength $route_nets] nets to route again"
if {[llength $route_nets] > 0} {
  set held [route_held_nets 5_eco_cleanup $reports $route_nets [lmap inst $resized_cells {$inst getName}] $route_thread_count]
  puts $summary "held_route_nets [dict get $held nets]"
  puts $summary "held_route_seconds [dict get $held seconds]"
  puts $summary "violations [dict get $held violations]"
  puts "eco_cleanup: held route of [dict get $held nets] nets in [dict get $held seconds] s, [dict get $held violations] violations"
} else {
  puts $summary "held_route_nets 0"
  puts $summary "violations 0"
}
puts $summary "antenna_nets [check_antennas -report_file $reports/5_eco_cleanup_antennas.rpt]"
close $summary
write_db $build_dir/5_eco.odb
