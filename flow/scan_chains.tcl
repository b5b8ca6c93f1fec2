# ============================================================================
# scan_chains.tcl  Scan chain stitching by location
# ============================================================================

set block [ord::get_db_block]

proc bus_bterm {port index} {
  set plain   "${port}\[$index\]"
  set escaped "${port}\\\[$index\\\]"
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] in [list $plain $escaped]} { return $bterm }
  }
  error "no port $plain"
}

# A chain may not end on the first stage of a synchroniser (its D is a
# constant or an input port), nor on a flop whose Q already drives a port.
proc chain_end_ok {inst} {
  upvar #0 tie_master tie_master
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL" || [llength [$data getBTerms]] > 0} { return 0 }
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $tie_master} { return 0 }
  }
  set output [[$inst findITerm Q] getNet]
  if {$output ne "NULL" && [llength [$output getBTerms]] > 0} { return 0 }
  return 1
}

# Bands of scan_band height, walked east and west in turn
proc serpentine {flops direction} {
  upvar #0 scan_band band
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(floor($y / $band))}]
    if {$direction eq "down"} { set row [expr {-$row}] }
    lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $flop]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed { lindex $item 2 }]
}

# A flop's clock tree is the clock gate of rsm_clocking (clk_cfg) if its
# clock passes that gate, else clk_core. Clock gates and buffers ahead of
# the flop are followed back to the port.
proc clock_tree_of {inst} {
  upvar #0 cfg_gate_prefix prefix
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return core }
    set source [$driver getInst]
    if {[string match "${prefix}*" [$source getName]]} { return cfg }
    set input [$source findITerm CLK]
    if {$input eq "NULL"} { set input [$source findITerm A] }
    if {$input eq "NULL"} { return core }
    set net [$input getNet]
  }
  return core
}

# ---------------------------------------------------------------- chain order
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set box [$inst getBBox]
  lappend flops [list $inst [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                            [um [expr {([$box yMin] + [$box yMax]) / 2}]] [clock_tree_of $inst]]
}
set flops [lsort -real -index 1 $flops]
set total [llength $flops]

# Each chain takes a strip of equal flop count, goes north through the west
# half of its strip and comes back south through the east half, so both of
# its ports are on the south edge.
set parts {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set strip [lrange $flops [expr {$k * $total / $scan_chains}] [expr {($k + 1) * $total / $scan_chains - 1}]]
  set half  [expr {([llength $strip] + 1) / 2}]
  set chain [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] up] \
                    [serpentine [lrange $strip $half end] down]]
  lappend parts [list [lsearch -all -inline -index 3 -exact $chain cfg] \
                      [lsearch -all -inline -index 3 -exact $chain core]]
}

# The clk_cfg flops lead their chain, so that it changes clock tree once.
# The last of them drives the lockup latch, which is a path in every mode,
# so it may not be a synchroniser's first stage either: the crossing check
# failed a chain that passed from the clk_cfg reset synchroniser's first
# stage into its latch (a first stage is told by its constant D). A chain
# whose clk_cfg flops are all such stages hands them to the first chain
# that has another clk_cfg flop, where they go ahead of it.
proc sync_first_stage {inst} {
  upvar #0 tie_master tie_master
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} { return 0 }
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $tie_master} { return 1 }
  }
  return 0
}
proc cfg_end {cfg} {
  for {set last [expr {[llength $cfg] - 1}]} {$last >= 0} {incr last -1} {
    if {![sync_first_stage [lindex $cfg $last 0]]} { return $last }
  }
  return -1
}
set orphans {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lassign [lindex $parts $k] cfg core
  if {[llength $cfg] > 0 && [cfg_end $cfg] < 0} {
    set orphans [concat $orphans $cfg]
    lset parts $k [list {} $core]
    puts "scan: chain $k hands [llength $cfg] clk_cfg flops on, none may drive its lockup latch"
  }
}
if {[llength $orphans] > 0} {
  for {set k 0} {$k < $scan_chains} {incr k} {
    lassign [lindex $parts $k] cfg core
    if {[llength $cfg] > 0} {
      lset parts $k [list [concat $orphans $cfg] $core]
      set orphans {}
      break
    }
  }
  if {[llength $orphans] > 0} {
    error "scan: no chain has a clk_cfg flop that may drive a lockup latch"
  }
}

