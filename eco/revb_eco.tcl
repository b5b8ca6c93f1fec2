# ============================================================================
# revb_eco.tcl  Revision B on revision A's spare cells
# ============================================================================

source flow/rsm.cfg.tcl
set input_db build/pnr/6_final.odb
if {[info exists ::env(RSM_REVA_DB)]} { set input_db $::env(RSM_REVA_DB) }
set ::clock_tree_built 1
source flow/setup.tcl
source flow/held_route.tcl

set revb_dir build/revb/pnr
if {[info exists ::env(RSM_REVB_DIR)]} { set revb_dir $::env(RSM_REVB_DIR) }
file mkdir $revb_dir
set eco_threads 3
set_thread_count $eco_threads

set block [ord::get_db_block]
set summary [open $revb_dir/eco_summary.rpt w]

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "revision A has no net $name" }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [center_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# ---------------------------------------------------------------- revision A nets
# Registers keep their RTL names. The IRQ_STATUS read select (_054_) and the
# two halves of its write-clear term (_089_, _093_) are gate outputs of the
# synthesised register unit. The clear term itself has no net, since
# synthesis folded it into a three-input NAND for each bit.
set signals [dict create]
foreach lane {0 1 2 3} {
  dict set signals burst_ready$lane  [net_named "u_merge/burst_ready\\\[$lane\\\]"]
  dict set signals no_free_slot$lane [net_named "no_free_slot\\\[$lane\\\]"]
}
dict set signals discard_data  [net_named discard_data_event]
dict set signals clear_half_a  [net_named u_csr/u_registers/_089_]
dict set signals clear_half_b  [net_named u_csr/u_registers/_093_]
dict set signals write_data6   [net_named "u_csr/write_data\\\[6\\\]"]
dict set signals read_status   [net_named u_csr/u_registers/_054_]
dict set signals read_value6   [net_named "u_csr/read_value\\\[6\\\]"]

set status_bit5 [$block findInst "u_csr/u_registers/irq_status\\\[5\\\]\$_DFF_PN0_"]
if {$status_bit5 eq "NULL"} { error "revision A has no IRQ_STATUS bit 5 register" }
dict set signals core_reset [[$status_bit5 findITerm RESET_B] getNet]

foreach key [dict keys $signals] {
  if {[driver_of [dict get $signals $key]] eq "NULL"} {
    error "net [[dict get $signals $key] getName] has no driver"
  }
}

# The search takes every load of burst_ready but grant_go's OR, which reads
# all four flags and keeps them.
set search_loads {}
foreach lane {0 1 2 3} {
  foreach iterm [[dict get $signals burst_ready$lane] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set flags 0
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      foreach other {0 1 2 3} {
        if {$net eq [dict get $signals burst_ready$other]} { incr flags }
      }
    }
    if {$flags == 4} continue
    if {[regexp {__(buf|dlygate)} [[$inst getMaster] getName]]} {
      error "burst_ready\[$lane\] is buffered at [$inst getName], which this script does not follow"
    }
    lappend search_loads [list $lane $iterm]
  }
}
if {[llength $search_loads] != 8} {
  error "expected two search loads on each burst_ready net, found [llength $search_loads]"
}

set status_loads {}
foreach iterm [[dict get $signals read_value6] getITerms] {
  if {![$iterm isOutputSignal]} { lappend status_loads $iterm }
}

# ---------------------------------------------------------------- spare cells
# Groups are named by the flow (flow/spares.tcl): spare_g<index>_<cell>_<k>,
# a tie cell spare_g<index>_tie and its nets spare_g<index>_high and _low.
proc group_of {inst} {
  upvar #0 spare_prefix prefix
  if {![regexp "^${prefix}g(\\d+)_" [$inst getName] -> index]} { return "" }
  return $index
}

proc tie_net {net} {
  upvar #0 spare_prefix prefix
  return [expr {$net ne "NULL" && [regexp "^${prefix}g\\d+_(high|low)\$" [$net getName]]}]
}

