# ============================================================================
# eco.tcl  Timing repair on the routed block, on extracted parasitics
# ============================================================================

# The routed block is extracted at each corner, as sign-off does, and setup,
# hold and the electrical limits are repaired on those parasitics. Only new
# and resized cells move.

source flow/rsm.cfg.tcl
set eco_round [expr {[info exists ::env(RSM_ECO_ROUND)] ? $::env(RSM_ECO_ROUND) : 1}]
set eco_tag   5_eco_$eco_round
set input_db  $build_dir/${eco_tag}_input.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/clocks.tcl
source flow/layout_edits.tcl
set_thread_count $route_thread_count

# ---------------------------------------------------------------- rounds
# What each round does is set in flow/rsm.cfg.tcl (eco_rounds). A round
# whose route is whole routes the whole block again from its guides; one
# whose route is held routes only the nets it changed, with every other
# wire held as it is (flow/held_route.tcl). Round n writes 5_eco_n.odb.
# A round after the table's last repeats the last, with the diodes of
# clock nets sized to their ratio (below): make runs such rounds only while
# the round before them leaves antenna nets. Run r5's sixth round left
# three, on a layout whose placement differed from run r4's by the
# orientation of three spare flops.
set eco_last_round [lindex [lsort -integer [dict keys $eco_rounds]] end]
set eco_sized 0
if {[dict exists $eco_rounds $eco_round]} {
  set eco_plan [dict get $eco_rounds $eco_round]
} elseif {$eco_round > $eco_last_round} {
  set eco_plan [dict get $eco_rounds $eco_last_round]
  set eco_sized 1
} else {
  error "ECO round $eco_round is not in eco_rounds"
}
set eco_trim     [dict get $eco_plan trim]
set eco_repair   [dict get $eco_plan repair]
set eco_antennas [dict get $eco_plan antennas]
set eco_held     [expr {[dict get $eco_plan route] eq "held"}]
if {[dict get $eco_plan route] ni {whole held}} {
  error "ECO round $eco_round: unknown route [dict get $eco_plan route]"
}
if {$eco_repair ni {0 1 split}} {
  error "ECO round $eco_round: unknown repair $eco_repair"
}
if {$eco_antennas ni {none repair reroute diodes} || ($eco_antennas eq "repair") == $eco_held} {
  error "ECO round $eco_round: antennas $eco_antennas does not go with a [dict get $eco_plan route] route"
}
set eco_output 5_eco_$eco_round.odb
if {$eco_held} {
  set eco_setup_margin $eco_held_setup_margin
  set eco_hold_margin  $eco_held_hold_margin
  source flow/held_route.tcl
}
# A route that keeps every other wire as a start, instead of holding it,
# settled with over 300 violations in the crowded tracker beside u_sack, and
# the nets it added there came out long (run record ECO: a second round,
# routes kept, and the clock branches set after routing). For bring-up,
# RSM_ECO_KEEP_WIRES=1 does so in a whole round, with rounds of routing
# again the nets that the router's report names and antenna rounds on the
# routed wires.
set eco_keep_wires [expr {[info exists ::env(RSM_ECO_KEEP_WIRES)] && $::env(RSM_ECO_KEEP_WIRES)}]
set eco_ripup_rounds   [expr {$eco_keep_wires ? 3 : 0}]
set eco_antenna_rounds [expr {$eco_keep_wires ? 2 : 0}]

# A repair buffer drives a net that is routed only after the repair, on
# the estimate's length. The slew repair of run s5 left a clkbuf_1 in front
# of tracker loads whose net the ECO's route lengthened, and it then drove
# them at 5 ns of slew (run record ECO: setup lost in the ECO's route), so
# the ECO's repair takes no buffer of the smallest drive.
set eco_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
foreach master $eco_dont_use {
  set_dont_use [get_lib_cells */$master]
}

