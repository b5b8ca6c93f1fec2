# ============================================================================
# or_split.tcl  Rebuild slow OR gates on failing setup paths from NOR and NAND
# ============================================================================

# At the slow corner an or4 of sky130_fd_sc_hd takes about 1.1 ns and an or3
# about 0.7 ns, whatever its size, since each is a NOR with three or four
# p-transistors in series ahead of its output inverter. repair_timing sizes,
# buffers, clones and swaps pins but does not restructure a gate, so a path
# whose delay lies in such gates keeps it. In run r10 the parser's header
# beat (u_release/u_parse/hbeat[2] to [4]) missed setup by up to 0.38 ns
# after the fifth ECO round, 3.3 ns of it in an or4, two or3 and the mux
# after them, and the repair could not reach it.
#
# Each or3 or or4 (not the inverted-input or3b or or4b) whose output has
# less setup slack than the margin is replaced by the same function:
#   or4(A,B,C,D) = nand2(nor2(A,B), nor2(C,D))
#   or3(A,B,C)   = nand2(nor2(A,B), inv(C))
# with the latest input of an or3 on the inverter. Its latest input then
# passes two simple gates, about 0.4 ns at the slow corner. The NAND takes
# the output net and the loads; the new cells start where the OR stood and
# are legalised with the ECO's other new cells. Spare cells and cells set
# dont_touch are left as they are. The layout's equivalence with the
# synthesised netlist is proved in sign-off (equiv and rtl).

proc or_split_input_arrival {pin} {
  set latest -1e30
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && $value > $latest} { set latest $value }
  }
  return $latest
}

proc split_slow_ors {margin prefix report_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__or([34])_([0-9]+)$} $master -> width drive]} continue
    if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
    set out [get_pins -quiet [$inst getName]/X]
    if {$out eq ""} { error "or_split: [$inst getName] ($master) has no pin X in the timer" }
    set slack [get_property $out slack_max]
    if {$slack eq "" || $slack >= $margin} continue
    lappend candidates [list $inst $width $drive $slack]
  }

  set report [open $report_file w]
  puts $report "OR gates rebuilt from NOR and NAND, output setup slack below $margin ns"
  puts $report [format "%-48s %-24s %9s  %s" instance master slack "inputs, latest first (arrival ns)"]
  set index 0
  foreach entry $candidates {
    lassign $entry inst width drive slack
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set out_net [[$inst findITerm X] getNet]
    if {$out_net eq "NULL"} { error "or_split: $name drives no net" }
    # Inputs with their nets, latest first.
    set inputs {}
    foreach pin_name [lrange {A B C D} 0 [expr {$width - 1}]] {
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "or_split: $name/$pin_name is not connected" }
      lappend inputs [list $pin_name $net [or_split_input_arrival [get_pins $name/$pin_name]]]
    }
    set inputs [lsort -real -decreasing -index 2 $inputs]
    set line {}
    foreach input $inputs {
      lappend line [format "%s %s (%.3f)" [lindex $input 0] [[lindex $input 1] getName] [lindex $input 2]]
    }
    puts $report [format "%-48s %-24s %9.3f  %s" $name $master_name $slack [join $line ", "]]

    set nets [lmap input $inputs {lindex $input 1}]
    odb::dbInst_destroy $inst

    set stem ${prefix}_or_split_$index
    set out_drive [expr {$drive >= 4 ? 4 : 2}]
    set nand [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__nand2_$out_drive] ${stem}_nand]
    set new_cells [list $nand]
    set first [odb::dbNet_create $block ${stem}_n0]
    set second [odb::dbNet_create $block ${stem}_n1]
    set nor [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__nor2_2] ${stem}_nor0]
    lappend new_cells $nor
    if {$width == 4} {
      # nor2(latest, third latest) and nor2(second, fourth).
      [$nor findITerm A] connect [lindex $nets 0]
      [$nor findITerm B] connect [lindex $nets 2]
      [$nor findITerm Y] connect $first
      set other [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__nor2_2] ${stem}_nor1]
      lappend new_cells $other
      [$other findITerm A] connect [lindex $nets 1]
      [$other findITerm B] connect [lindex $nets 3]
      [$other findITerm Y] connect $second
    } else {
      # inv(latest) and nor2 of the other two.
      [$nor findITerm A] connect [lindex $nets 1]
      [$nor findITerm B] connect [lindex $nets 2]
      [$nor findITerm Y] connect $first
      set inv [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__inv_2] ${stem}_inv]
      lappend new_cells $inv
      [$inv findITerm A] connect [lindex $nets 0]
      [$inv findITerm Y] connect $second
    }
    [$nand findITerm A] connect $first
    [$nand findITerm B] connect $second
    [$nand findITerm Y] connect $out_net
    foreach cell $new_cells {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    incr index
  }
  close $report
  return $index
}
