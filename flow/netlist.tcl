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
