# ============================================================================
# clock_trim.tcl  Branch delay cells set on extracted arrivals
# ============================================================================

# The tree stage chose the delay cells ahead of each level-2 buffer on the
# placement estimate. After routing, the corridor's east branches came out
# late and the north-west band early (run record Clock tree: skew after
# routing), so on the extracted block each level-2 branch of clk_core may
# lose the last cell of its delay chain or gain one more. A branch moves
# only when that brings its sinks closer to the window below the insertion
# limit. A swapped cell keeps its place and is legalised with the resized
# cells of the repair. Sourced by the ECO before its timing repair, which then sees the
# new arrivals.

# Sinks below a tree pin, with their late arrival at the slow corner (ns).
# The clk_cfg gate starts another clock and is not followed.
proc trim_sinks {pin} {
  upvar #0 cfg_gate_prefix cfg_gate_prefix
  set found {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return $found }
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    set reference [get_property $cell ref_name]
    if {[string match $cfg_gate_prefix* [get_full_name $cell]]} continue
    if {[regexp {__(clkbuf|clkdlybuf|buf|sdlclkp|dlclkp)\w*_\d+$} $reference]
        && [get_property $load lib_pin_name] in {A CLK}} {
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        lappend found {*}[trim_sinks $output]
      }
    } elseif {[get_property $load lib_pin_name] in {CLK CLK_N GATE_N clk0 clk1}} {
      lappend found [get_property $load arrival_max_rise]
    }
  }
  return $found
}

# Delay cells between a level-2 buffer and its branch buffer, nearest first
proc trim_chain {inst} {
  set chain {}
  while {1} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match clk_delay_* [$inst getName]] && ![string match clk_trim_* [$inst getName]]} break
    lappend chain $inst
  }
  return $chain
}

proc trim_branches {tag} {
  set block [ord::get_db_block]
  set branches [dict create]
  foreach inst [$block getInsts] {
    if {![string match clk_level2_* [$inst getName]]} continue
    set times [trim_sinks [get_pins [$inst getName]/X]]
    if {[llength $times] == 0} continue
    dict set branches [$inst getName] [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  set low  [tcl::mathfunc::min {*}[lmap range [dict values $branches] { lindex $range 0 }]]
  set high [tcl::mathfunc::max {*}[lmap range [dict values $branches] { lindex $range 1 }]]
  puts [format "clock trim: %-6s %d branches, sinks %.3f to %.3f ns, skew %.3f ns" \
          $tag [dict size $branches] $low $high [expr {$high - $low}]]
  return $branches
}

# ---------------------------------------------------------------- moves
# The window ends the insertion margin below the limit and is the skew
# limit less its margin wide. Each move shifts the branch by the
# slow-corner delays of the tree stage's list. A first cell on a long branch
# wire measures up to 0.25 ns more than its listed delay, from its slow
# input, but the cell or level-2 buffer that takes its place then sees the
# same input, so its listed delay is used too.
proc trim_clock_branches {insertion_limit skew_limit margin report_file} {
  upvar #0 delay_cells delay_cells
  set block [ord::get_db_block]
  set high_end [expr {$insertion_limit - $margin}]
  set low_end  [expr {$high_end - ($skew_limit - 2 * $margin)}]
  set report [open $report_file w]
  puts $report [format "window %.3f to %.3f ns at the slow corner (late arrivals)" $low_end $high_end]
  puts $report [format "%-16s %6s %8s %8s  %-44s %8s" branch sinks min max move shift]

  set branches [trim_branches before]
  set ::trim_before $branches
  set ::trim_listed [dict create]
  set moves 0
  set added 0
  dict for {name range} $branches {
    lassign $range low high count
    set inst [$block findInst $name]
    set chain [trim_chain $inst]
    set options [list [list none 0.0]]
    set last [lindex $chain 0]
    if {$last ne "" && [dict exists $delay_cells [[$last getMaster] getName]]} {
      set delay [dict get $delay_cells [[$last getMaster] getName]]
      lappend options [list [list remove $last] [expr {-$delay}]]
      foreach {master nominal} $delay_cells {
        if {$nominal < $delay} {
          lappend options [list [list swap $last $master] [expr {$nominal - $delay}]]
        }
      }
    }
    foreach {master delay} $delay_cells {
      lappend options [list [list insert $master] $delay]
    }
    set best ""
    foreach option $options {
      lassign $option move shift
      set miss [expr {max(0.0, $low_end - ($low + $shift)) + max(0.0, ($high + $shift) - $high_end)}]
      if {$best eq "" || $miss < [lindex $best 2] - 0.02
          || ($miss <= [lindex $best 2] && abs($shift) < abs([lindex $best 1]))} {
        set best [list $move $shift $miss]
      }
    }
    lassign $best move shift
    set text [lindex $move 0]
    switch -- [lindex $move 0] {
      remove {
        set cell [lindex $move 1]
        set text "remove [$cell getName] ([string map {sky130_fd_sc_hd__ {}} [[$cell getMaster] getName]])"
        set input [[$cell findITerm A] getNet]
        set output [[$cell findITerm X] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] eq $cell} continue
          $iterm disconnect
          $iterm connect $input
        }
        foreach iterm [$cell getITerms] {
          if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        }
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        incr moves
      }
      swap {
        lassign $move kind cell master
        set text "[$cell getName] to [string map {sky130_fd_sc_hd__ {}} $master]"
        $cell swapMaster [[ord::get_db] findMaster $master]
        incr moves
      }
      insert {
        set master [lindex $move 1]
        set text "insert [string map {sky130_fd_sc_hd__ {}} $master]"
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $master -load_pins [get_pins $name/A] \
          -location [list [um $x] [um $y]] -buffer_name clk_trim_$added
        incr added
        incr moves
      }
    }
    puts $report [format "%-16s %6d %8.3f %8.3f  %-44s %+8.3f" $name $count $low $high $text $shift]
    dict set ::trim_listed $name [list $text $shift]
  }
  puts $report "$moves branches moved"
  close $report
  puts "clock trim: $moves branches moved, $added delay cells added"
  return $moves
}

# ---------------------------------------------------------------- measured
# After the round's route and extraction, each branch's shift is measured
# on its latest sink and set beside the shift its move was listed with, so
# that a move whose cell sits at the end of a long wire shows its real
# delay. Returns the branches whose sinks end outside the window.
proc trim_measured {insertion_limit skew_limit margin report_file} {
  set high_end [expr {$insertion_limit - $margin}]
  set low_end  [expr {$high_end - ($skew_limit - 2 * $margin)}]
  set after [trim_branches after]
  set report [open $report_file w]
  puts $report [format "window %.3f to %.3f ns at the slow corner (late arrivals), measured after the route" $low_end $high_end]
  puts $report [format "%-16s %8s %8s  %-44s %8s %8s" branch min max move listed measured]
  set outside 0
  set far 0
  dict for {name range} $after {
    lassign $range low high count
    lassign [dict get $::trim_listed $name] text listed
    set measured [expr {$high - [lindex [dict get $::trim_before $name] 1]}]
    set flag ""
    if {$low < $low_end || $high > $high_end} {
      set flag " outside"
      incr outside
    }
    if {$text ne "none" && abs($measured - $listed) > 0.1} {
      append flag " off"
      incr far
    }
    puts $report [format "%-16s %8.3f %8.3f  %-44s %+8.3f %+8.3f%s" $name $low $high $text $listed $measured $flag]
  }
  puts $report "$outside branches outside the window, $far moves more than 0.1 ns off their listed shift"
  close $report
  puts "clock trim: $outside branches outside the window after the route, $far moves more than 0.1 ns off"
  return $outside
}
