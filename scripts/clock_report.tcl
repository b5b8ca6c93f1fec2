# ============================================================================
# clock_report.tcl  Clock insertion, skew and slew for one corner and mode
# ============================================================================

# The corner's Liberty name, the database, an optional SPEF and the result
# file come from the environment, and SIGNOFF_MODE selects the SDC's mode.
source flow/rsm.cfg.tcl
set_thread_count 2

set library  $::env(CLOCK_LIBRARY)
set database $::env(CLOCK_DB)
set result   $::env(CLOCK_RESULT)

# ---------------------------------------------------------------- views and design
read_liberty $cell_dir/lib/sky130_fd_sc_hd__$library.lib
foreach master $sram_masters {
  read_liberty $views_dir/${master}_$sram_corner.lib
}
read_db $database

set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "spef"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated"
}

# ---------------------------------------------------------------- slew limit
# The limit is the tightest that the SDC set for the design or for clock
# paths, read back from the timer. Data path limits do not apply here.
set written [file rootname $result].sdc
write_sdc $written
set design_limit 1e9
set clock_limit  1e9
set handle [open $written]
foreach line [split [read $handle] "\n"] {
  if {[string match "*-data_path*" $line]} continue
  if {[regexp {^set_max_transition\s+(-clock_path\s+)?(-\w+\s+)*([\d.]+)\s} $line -> clock_path -> value]} {
    if {$clock_path ne ""} {
      set clock_limit [expr {min($clock_limit, $value)}]
    } else {
      set design_limit [expr {min($design_limit, $value)}]
    }
  }
}
close $handle
set slew_limit [expr {min($design_limit, $clock_limit)}]

# ---------------------------------------------------------------- tree walk
# From the clock port through buffers, inverters and clock gates to the
# register and SRAM clock pins. A net driven by a generated clock's source
# pin belongs to that clock from there on. The tree builder's dummy loads
# have no output net, and their inputs count as tree pins.
set clock_of_source [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_source [get_full_name $source] [get_name $clock]
  }
}

proc pin_kind {pin} {
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[regexp {__s?dlclkp_} $reference]} {
    return [expr {$name eq "CLK" ? "gate" : "other"}]
  }
  if {[regexp {__(clkbuf|clkinv|clkdlybuf|buf|bufinv|inv|dlygate|dlymetal)\w*_\d+$} $reference]} {
    return "buffer"
  }
  if {$name in {CLK CLK_N GATE GATE_N clk0 clk1}} {
    return "sink"
  }
  return "other"
}

set root_net  [[[ord::get_db_block] findBTerm $clock_port] getNet]
set work      [list [list [get_nets [$root_net getName]] [dict get $clock_of_source $clock_port]]]
set visited   [dict create]
set tree_pins {}
set sinks     {}
set others    {}
set cells     0
while {[llength $work] > 0} {
  set work [lassign $work item]
  lassign $item net clock
  set net_name [get_full_name $net]
  if {[dict exists $visited $net_name]} continue
  dict set visited $net_name 1
  foreach pin [get_pins -of_objects $net] {
    lappend tree_pins $pin
    if {[get_property $pin direction] ne "input"} continue
    switch [pin_kind $pin] {
      sink {
        lappend sinks [list $pin $clock]
      }
      buffer -
      gate {
        incr cells
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          lappend tree_pins $output
          set next_clock $clock
          if {[dict exists $clock_of_source [get_full_name $output]]} {
            set next_clock [dict get $clock_of_source [get_full_name $output]]
          }
          set next [get_nets -quiet -of_objects $output]
          if {$next ne "" && $next ne "NULL"} {
            lappend work [list $next $next_clock]
          }
        }
      }
      default {
        lappend others $pin
      }
    }
  }
}

# ---------------------------------------------------------------- measures
set handle [open $result w]
puts $handle "parasitics $parasitics"
puts $handle "slew_limit $slew_limit"
puts $handle "tree_cells $cells"
puts $handle "tree_pins [llength $tree_pins]"
foreach pin $others {
  puts $handle "other [get_full_name $pin]"
}

# Rising-edge arrival at each sink with the late derate
foreach item $sinks {
  lassign $item pin clock
  set arrival [get_property $pin arrival_max_rise]
  set macro [expr {[get_property $pin lib_pin_name] in {clk0 clk1}}]
  puts $handle "sink $clock $macro $arrival [get_full_name $pin]"
}

# Worst of rise and fall at every pin of the tree
foreach pin $tree_pins {
  puts $handle "slew [get_property $pin slew_max] [get_full_name $pin]"
}
close $handle
