# ============================================================================
# sram_registers.tcl  Read registers placed beside their SRAM's read port
# ============================================================================

# Each wrapper's read-data register captures the macro's late read data
# before any logic, so it belongs in the rows along the macro's read port.
# Left to the placer, those of u_sack went halfway up the macro's west side,
# towards the write port on the far edge, and their nets crossed the macro.
# They are held here through global placement and released before
# legalisation.

proc row_occupied {block row_box} {
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
    lappend taken [list [$box xMin] [$box xMax]]
  }
  return $taken
}

proc first_free {x width taken site} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $taken {
      lassign $span lo hi
      if {$x < $hi && $x + $width > $lo} {
        set x [expr {$hi + (($site - ($hi % $site)) % $site)}]
        set moved 1
      }
    }
  }
  return $x
}

set dbu [$block getDbUnitsPerMicron]
set held_registers {}
set core_box [$block getCoreArea]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ni $sram_masters} continue
  set wrapper [file dirname [$macro getName]]
  set box     [$macro getBBox]

  # read data pins, by bit
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![regexp {^dout1\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    lassign [$iterm getAvgXY] found x y
    dict set pins $bit [list $x $y]
  }
  set pin_y [lindex [dict get $pins 0] 1]
  set below [expr {abs($pin_y - [$box yMin]) < abs($pin_y - [$box yMax])}]

  # rows along the read port, nearest first
  set gap  [expr {round($sram_register_gap * $dbu)}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] < [$box xMin] || [$row_box xMin] > [$box xMax]} continue
    if {$below && [$row_box yMax] <= [$box yMin] - $gap} {
      lappend rows [list [$row_box yMin] $row]
    } elseif {!$below && [$row_box yMin] >= [$box yMax] + $gap} {
      lappend rows [list [$row_box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 -[expr {$below ? "decreasing" : "increasing"}] $rows]
  set rows [lrange $rows 0 [expr {$sram_register_rows - 1}]]

  set registers {}
  foreach bit [dict keys $pins] {
    set inst [$block findInst "$wrapper/r_data\\\[$bit\\\]\$_DFF_P_"]
    if {$inst eq "NULL"} {
      error "no read register for bit $bit of [$macro getName]"
    }
    lappend registers [list [lindex [dict get $pins $bit] 0] $inst]
  }
  set registers [lsort -integer -index 0 $registers]

  # Bits are laid in pin order along the nearest row, then the next.
  set row_index 0
  set row       [lindex $rows 0 1]
  set site      [[$row getSite] getWidth]
  set taken     [row_occupied $block [$row getBBox]]
  foreach item $registers {
    lassign $item pin_x inst
    set width [[$inst getMaster] getWidth]
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + (($pin_x - $width / 2 - $origin) / $site) * $site}]
    set x [first_free $x $width $taken $site]
    while {$x + $width > [$box xMax] + $gap} {
      incr row_index
      if {$row_index >= [llength $rows]} {
        error "no room for the read registers of [$macro getName]"
      }
      set row    [lindex $rows $row_index 1]
      set taken  [row_occupied $block [$row getBBox]]
      set origin [[$row getBBox] xMin]
      set x [expr {$origin + (($pin_x - $width / 2 - $origin) / $site) * $site}]
      set x [first_free $x $width $taken $site]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend taken [list $x [expr {$x + $width}]]
    lappend held_registers $inst
  }
  puts [format "sram: %-8s %2d read registers %s the macro" $wrapper [llength $registers] \
          [expr {$below ? "below" : "above"}]]
}