# The router stops when a pin has no access point left beside the wires
# it keeps (DRT-1231, on tracker reset pins in runs s1, e3 and e4). The wires
# of that pin's net then go as well and the route starts again; a pin
# named a second time, or one whose net has no wire, frees every net of
# its cell. The log of each attempt is kept in the reports.
set eco_access_retries 12
rename route_and_count route_and_count_once
proc route_with_retries {pass iterations} {
  upvar #0 reports reports eco_access_retries retries
  set block [ord::get_db_block]
  set named [dict create]
  for {set attempt 0} {1} {incr attempt} {
    set log $reports/${pass}_attempt_$attempt.log
    if {![catch {tee -file $log [list route_and_count_once $pass $iterations]} result]} {
      return $result
    }
    if {$result ne "DRT-1231" || $attempt >= $retries} {
      error "route $pass: $result (see $log)"
    }
    set source [open $log]
    set text [read $source]
    close $source
    set pins [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$pins eq ""} {
      error "route $pass: DRT-1231 without a pin name in $log"
    }
    foreach {line pin} $pins {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst NULL
      foreach candidate [list $inst_name [string map {\\ {}} $inst_name]] {
        if {[set inst [$block findInst $candidate]] ne "NULL"} break
      }
      if {$inst eq "NULL"} {
        error "route $pass: no cell $inst_name for the pin of DRT-1231"
      }
      dict incr named $pin
      set mterm [string range $pin [expr {[string last / $pin] + 1}] end]
      set freed {}
      foreach scope {pin cell} {
        if {$scope eq "pin" && [dict get $named $pin] > 1} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
          if {$scope eq "pin" && [[$iterm getMTerm] getName] ne $mterm} continue
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend freed [$net getName]
          }
        }
        if {[llength $freed] > 0} break
      }
      if {[llength $freed] == 0} {
        error "route $pass: $pin has no access point with every wire of its cell taken out (see $log)"
      }
      puts "eco: route $pass attempt $attempt: $pin has no access point, wires of [llength $freed] nets taken out: $freed"
    }
  }
}

# Around the wires it keeps, the router settles with violations left in the
# crowded tracker and east corridor (937 after 16 passes in run e4, where
# the first route of the block had ended clean). The nets that its report
# names can then lose their wires and be routed again.
set eco_ripup_iterations 10
proc route_and_count {pass iterations} {
  upvar #0 reports reports eco_ripup_rounds rounds eco_ripup_iterations ripup_iterations
  set block [ord::get_db_block]
  set count [route_with_retries $pass $iterations]
  set report $reports/${pass}_drc.rpt
  for {set round 1} {$count > 0 && $round <= $rounds} {incr round} {
    set source [open $report]
    set text [read $source]
    close $source
    set freed [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      set net NULL
      foreach candidate [list $name [string map {\\ {}} $name]] {
        if {[set net [$block findNet $candidate]] ne "NULL"} break
      }
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set freed [$net getName] 1
      }
    }
    puts "eco: route $pass: $count violations, wires of [dict size $freed] nets named in them taken out (round $round)"
    if {[dict size $freed] == 0} break
    set count [route_with_retries ${pass}_ripup_$round $ripup_iterations]
    set report $reports/${pass}_ripup_${round}_drc.rpt
  }
  return $count
}

set block   [ord::get_db_block]
set reports $build_dir/reports

# The input's parasitics come from flow/eco_extract.tcl, run in a session
# of its own, since extraction changes the wires that the router reads
# again here. The block is extracted again only after its last route.
proc extract_corners {tag} {
  upvar #0 corners corners extraction_rules rules build_dir build_dir
  foreach scene [dict keys $corners] {
    extract_parasitics -ext_model_file [dict get $rules $scene]
    write_spef $build_dir/${tag}_$scene.spef
  }
  foreach scene [dict keys $corners] {
    read_spef -corner $scene $build_dir/${tag}_$scene.spef
    file delete $build_dir/${tag}_$scene.spef
  }
}

