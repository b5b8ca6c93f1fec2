# ============================================================================
# netlist.tcl  Netlist edits shared by the placement scripts
# ============================================================================

set fanout_passes 0

proc drop_idle_ties {} {
  upvar #0 tie_master tie_master
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master || [$inst isDoNotTouch]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}

# Splits a list of {iterm x y} into groups of at most limit by halving the
# longer side of their box.
proc split_clusters {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -real -index [expr {$wide ? 1 : 2}] $items]
  set half  [expr {[llength $items] / 2}]
  return [concat [split_clusters [lrange $items 0 [expr {$half - 1}]] $limit] \
                 [split_clusters [lrange $items $half end] $limit]]
}

# Scan enable and the resets reach every flop. Left whole, each of them is a
# net of thousands of pins whose delay the timer recalculates after every
# repair, which stalled repair_design for over ten minutes. Each is split here
# into a tree of buffers over groups of nearby loads.
proc buffer_tree {net pass} {
  upvar #0 fanout_limit limit fanout_buffer buffer_name
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  regsub -all {[^A-Za-z0-9_]} [$net getName] _ base
  set level  0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $loads] <= $limit} break
    set index 0
    foreach cluster [split_clusters $loads $limit] {
      set name   ${base}_tree${pass}_${level}_$index
      set inst   [odb::dbInst_create $block $master ${name}_buf]
      set leaf   [odb::dbNet_create $block $name]
      set x [expr {round([tcl::mathfunc::min {*}[lmap item $cluster { lindex $item 1 }]] / 2.0 + \
                         [tcl::mathfunc::max {*}[lmap item $cluster { lindex $item 1 }]] / 2.0)}]
      set y [expr {round([tcl::mathfunc::min {*}[lmap item $cluster { lindex $item 2 }]] / 2.0 + \
                         [tcl::mathfunc::max {*}[lmap item $cluster { lindex $item 2 }]] / 2.0)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach item $cluster {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $leaf
      incr index
    }
    incr level
  }
  return $level
}

proc buffer_wide_nets {} {
  upvar #0 fanout_trigger trigger fanout_passes passes
  incr passes
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set loads 0
    set clock 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$loads > $trigger && !$clock} {
      set levels [buffer_tree $net $passes]
      puts "fanout: [$net getName] $loads loads, $levels buffer levels"
    }
  }
}

# Synthesis drives constant inputs of the SRAM wrappers through a buffer from
# one tie cell, so a single buf_2 drove a constant data bit of both
# descriptor SRAMs across the die. The timer treats such a net as a constant
# and no repair touches it, while sign-off read 5.5 ns of slew at the far
# pin. The buffer goes and its loads join the tie cell's net, which
# repair_tie_fanout then splits into a tie cell beside each load.
proc unbuffer_constants {} {
  upvar #0 tie_master tie_master
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} continue
    set input  [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set source [$input getNet]
    set net    [$output getNet]
    if {$source eq "NULL" || $net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set tied 0
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $tie_master} { set tied 1 }
    }
    if {!$tied} continue
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      $iterm disconnect
      $iterm connect $source
    }
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# Every port but the clock gets a buffer of its own between it and the
# logic (sign-off's electrical check asks for one). buffer_ports leaves out
# inputs under case analysis (test_mode in the flow's constraints), so
# those get one by insert_buffer. Returns the number of ports still without
# a buffer, which must be none.
proc buffer_every_port {buffer_name} {
  upvar #0 clock_port clock_port
  set block [ord::get_db_block]
  buffer_ports -inputs -outputs -buffer_cell $buffer_name
  set missing 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq $clock_port} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set direct 0
    foreach iterm [$net getITerms] {
      if {![string match sky130_fd_sc_hd__buf_* [[[$iterm getInst] getMaster] getName]] \
          || [llength [$net getITerms]] > 1} { set direct 1 }
    }
    if {!$direct} continue
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell $buffer_name -net [$net getName] -buffer_name port_buf_[$bterm getId]
    } else {
      incr missing
      puts "ports: [$bterm getName] has no buffer of its own"
    }
  }
  return $missing
}