# A logic spare is free while every input is on its group's tie nets and the
# output drives nothing.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} { return 0 }
    if {![tie_net $net]} { return 0 }
  }
  return 1
}

set spares [dict create]
foreach inst [$block getInsts] {
  if {[group_of $inst] eq ""} continue
  dict lappend spares [[$inst getMaster] getName] $inst
}

set taken [dict create]
proc nearest_spare {master point} {
  upvar #0 spares spares taken taken
  lassign $point px py
  set best NULL
  set best_distance 1e12
  foreach inst [dict get $spares sky130_fd_sc_hd__$master] {
    if {[dict exists $taken [$inst getName]] || ![spare_free $inst]} continue
    lassign [center_of $inst] x y
    set distance [expr {hypot($x - $px, $y - $py)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "no free spare $master left" }
  dict set taken [$best getName] 1
  return $best
}

# ---------------------------------------------------------------- anchors
set arbiter_anchor [centroid [lmap load $search_loads { [lindex $load 1] getInst }]]
set status_drivers {}
foreach key {discard_data clear_half_a clear_half_b write_data6 read_status read_value6} {
  lappend status_drivers [[driver_of [dict get $signals $key]] getInst]
}
set status_anchor [centroid $status_drivers]

# ---------------------------------------------------------------- status flop
# The sticky bit must take every clk_core edge, so its flop hangs below
# buffers of the clk_core tree with no clock gate above it, and it keeps
# its place in its scan chain.
proc clock_path {inst} {
  upvar #0 clock_port clock_port
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $clock_port} { return $path }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {__(clkbuf|clkdlybuf4s\d+|buf|clkinv|inv)_\d+$} $master]} { return "" }
    lappend path "[$cell getName] ($master)"
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

proc in_chain {inst} {
  set scan_in [[$inst findITerm SCD] getNet]
  set scan_out [[$inst findITerm Q] getNet]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { return 0 }
  if {[driver_of $scan_in] eq "NULL" && [llength [$scan_in getBTerms]] == 0} { return 0 }
  if {[llength [$scan_out getBTerms]] > 0} { return 1 }
  foreach iterm [$scan_out getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
  }
  return 0
}

set flop NULL
set flop_distance 1e12
foreach inst [dict get $spares sky130_fd_sc_hd__sdfrtp_1] {
  if {![tie_net [[$inst findITerm D] getNet]] || ![tie_net [[$inst findITerm RESET_B] getNet]]} continue
  if {![in_chain $inst] || [clock_path $inst] eq ""} continue
  lassign [center_of $inst] x y
  lassign $status_anchor px py
  set distance [expr {hypot($x - $px, $y - $py)}]
  if {$distance < $flop_distance} {
    set flop $inst
    set flop_distance $distance
  }
}
if {$flop eq "NULL"} { error "no spare flop on a clk_core leaf and in a scan chain" }
dict set taken [$flop getName] 1

set flop_path [clock_path $flop]
if {$flop_path eq ""} { error "[$flop getName] is not clocked by the clk_core tree" }
puts "eco: status flop [$flop getName], clock through [join $flop_path {, }]"
puts $summary "status_flop [$flop getName] group [group_of $flop] [format %.1f $flop_distance] um"
puts $summary "status_flop_clock [join $flop_path {, }]"

