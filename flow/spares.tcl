# ============================================================================
# spares.tcl  Spare cell groups for metal-only changes
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ---------------------------------------------------------------- keep-out boxes
set keepouts {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set edges [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lappend macro_boxes $edges
  lassign $edges x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                         [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}

proc free_point {x y} {
  upvar #0 keepouts keepouts core_x0 x0 core_y0 y0 core_x1 x1 core_y1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} { return 0 }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} { return 0 }
  }
  return 1
}

# Groups are binned by the reach, so a search looks at the 3 x 3 bins around a point.
set groups {}
set bins   [dict create]

proc nearest_group {x y} {
  upvar #0 bins bins spare_reach reach
  set best 1e9
  set bx [expr {int(floor($x / $reach))}]
  set by [expr {int(floor($y / $reach))}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {![dict exists $bins $key]} continue
      foreach point [dict get $bins $key] {
        lassign $point gx gy
        set best [expr {min($best, hypot($x - $gx, $y - $gy))}]
      }
    }
  }
  return $best
}

proc add_group {x y spacing} {
  upvar #0 bins bins groups groups spare_reach reach
  if {[nearest_group $x $y] < $spacing} { return }
  lappend groups [list $x $y]
  dict lappend bins "[expr {int(floor($x / $reach))}],[expr {int(floor($y / $reach))}]" [list $x $y]
}

# ---------------------------------------------------------------- group sites
# Rows of groups run along every SRAM edge just outside its halo, which also
# puts groups down every channel, and a square grid covers the open rows.
set edge_offset [expr {$macro_halo + 5.0}]
set spacing     [expr {$spare_grid / 2.0}]
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  for {set x $x0} {$x <= $x1 + 1e-6} {set x [expr {$x + $spare_grid}]} {
    foreach y [list [expr {$y0 - $edge_offset}] [expr {$y1 + $edge_offset}]] {
      if {[free_point $x $y]} { add_group $x $y $spacing }
    }
  }
  for {set y $y0} {$y <= $y1 + 1e-6} {set y [expr {$y + $spare_grid}]} {
    foreach x [list [expr {$x0 - $edge_offset}] [expr {$x1 + $edge_offset}]] {
      if {[free_point $x $y]} { add_group $x $y $spacing }
    }
  }
}
set edge_groups [llength $groups]

for {set x [expr {$core_x0 + $spare_grid / 2.0}]} {$x < $core_x1} {set x [expr {$x + $spare_grid}]} {
  for {set y [expr {$core_y0 + $spare_grid / 2.0}]} {$y < $core_y1} {set y [expr {$y + $spare_grid}]} {
    if {[free_point $x $y]} { add_group $x $y $spacing }
  }
}
set grid_groups [expr {[llength $groups] - $edge_groups}]

# Any row site still beyond the target distance gets a group of its own. The
# target stays below the reach to leave room for legalisation.
foreach row [$block getRows] {
  set box [$row getBBox]
  set y   [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x0  [um [$box xMin]]
  set x1  [um [$box xMax]]
  for {set x $x0} {$x <= $x1} {set x [expr {$x + $spare_sample}]} {
    if {[nearest_group $x $y] > $spare_target} {
      add_group [expr {min($x + $spare_target / 2.0, $x1 - 10.0)}] $y 0.0
    }
  }
}
set fill_groups [expr {[llength $groups] - $edge_groups - $grid_groups}]

# ---------------------------------------------------------------- group cells
set db          [ord::get_db]
set clock_net   [[$block findBTerm $clock_port] getNet]
set scan_en_net [[$block findBTerm $scan_enable_port] getNet]
set tie         [$db findMaster $tie_master]
set group_width 0
foreach {master_name count} $spare_group {
  set group_width [expr {$group_width + $count * [[$db findMaster $master_name] getWidth]}]
}

set index   0
set protect {}
foreach point $groups {
  lassign $point x y
  set prefix ${spare_prefix}g${index}
  set left [expr {round($x * $dbu) - $group_width / 2}]
  set base [expr {round($y * $dbu)}]

  set tie_inst [odb::dbInst_create $block $tie ${prefix}_tie]
  set high [odb::dbNet_create $block ${prefix}_high]
  set low  [odb::dbNet_create $block ${prefix}_low]
  [$tie_inst findITerm HI] connect $high
  [$tie_inst findITerm LO] connect $low
  lappend protect $high $low

  foreach {master_name count} $spare_group {
    if {$master_name eq $tie_master} continue
    set master [$db findMaster $master_name]
    regsub {^sky130_fd_sc_hd__} $master_name {} short
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_${short}_$k]
      $inst setLocation $left $base
      $inst setPlacementStatus PLACED
      set left [expr {$left + [$master getWidth]}]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
          CLK     { $iterm connect $clock_net }
          SCE     { $iterm connect $scan_en_net }
          SCD     { }
          RESET_B { $iterm connect $high }
          SET_B   { $iterm connect $high }
          default { $iterm connect $low }
        }
      }
      # Flops stay free for the clock tree builder, which stops on a
      # dont_touch register.
      if {[$inst findITerm SCD] eq "NULL"} {
        lappend protect $inst
      }
    }
  }
  $tie_inst setLocation $left $base
  $tie_inst setPlacementStatus PLACED
  lappend protect $tie_inst
  incr index
}

# Supplies first, since global_connect skips dont_touch cells
global_connect
foreach object $protect {
  $object setDoNotTouch 1
}

set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} { incr spare_cells }
}
set all_cells [llength [$block getInsts]]
puts [format "spares: %d groups (%d along SRAM edges, %d on the grid, %d filling gaps)" \
        [llength $groups] $edge_groups $grid_groups $fill_groups]
puts [format "spares: %d cells, %.2f%% of %d instances" \
        $spare_cells [expr {100.0 * $spare_cells / $all_cells}] $all_cells]