proc slack_line {tag} {
  return [format "eco: %-7s setup %.3f ns (total %.3f), hold %.3f ns (total %.3f)" $tag \
            [sta::worst_slack -max] [sta::total_negative_slack -max] \
            [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# ---------------------------------------------------------------- before
foreach scene [dict keys $corners] {
  read_spef -corner $scene $build_dir/${eco_tag}_input_$scene.spef
}
set summary [open $reports/${eco_tag}_summary.rpt w]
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
set antenna_before [check_antennas -report_file $reports/${eco_tag}_antennas_before.rpt]
set diodes 0
# A held round routes only the nets it changed, and each diode is a new
# cell among the routed wires whose held wires over it must be routed
# again: run t9's fourth round put 334 diodes of repair_antennas beside the
# gates of 57 nets, which freed 484 more nets, and the route of those 839
# nets among the held metal did not settle (over 1,000 violations after 15
# passes). With antennas reroute, the signal nets that break the rule are
# routed again, and the scratch route changes layer near their gates
# (repair_antennas -jumper_only, flow/held_wires.py); a clock net cannot
# change layer that way in a route of its own (run t9's third round left
# clk_south_west_0_net at a met3 side-area ratio of 1,371 against 400 at
# clk_level2_83/A), so each of its gates that breaks the rule gets one
# diode beside it. With antennas diodes, every gate that breaks the rule
# gets one, and every SRAM pin a buffer. A diode or buffer starts at its
# pin and is legalised with the other new cells.
#
# A round after the table's last sizes the diodes of clock nets: each gate
# of a clock net that breaks the rule gets as many diodes as its worst
# layer needs. The ECO's route keeps a clock net's wires, so its ratio
# stays, and the required ratio grows with the diffusion on the net along
# the layer's PWL in the technology LEF (400 per um2 on the metal side
# areas of sky130hd, 174 for each diode_2 of 0.4347 um2). In a trial on
# run r5's sixth round, clk_south_west_0_net's met3 ratio of 5,588 needed
# 3,643 with six diodes, 4,339 with ten (one diode a round beside each of
# its two gates), and passed with sixteen more at once. A gate of a signal
# net still gets one diode a round: in a first trial, six at once beside
# net488's gate moved two of the held nets routed again over them into
# violation, while one a round cleared net488 in the next round. With
# sized clock diodes the trial's rounds 7 to 9 left 2, 1 and 0 antenna
# nets: u_tracker/request_tag[1] kept a met1 limit of 400, the value with
# no diffusion, until its fifth diode, as the earlier ones joined the net
# above met1. The margin of 10% covers the metal of the diodes' own
# connections.
set sized_diode_margin 10
proc antenna_pwl_slopes {tech_lef} {
  # Slope of the last piece of each layer's diffusion PWL, by kind.
  set handle [open $tech_lef]
  set layer ""
  set slopes [dict create]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set layer $name }
    if {[regexp {^\s*(ANTENNADIFF(?:SIDE)?AREARATIO)\s+PWL\s+(.*);} $line -> kind points]} {
      set pairs [regexp -all -inline {\(\s*[-0-9.e]+\s+[-0-9.e]+\s*\)} $points]
      if {[llength $pairs] < 2} { error "antenna: unreadable PWL of $layer in $tech_lef: $line" }
      lassign [string map {( {} ) {}} [lindex $pairs end-1]] d1 r1
      lassign [string map {( {} ) {}} [lindex $pairs end]] d2 r2
      dict set slopes $layer $kind [expr {($r2 - $r1) / ($d2 - $d1)}]
    }
  }
  close $handle
  return $slopes
}
proc master_pin_diff_area {cell_lef master pin} {
  # ANTENNADIFFAREA of one pin of one cell, read line by line.
  set handle [open $cell_lef]
  set in_master 0
  set in_pin 0
  set area ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} { set in_master [expr {$name eq $master}] }
    if {$in_master && [regexp {^\s*PIN\s+(\S+)} $line -> name]} { set in_pin [expr {$name eq $pin}] }
    if {$in_master && $in_pin && [regexp {^\s*ANTENNADIFFAREA\s+([0-9.]+)} $line -> area]} break
  }
  close $handle
  if {$area eq ""} { error "antenna: no ANTENNADIFFAREA for $master/$pin in $cell_lef" }
  return $area
}
set antenna_route {}
set sized_diodes [dict create]
set wire_pins [dict create]
if {$eco_antennas in {reroute diodes}} {
  if {$eco_sized} {
    set pwl_slopes [antenna_pwl_slopes $tech_lef]
    set diode_area [master_pin_diff_area $cell_lef $antenna_diode DIODE]
  }
  set handle [open $reports/${eco_tag}_antennas_before.rpt]
  set text [split [read $handle] \n]
  close $handle
  set net NULL
  set pin ""
  set layer ""
  set ratio ""
  set guarded [dict create]
  foreach line $text {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
      if {$net eq "NULL"} { error "the antenna report names $name, which the block does not have" }
      if {$eco_antennas eq "reroute" && [$net getSigType] ne "CLOCK"} { lappend antenna_route [$net getName] }
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^\s+(?:Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[string match *VIOLATED* $line] && $net ne "NULL"
              && ($eco_antennas eq "diodes" || [$net getSigType] eq "CLOCK")} {
      dict set guarded $pin $net
      if {$eco_sized && [$net getSigType] eq "CLOCK"} {
        if {![regexp {Required ratio:\s+([0-9.]+)\s+\((Gate area|Side area)\)} $line -> required kind]} {
          error "antenna: unread violation of $pin on $layer: $line"
        }
        set kind [expr {$kind eq "Side area" ? "ANTENNADIFFSIDEAREARATIO" : "ANTENNADIFFAREARATIO"}]
        if {![dict exists $pwl_slopes $layer $kind]} { error "antenna: $tech_lef gives $layer no $kind" }
        set gain [expr {[dict get $pwl_slopes $layer $kind] * $diode_area}]
        set count [expr {max(1, int(ceil(($ratio * (1 + $sized_diode_margin / 100.0) - $required) / $gain)))}]
        # Gates that report the same ratio on the same layer of one net
        # hang on the same wire, and a diode beside any of them adds to its
        # diffusion, so they share the count.
        dict lappend wire_pins [list [$net getName] $layer $ratio $count] $pin
      }
    }
  }
  dict for {wire pins} $wire_pins {
    lassign $wire name layer ratio count
    set share [expr {int(ceil(double($count) / [llength $pins]))}]
    foreach pin $pins {
      if {![dict exists $sized_diodes $pin] || [dict get $sized_diodes $pin] < $share} {
        dict set sized_diodes $pin $share
      }
    }
    puts "eco: $name on $layer at ratio $ratio wants $count diodes, $share beside each of [llength $pins] gates"
  }
  set antenna_buffers 0
  dict for {pin net} $guarded {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "the antenna report names pin $pin, whose cell the block does not have" }
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    if {$iterm eq "NULL"} { error "the antenna report names pin $pin, which its cell does not have" }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
      # An SRAM input has 0.06 um2 of gate, and the nets to them that
      # break the rule run 400 to 700 um on met4 from a buffer north or
      # south of the SRAM, with 20 to 50 diodes on them already (run t9's
      # fifth round: met4 side-area ratios of 11,000 to 19,000 against
      # 7,000 to 14,000). A buffer beside the pin takes the long wire on a
      # gate twelve times larger and drives the pin over a short one.
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_buffer] \
                    eco${eco_round}_antenna_buffer_$antenna_buffers]
      set short [odb::dbNet_create $block eco${eco_round}_antenna_net_$antenna_buffers]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $iterm disconnect
      $iterm connect $short
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $short
      puts "eco: buffer [$buffer getName] on net [$net getName] ahead of $pin"
      incr antenna_buffers
      continue
    }
    set count [expr {[dict exists $sized_diodes $pin] ? [dict get $sized_diodes $pin] : 1}]
    for {set k 0} {$k < $count} {incr k} {
      set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] eco${eco_round}_antenna_$diodes]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      puts "eco: diode [$diode getName] on net [$net getName] beside $pin"
      incr diodes
    }
  }
  puts $summary "antenna_buffers $antenna_buffers"
  puts $summary "antenna_nets_routed_again [llength $antenna_route]"
} elseif {$eco_antennas eq "repair"} {
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  if {[catch {repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin -allow_congestion} message]} {
    foreach inst [$block getInsts] {
      if {![dict exists $before [$inst getName]]} { odb::dbInst_destroy $inst }
    }
    puts "eco: WARNING the antenna repair stopped ($message)"
    puts $summary "antenna_repair_stopped $message"
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { incr diodes }
  }
}
puts "eco: $antenna_before antenna nets on the routed wires, $diodes diodes"
puts $summary "antenna_nets_before $antenna_before"
puts $summary "diodes $diodes"