# ---------------------------------------------------------------- new logic
# Arbiter: request[n] = burst_ready[n] & (no_free_slot[n] | none urgent),
# taken by a multiplexer on none urgent between burst_ready[n] and
# urgent[n], one level after the OR of the urgent lanes.
# Status: next = discard_data | (status & ~(clear term & write_data[6])),
# and the read multiplexer takes the bit where IRQ_STATUS is read, since
# revision A reads 0 there.
set gates {}
foreach lane {0 1 2 3} {
  lappend gates [list nand2_2 arbiter A burst_ready$lane B no_free_slot$lane Y not_urgent$lane]
}
lappend gates [list nand2_2 arbiter A not_urgent0 B not_urgent1 Y urgent_low]
lappend gates [list nand2_2 arbiter A not_urgent2 B not_urgent3 Y urgent_high]
lappend gates [list nor2_2  arbiter A urgent_low B urgent_high Y none_urgent]
foreach lane {0 1 2 3} {
  lappend gates [list inv_2   arbiter A not_urgent$lane Y urgent$lane]
  lappend gates [list mux2_2  arbiter A0 urgent$lane A1 burst_ready$lane S none_urgent X request$lane]
}
lappend gates [list nand2_2 status A clear_half_a B clear_half_b Y not_clear_select]
lappend gates [list inv_2   status A not_clear_select Y clear_select]
lappend gates [list nand2_2 status A clear_select B write_data6 Y not_clear]
lappend gates [list nand2_2 status A discard_status B not_clear Y not_held]
lappend gates [list inv_2   status A discard_data Y no_discard]
lappend gates [list nand2_2 status A no_discard B not_held Y status_next]
lappend gates [list mux2_2  status A0 read_value6 A1 discard_status S read_status X read_value6_b]
if {[llength $gates] > 30} { error "[llength $gates] gates exceed the 30 of a metal-only revision B" }

# The flop's output is named as the RTL register, which its scan chain net
# becomes.
dict set signals discard_status [[$flop findITerm Q] getNet]
set chain_net_name [[dict get $signals discard_status] getName]
[dict get $signals discard_status] rename "u_csr/u_registers/irq_status\\\[6\\\]"

# ---------------------------------------------------------------- spare choice
# Pins that stay where they are, for each signal: the existing pins of a
# net, less the loads that move, and the loads and flop that new nets take.
set moving [dict create]
foreach load $search_loads { dict set moving [lindex $load 1] 1 }
foreach iterm $status_loads { dict set moving $iterm 1 }
set fixed [dict create]
dict for {key net} $signals {
  foreach iterm [$net getITerms] {
    if {[dict exists $moving $iterm] || !([$iterm isInputSignal] || [$iterm isOutputSignal])} continue
    dict lappend fixed $key [center_of [$iterm getInst]]
  }
}
foreach load $search_loads {
  lassign $load lane iterm
  dict lappend fixed request$lane [center_of [$iterm getInst]]
}
foreach iterm $status_loads {
  dict lappend fixed read_value6_b [center_of [$iterm getInst]]
}
dict lappend fixed status_next [center_of $flop]