set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lassign [lindex $parts $k] cfg core
  if {[llength $cfg] > 0 && [llength $core] > 0} {
    set last [cfg_end $cfg]
    set cfg  [concat [lreplace $cfg $last $last] [list [lindex $cfg $last]]]
  }
  set chain [concat $cfg $core]
  for {set end [expr {[llength $chain] - 1}]} {$end > 0} {incr end -1} {
    if {[chain_end_ok [lindex $chain $end 0]]} break
  }
  set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
  lappend chains $chain
}

# ---------------------------------------------------------------- stitching
set scan_pins {}
set lockups   0
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]
  set input [bus_bterm $scan_in_port $k]
  set net   [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${scan_in_port}_$k"]
    $input connect $net
  }
  set tree [lindex $chain 0 3]
  foreach flop $chain {
    set inst [lindex $flop 0]

    # Lockup latch where the chain changes clock tree. It is open while the
    # launching clock is low, which gives the next tree half a period of
    # hold margin.
    if {[lindex $flop 3] ne $tree} {
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] "scan_lockup_$k"]
      $latch setLocation [[$inst getBBox] xMin] [[$inst getBBox] yMin]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${k}_q"]
      [$latch findITerm Q] connect $net
      set tree [lindex $flop 3]
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    set previous $inst
    set q   [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $q connect $net
    }
  }
  # The port's old net carries the constant of the RTL's tie-off, driven
  # through a buffer. Both go, or the written netlist drives the port twice.
  set output [bus_bterm $scan_out_port $k]
  set old    [$output getNet]
  $output disconnect
  if {$old ne "NULL" && $old ne $net} {
    foreach iterm [$old getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
        foreach pin [$cell getITerms] { $pin disconnect }
        odb::dbInst_destroy $cell
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $output connect $net
  lappend scan_pins $input [lindex $chain 0 1] $output [lindex $chain end 1]
  puts [format "scan: chain %d  %5d flops  x %7.1f to %7.1f um  ends on %s" \
          $k [llength $chain] [lindex $chain 0 1] [lindex $chain end 1] [[lindex $chain end 0] getName]]
}
drop_idle_ties
puts "scan: $lockups lockup latches"

set lengths [lmap chain $chains { llength $chain }]
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan: %d flops in %d chains, %d to %d, imbalance %.2f%%" \
        $total $scan_chains $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
if {100.0 * ($longest - $shortest) / $longest > $scan_balance_pct} {
  error "scan chains unbalanced"
}

# ---------------------------------------------------------------- scan ports
# Each scan port moves to the south edge below its chain's end, on a met2
# track and clear of the other south pins.
proc pin_clash {x taken gap} {
  foreach other $taken {
    if {abs($other - $x) < $gap} { return 1 }
  }
  return 0
}

set die    [$block getDieArea]
set track  [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_ver_layer]]
set grid   [$track getGridX]
set origin [um [lindex $grid 0]]
set pitch  [um [expr {[lindex $grid 1] - [lindex $grid 0]}]]
set taken  {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $scan_pins $bterm] >= 0} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] == [$die yMin]} {
      lappend taken [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
}
foreach {bterm x} $scan_pins {
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set size [list [um [expr {[$box xMax] - [$box xMin]}]] [um [expr {[$box yMax] - [$box yMin]}]]]
  set x    [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
  while {[pin_clash $x $taken [expr {2.0 * $pitch}]]} {
    set x [expr {$x + 2.0 * $pitch}]
  }
  lappend taken $x
  place_pin -pin_name [$bterm getName] -layer $pin_ver_layer -pin_size $size \
    -location [list $x [um [$die yMin]]] -force_to_die_boundary
}