if {!$eco_held} {
  global_route -start_incremental
}

# ---------------------------------------------------------------- clock branches
# Insertion at most 3.5 ns and skew at most 0.6 ns on clk_core with the
# late derate (specification, Clock tree), each kept 0.03 ns inside.
source flow/clock_trim.tcl
if {$eco_trim} {
  set trimmed [trim_clock_branches 3.5 0.6 0.03 $reports/${eco_tag}_clock_trim.rpt]
  puts $summary "clock_branches_moved $trimmed"
}

# ---------------------------------------------------------------- timing
set_placement_padding -masters $tie_master -left $place_pad_tie -right $place_pad_tie
# A round whose repair is split also rebuilds the slow OR gates of failing
# paths (flow/or_split.tcl) and repairs setup without pin swaps: run r10's
# sixth round stopped in a pin swap (a crash in GlobalRouter::addDirtyNet
# on the swapped pin's net).
if {$eco_repair ne "0"} {
  set setup_options {}
  repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
  if {$eco_repair eq "split"} {
    source flow/or_split.tcl
    set split [split_slow_ors $eco_split_margin eco$eco_round $reports/${eco_tag}_or_split.rpt]
    puts "eco: $split OR gates rebuilt from NOR and NAND"
    puts $summary "or_gates_split $split"
    set setup_options {-skip_pin_swap}
  }
  repair_timing -setup -setup_margin $eco_setup_margin {*}$setup_options
  repair_timing -hold -hold_margin $eco_hold_margin
  repair_timing -setup -setup_margin $eco_setup_margin {*}$setup_options
}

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
set moved_cells {}
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match DECAP_* $name]} continue
  set moved 1
  if {[dict exists $snapshot $name]} {
    lassign [dict get $snapshot $name] master location orient pins
    set moved [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] \
                     || $orient ne [$inst getOrient]}]
    if {!$moved && $pins eq [pin_nets $inst]} continue
  }
  incr changed_cells
  if {$moved} {
    lappend moved_cells $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
    continue
  }
  # A cell that stayed where it was but has a pin on another net changes
  # only that pin's old and new nets: an SRAM pin moved behind an antenna
  # buffer would otherwise route every net of the SRAM again (run t9's
  # fifth round: 326 nets, with five new antenna nets on SRAM pins).
  foreach {pin old_name} $pins {pin new_name} [pin_nets $inst] {
    if {$old_name eq $new_name} continue
    foreach net_name [list $old_name $new_name] {
      set net [$block findNet $net_name]
      if {$net_name ne "" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net_name $net
      }
    }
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
puts "eco: $changed_cells cells new, resized or moved ([llength $moved_cells] placed anew), $removed removed, [dict size $nets] nets to route again"
puts $summary "cells_changed $changed_cells"
puts $summary "cells_placed [llength $moved_cells]"
puts $summary "cells_removed $removed"
puts $summary "nets_rerouted [dict size $nets]"

if {$eco_held} {
  # The changed nets are routed with every other wire held; held nets with
  # low metal over a cell placed anew are routed again with them, since
  # that metal would block the cell's pins.
  insert_decap
  check_placement -verbose
  suppress_message ODB 383
  global_connect
  unsuppress_message ODB 383
  set route_nets {}
  dict for {name net} $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend route_nets $name }
  }
  foreach name $antenna_route {
    if {$name ni $route_nets} { lappend route_nets $name }
  }
  set held [route_held_nets $eco_tag $reports $route_nets $moved_cells $route_thread_count]
  puts "eco: held route of [dict get $held nets] nets in [dict get $held seconds] s, [dict get $held violations] violations"
  puts $summary "held_route_nets [dict get $held nets]"
  puts $summary "held_route_seconds [dict get $held seconds]"
  puts $summary "held_route_antenna_nets [dict get $held antenna_nets]"
  set violations [dict get $held violations]
  set antennas [dict create antenna_nets [check_antennas -report_file $reports/${eco_tag}_antennas.rpt]]
} else {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {!$eco_keep_wires} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  insert_decap
  check_placement -verbose
  suppress_message ODB 383
  global_connect
  unsuppress_message ODB 383

  global_route -end_incremental -allow_congestion
  set violations [route_and_count $eco_tag $eco_route_iterations]
  # The nets that the route took a new way can break the rule again, so the
  # diodes of the first repair are followed by up to two more rounds on the
  # routed wires, each with its own route.
  set antennas [repair_antenna_rounds $eco_antenna_rounds $antenna_route_iterations $eco_tag]
  if {[dict get $antennas violations] >= 0} {
    set violations [dict get $antennas violations]
  }
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted > 0} {
  write_db $build_dir/${eco_tag}_failed.odb
  error "the ECO left $unrouted unrouted nets (see $reports)"
}
write_db $build_dir/$eco_output

# ---------------------------------------------------------------- after
extract_corners ${eco_tag}_after
puts $summary [slack_line after]
puts [slack_line after]
if {$eco_trim} {
  puts $summary "clock_branches_outside [trim_measured 3.5 0.6 0.03 $reports/${eco_tag}_clock_trim_measured.rpt]"
}
puts $summary "slew_pins [sta::max_slew_violation_count]"
puts $summary "capacitance_pins [sta::max_capacitance_violation_count]"
report_check_types -max_slew -max_capacitance -violators > $reports/${eco_tag}_drv.rpt
puts $summary "violations $violations"
puts $summary "antenna_nets [dict get $antennas antenna_nets]"
if {[dict exists $antennas stopped]} { puts $summary "antenna_repair_stopped [dict get $antennas stopped]" }
close $summary