# Half-perimeter of the signals that the given gates touch, with each gate
# on its spare in place
proc wire_cost {indices place} {
  upvar #0 gates gates fixed fixed
  set keys {}
  foreach index $indices {
    foreach {pin key} [lrange [lindex $gates $index] 2 end] {
      if {$key ni $keys} { lappend keys $key }
    }
  }
  set total 0.0
  foreach key $keys {
    set points [expr {[dict exists $fixed $key] ? [dict get $fixed $key] : {}}]
    dict for {index inst} $place {
      if {$key in [lrange [lindex $gates $index] 2 end]} { lappend points [center_of $inst] }
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return $total
}

# Each gate starts on the free spare nearest its cluster's anchor. Gates
# then move to another free spare of their cell within the reach, or swap
# with a gate of the same cell, while that shortens the nets they touch.
set search_reach 250.0
set place [dict create]
set candidates [dict create]
for {set index 0} {$index < [llength $gates]} {incr index} {
  lassign [lindex $gates $index] master cluster
  set anchor [expr {$cluster eq "arbiter" ? $arbiter_anchor : $status_anchor}]
  dict set place $index [nearest_spare $master $anchor]
  if {![dict exists $candidates $master,$cluster]} {
    lassign $anchor ax ay
    set near {}
    foreach inst [dict get $spares sky130_fd_sc_hd__$master] {
      if {![spare_free $inst] || $inst eq $flop} continue
      lassign [center_of $inst] x y
      if {hypot($x - $ax, $y - $ay) <= $search_reach} { lappend near $inst }
    }
    dict set candidates $master,$cluster $near
  }
}

set start_cost [wire_cost [dict keys $place] $place]
for {set round 0} {$round < 8} {incr round} {
  set improved 0
  for {set index 0} {$index < [llength $gates]} {incr index} {
    lassign [lindex $gates $index] master cluster
    set holder [dict create]
    dict for {other inst} $place { dict set holder $inst $other }
    foreach inst [dict get $candidates $master,$cluster] {
      set current [dict get $place $index]
      if {$inst eq $current} continue
      set trial $place
      set touched [list $index]
      dict set trial $index $inst
      if {[dict exists $holder $inst]} {
        set other [dict get $holder $inst]
        dict set trial $other $current
        lappend touched $other
      }
      if {[wire_cost $touched $trial] < [wire_cost $touched $place] - 1e-6} {
        set place $trial
        set holder [dict create]
        dict for {other spare} $place { dict set holder $spare $other }
        set improved 1
      }
    }
  }
  if {!$improved} break
}
puts $summary [format "wire_estimate %.0f um from %.0f um" [wire_cost [dict keys $place] $place] $start_cost]

# ---------------------------------------------------------------- rewiring
proc signal {key} {
  upvar #0 signals signals
  if {![dict exists $signals $key]} {
    dict set signals $key [odb::dbNet_create [ord::get_db_block] revb_$key]
  }
  return [dict get $signals $key]
}

# Every pin of a spare that changes net, and each net it leaves or joins,
# is recorded for the route.
set changed_nets [dict create]
proc note_net {net} {
  upvar #0 changed_nets changed_nets
  if {$net ne "NULL"} { dict set changed_nets [$net getName] $net }
}

# The tie nets are dont_touch, like the spares, and stay so.
set edits {}
proc rewire {iterm net} {
  upvar #0 edits edits
  set old [$iterm getNet]
  lappend edits [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
                      [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
  note_net $old
  if {$old ne "NULL"} {
    set keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $keep
  }
  $iterm connect $net
  note_net $net
}

set used {}
for {set index 0} {$index < [llength $gates]} {incr index} {
  set pins [lassign [lindex $gates $index] master cluster]
  set inst [dict get $place $index]
  $inst setDoNotTouch 0
  foreach {pin key} $pins {
    rewire [$inst findITerm $pin] [signal $key]
  }
  $inst setDoNotTouch 1
  lassign [center_of $inst] x y
  lassign [expr {$cluster eq "arbiter" ? $arbiter_anchor : $status_anchor}] ax ay
  lappend used [list $inst $cluster [lindex $pins end] [expr {hypot($x - $ax, $y - $ay)}]]
}

# Only D and the reset of the flop change. Its clock, scan input and scan
# enable stay.
set keep [$flop isDoNotTouch]
$flop setDoNotTouch 0
rewire [$flop findITerm D] [signal status_next]
rewire [$flop findITerm RESET_B] [dict get $signals core_reset]
$flop setDoNotTouch $keep
note_net [[$flop findITerm Q] getNet]

foreach load $search_loads {
  lassign $load lane iterm
  rewire $iterm [signal request$lane]
}
foreach iterm $status_loads {
  rewire $iterm [signal read_value6_b]
}

# ---------------------------------------------------------------- report
set by_master [dict create]
set by_group  [dict create]
foreach entry $used {
  lassign $entry inst cluster output distance
  dict incr by_master [[$inst getMaster] getName]
  dict lappend by_group [group_of $inst] [[$inst getMaster] getName]
  lassign [center_of $inst] x y
  puts $summary [format "gate %-24s %-8s %-30s %7.1f %7.1f %6.1f um" \
    revb_$output $cluster [$inst getName] $x $y $distance]
}
dict incr by_master [[$flop getMaster] getName]
dict lappend by_group [group_of $flop] [[$flop getMaster] getName]
puts $summary "gates [llength $used]"
dict for {master count} $by_master {
  puts $summary "cells $master $count"
}
foreach index [lsort -integer [dict keys $by_group]] {
  puts $summary "group ${spare_prefix}g$index [join [lsort [dict get $by_group $index]] { }]"
}
puts "eco: [llength $used] gates and 1 flop from [dict size $by_group] spare groups"

# ---------------------------------------------------------------- li1 of the vias
# A pin is reached by an mcon via whose li1 enclosure may stand a few tens
# of nanometres outside the pin. Rerouting a net moves or drops such vias,
# which would change li1, so the li1 boxes of the old vias are kept and put
# back below.
proc li1_boxes {wire} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set boxes {}
  set layer ""
  set point {}
  while {1} {
    set code [$decoder next]
    if {$code == $odb::dbWireDecoder_END_DECODE} break
    if {$code == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set point {}
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      if {$layer eq "li1" && [llength $point] > 0} {
        error "net [[$wire getNet] getName] has a wire on li1"
      }
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$code in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$code == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      lassign $point x y
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ne "li1"} continue
        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      set layer [expr {$layer eq [[$via getBottomLayer] getName] ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
    } elseif {$code == $odb::dbWireDecoder_RECT && $layer eq "li1"} {
      error "net [[$wire getNet] getName] has a patch on li1"
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $boxes
}

# The pin under a box, and whether the pin's li1 rectangles cover the box.
# The box is cut at every rectangle edge, and each piece must lie in one.
proc pin_under {box iterms} {
  lassign $box x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  foreach iterm $iterms {
    set rects {}
    set found 0
    foreach pair [$iterm getGeometries] {
      lassign $pair layer rect
      if {[$layer getName] ne "li1"} continue
      set edges [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      lappend rects $edges
      lassign $edges rx0 ry0 rx1 ry1
      if {$cx >= $rx0 && $cx <= $rx1 && $cy >= $ry0 && $cy <= $ry1} { set found 1 }
    }
    if {!$found} continue
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach edges $rects {
      lassign $edges rx0 ry0 rx1 ry1
      foreach x [list $rx0 $rx1] { if {$x > $x0 && $x < $x1} { lappend xs $x } }
      foreach y [list $ry0 $ry1] { if {$y > $y0 && $y < $y1} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set inside 1
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
      foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
        set mx [expr {($xa + $xb) / 2.0}]
        set my [expr {($ya + $yb) / 2.0}]
        set covered 0
        foreach edges $rects {
          lassign $edges rx0 ry0 rx1 ry1
          if {$mx >= $rx0 && $mx <= $rx1 && $my >= $ry0 && $my <= $ry1} { set covered 1 }
        }
        if {!$covered} { set inside 0 }
      }
    }
    return [list $iterm $inside]
  }
  return {}
}

set old_li1 {}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    foreach box [li1_boxes [$net getWire]] {
      lappend old_li1 $box
    }
  }
}

# ---------------------------------------------------------------- nets to route
# A net that lost or gained a pin loses its whole wire, since a wire left on
# a pin that changed net would short. Tie nets left with their tie cell
# alone need no wire.
set route_nets {}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend route_nets $name
  }
}
puts $summary "nets_changed [dict size $changed_nets]"
puts $summary "nets_routed [llength $route_nets]"
foreach {file names} [list eco_nets.txt $route_nets eco_changed.txt [concat [dict keys $changed_nets] $chain_net_name] \
                            eco_edits.txt [lmap edit $edits { join $edit " " }]] {
  set handle [open $revb_dir/$file w]
  puts $handle [join $names \n]
  close $handle
}

# ---------------------------------------------------------------- route
# The router runs in a scratch session on the patched DEF, where every other
# net is held as fixed metal (flow/held_wires.py). Only the wires of the
# changed nets come back.
write_def $revb_dir/eco_patched.def
set lefs [list $tech_lef $cell_lef]
foreach master $sram_masters {
  lappend lefs $views_dir/$master.lef
}
set start [clock seconds]
exec openroad -python -exit flow/held_wires.py route $revb_dir/eco_patched.def $revb_dir/eco_nets.txt \
  $revb_dir/eco_routed.odb $eco_threads $revb_dir revb $min_routing_layer-$max_routing_layer \
  $min_clock_layer-$max_routing_layer $antenna_margin li1 - {*}$lefs >@ stdout 2>@ stderr
puts $summary "route_seconds [expr {[clock seconds] - $start}]"

set drc $revb_dir/revb_route_drc.rpt
set violations 0
if {[file exists $drc]} {
  set handle [open $drc]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type*" $line]} { incr violations }
  }
  close $handle
}
puts $summary "route_violations $violations"
if {$violations > 0} {
  puts "eco: WARNING the route left $violations violations (see $drc)"
}

# Only the routed nets have wires in the scratch session, so its antenna
# report covers exactly them.
set antenna_nets 0
set handle [open $revb_dir/revb_route_antennas.rpt]
while {[gets $handle line] >= 0} {
  if {[string match "Net:*" $line]} { incr antenna_nets }
}
close $handle
puts $summary "route_antenna_nets $antenna_nets"
if {$antenna_nets > 0} {
  puts "eco: WARNING $antenna_nets routed nets break an antenna rule (see $revb_dir/revb_route_antennas.rpt)"
}

# ---------------------------------------------------------------- wires back
set routed [odb::dbDatabase_create]
odb::read_db $routed $revb_dir/eco_routed.odb
set routed_block [[$routed getChip] getBlock]
foreach name $route_nets {
  set source [[$routed_block findNet $name] getWire]
  if {$source eq "NULL"} { error "the router left $name without a wire" }
  copy_wire $source [$block findNet $name]
}
odb::dbDatabase_destroy $routed

# Every pin of a changed net, old or new
set changed_pins {}
dict for {name net} $changed_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { lappend changed_pins $iterm }
  }
}

