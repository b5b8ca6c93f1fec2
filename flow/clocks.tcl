# ============================================================================
# clocks.tcl  Clock sink latencies and the tree report
# ============================================================================

# Register and SRAM clock pins, without the clock gates
proc clock_sinks {} {
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *dlclkp* $cell]} continue
    lappend sinks $pin
  }
  return $sinks
}

# {pin {clock scene early late}} for the rising edge at every sink. Early and
# late are the derated extremes, so their mean is the underated latency.
proc sink_latencies {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [clock_sinks] {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene clock]} continue
        set key [list $clock $scene]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        dict lappend times $key $time
      }
      $paths finish
    }
    dict for {key values} $times {
      lappend found [list $pin {*}$key [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  return $found
}

# Insertion delay and skew of every clock at every scene, in ns
proc report_clock_tree {{channel stdout}} {
  set table {}
  foreach entry [sink_latencies] {
    lassign $entry pin clock scene early late
    dict lappend table [list $clock $scene] [list [expr {($early + $late) / 2.0}] $early $late]
  }
  puts $channel [format "%-9s %-6s %6s %8s %8s %8s %8s %8s %8s" \
    clock scene sinks min mean max skew early late]
  foreach key [lsort [dict keys $table]] {
    lassign $key clock scene
    set rows [dict get $table $key]
    set nominal [lmap row $rows { lindex $row 0 }]
    set low  [tcl::mathfunc::min {*}$nominal]
    set high [tcl::mathfunc::max {*}$nominal]
    set mean [expr {[tcl::mathop::+ {*}$nominal] / [llength $nominal]}]
    set early [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 1 }]]
    set late  [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 2 }]]
    puts $channel [format "%-9s %-6s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" \
      $clock $scene [llength $rows] [expr {$low * 1e9}] [expr {$mean * 1e9}] [expr {$high * 1e9}] \
      [expr {($high - $low) * 1e9}] [expr {$early * 1e9}] [expr {$late * 1e9}]]
  }
}

# Worst slew at a clock pin of a register, gate or SRAM, in ns, and the
# number of pins above the limit
proc report_clock_slew {limit {channel stdout}} {
  set worst 0.0
  set where ""
  set over 0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $limit} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  puts $channel [format "clock pin slew: worst %.3f ns at %s, %d pins above %.3f ns" $worst $where $over $limit]
  return $worst
}
