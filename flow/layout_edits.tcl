# ============================================================================
# layout_edits.tcl  Decap, detailed routing and antenna repair, shared by the
# global route, detailed route and ECO stages
# ============================================================================

# ---------------------------------------------------------------- decap
# Decap cells go into the free sites now, since cells added after detailed
# routing can break spacing to the wires. The filler fills a gap greedily
# and fails on a remainder narrower than its narrowest cell, so thin filler
# cells close each gap and are taken out again: the final stage puts filler
# cells back there.
#
# Antenna diodes go in after detailed routing, beside the gates they guard.
# With decap in every free site their legalisation found no room (DPL-0036)
# and the repair stopped, so a slot as wide as the diode is held free to the
# right of each logic cell where there is one. Keepout cells mark the slots
# while the decap goes in and are taken out after it.
proc insert_decap {} {
  upvar #0 antenna_diode antenna_diode diode_keepout diode_keepout decap_cells decap_cells \
    thin_fillers thin_fillers tie_master tie_master
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $antenna_diode]
  set keep  [[ord::get_db] findMaster $diode_keepout]
  if {[$keep getWidth] != [$diode getWidth]} {
    error "the diode keepout $diode_keepout is not as wide as $antenna_diode"
  }
  set row_spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] [$inst getMaster]]
  }
  set keepouts {}
  dict for {y cells} $occupied {
    if {![dict exists $row_spans $y]} continue
    set cells [lsort -integer -index 0 $cells]
    set next_x [concat [lmap cell [lrange $cells 1 end] { lindex $cell 0 }] [list 1e12]]
    foreach cell $cells x1 $next_x {
      lassign $cell cx0 cx1 master
      if {[$master getType] ne "CORE" || [string match *tapvpwrvgnd* [$master getName]]} continue
      set slot_end [expr {$cx1 + [$keep getWidth]}]
      if {$slot_end > $x1} continue
      set inside 0
      foreach span [dict get $row_spans $y] {
        if {$cx1 >= [lindex $span 0] && $slot_end <= [lindex $span 1]} { set inside 1 }
      }
      if {!$inside} continue
      set inst [odb::dbInst_create $block $keep DIODE_SLOT_[llength $keepouts]]
      $inst setLocation $cx1 $y
      $inst setPlacementStatus PLACED
      lappend keepouts $inst
    }
  }
  puts "decap: [llength $keepouts] diode slots held free of decap"

  filler_placement -prefix DECAP_ [concat $decap_cells $thin_fillers]
  foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]] && [[$inst getMaster] getName] in $thin_fillers} {
      odb::dbInst_destroy $inst
    }
  }
  foreach inst $keepouts {
    odb::dbInst_destroy $inst
  }

  # The filler ignores the padding that keeps cells off the tie cells (npc.2),
  # so the decaps it put against a tie cell go too.
  set decap_edges {}
  foreach inst [$block getInsts] {
    if {![string match DECAP_* [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend decap_edges "[$box yMin],[$box xMin]" $inst
    dict lappend decap_edges "[$box yMin],[$box xMax]" $inst
  }
  set removed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    set box [$inst getBBox]
    foreach key [list "[$box yMin],[$box xMin]" "[$box yMin],[$box xMax]"] {
      if {[dict exists $decap_edges $key]} {
        foreach decap [dict get $decap_edges $key] {
          if {$decap ni $removed} { lappend removed $decap }
        }
      }
    }
  }
  foreach decap $removed {
    odb::dbInst_destroy $decap
  }
  puts "decap: [llength $removed] decap cells beside tie cells taken out"
}

# ---------------------------------------------------------------- detailed route
# Signals stay on met1 to met4, as set for every stage by the setup. The
# iteration count is bounded, so a layout that does not converge stops
# with its violations reported instead of running for hours. Returns the
# violations in the router's last report.
proc route_and_count {pass iterations} {
  upvar #0 reports reports
  set drc $reports/${pass}_drc.rpt
  detailed_route -output_drc $drc -output_maze $reports/${pass}_maze.log \
    -droute_end_iter $iterations -verbose 1
  set count 0
  if {[file exists $drc]} {
    set source [open $drc]
    while {[gets $source line] >= 0} {
      if {[string match "violation type*" $line]} { incr count }
    }
    close $source
  }
  puts "route: pass $pass left $count violations after at most $iterations iterations"
  return $count
}

# ---------------------------------------------------------------- antennas
# Diodes go in on the routed wires, since the repair at global route did not
# finish (flow/route.tcl). Rerouted nets can break the rule again, so a
# repair is followed by another detailed route, a bounded number of times.
# Those routes end sooner, since only the diodes' nets changed and the
# violations left by the first pass would otherwise take all its iterations
# again.
proc repair_antenna_rounds {rounds iterations tag} {
  upvar #0 antenna_diode antenna_diode antenna_margin antenna_margin reports reports
  set result [dict create violations -1 rounds 0]
  set report $reports/${tag}_antennas.rpt
  while {[check_antennas -report_file $report] > 0 && [dict get $result rounds] < $rounds} {
    dict incr result rounds
    # A repair that stops, as the one at global route did on congestion and
    # one here did when legalising its diodes among the decap cells
    # (DPL-0036), ends the rounds. The diodes it had made are taken out again,
    # so that the routed block stays legal, and the antenna nets left are
    # counted below.
    set before [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
    if {[catch {repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_margin -allow_congestion} message]} {
      set known [dict create]
      foreach name $before { dict set known $name 1 }
      set removed 0
      foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $known [$inst getName]]} {
          odb::dbInst_destroy $inst
          incr removed
        }
      }
      puts "antennas: WARNING repair round [dict get $result rounds] stopped ($message), $removed cells it made taken out"
      dict set result stopped $message
      break
    }
    dict set result violations [route_and_count ${tag}_antenna_[dict get $result rounds] $iterations]
  }
  dict set result antenna_nets [check_antennas -report_file $report]
  return $result
}

# ---------------------------------------------------------------- names
# A Verilog module has one namespace for nets and instances, and so has a
# SPEF file, where a clash lost the clock nets' parasitics (STA-1652). The
# clock tree script names its nets apart from its buffers; any net that
# still shares an instance's name is renamed.
proc rename_nets_apart {tag} {
  set block [ord::get_db_block]
  set instance_names [dict create]
  foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
  }
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $instance_names $name]} continue
    set suffix 0
    while {[$block findNet "${name}_net$suffix"] ne "NULL" || [dict exists $instance_names "${name}_net$suffix"]} {
      incr suffix
    }
    $net rename "${name}_net$suffix"
    incr renamed
  }
  puts "$tag: $renamed nets renamed apart from instances"
  return $renamed
}