# A new via's li1 must lie inside its pin, or the layer would change.
set new_li1 {}
foreach name $route_nets {
  foreach box [li1_boxes [[$block findNet $name] getWire]] {
    if {$box in $old_li1} continue
    lassign [pin_under $box $changed_pins] iterm inside
    if {$iterm eq "" || !$inside} {
      error "a new via's li1 box $box of net $name leaves its pin"
    }
  }
}

# An old box that stands outside its pin goes back as a li1 patch on the
# pin's net now, which gives revision A's li1 exactly.
set patches 0
foreach box $old_li1 {
  lassign [pin_under $box $changed_pins] iterm inside
  if {$iterm eq ""} { error "no pin under the old via's li1 box $box" }
  if {$inside} continue
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set net [$iterm getNet]
  set encoder [odb::new_dbWireEncoder]
  if {[$net getWire] eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append [$net getWire]
  }
  $encoder newPath [[ord::get_db_tech] findLayer li1] ROUTED
  $encoder addPoint $x $y
  $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
  $encoder end
  odb::delete_dbWireEncoder $encoder
  incr patches
}
puts $summary "li1_boxes_kept $patches"
puts "eco: [llength $old_li1] li1 boxes of old vias, $patches outside their pin kept as patches"

# ---------------------------------------------------------------- outputs
write_db  $revb_dir/6_final.odb
write_def $revb_dir/6_final.def
write_verilog -remove_cells [concat $filler_cells $decap_cells] $revb_dir/6_final.v
write_sdc -no_timestamp $revb_dir/6_final.sdc

# Every net outside the change must keep its wire opcode by opcode, and
# every special net its shapes.
exec openroad -python -exit flow/held_wires.py compare $input_db $revb_dir/6_final.odb \
  $revb_dir/eco_changed.txt $revb_dir/eco_wires.rpt >@ stdout 2>@ stderr
close $summary
