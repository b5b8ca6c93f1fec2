# ============================================================================
# held_route.tcl  Route of the changed nets with every other wire held
# ============================================================================

# The detailed router rips up and reroutes any regular net it is given, and
# a route that keeps the other wires as a start still moved them (run k8:
# 11,076 violations). Here the changed nets are routed in a scratch session
# where every other net is fixed metal (flow/held_wires.py), and only their
# wires come back into the block. Revision B's metal-only change and the
# last ECO rounds of revision A route this way.

# Each changed net takes its wire opcode by opcode from the scratch
# database. Layers and vias are found by name in this technology.
proc copy_wire {source net} {
  set tech    [ord::get_db_tech]
  set block   [ord::get_db_block]
  set decoder [odb::new_dbWireDecoder]
  set encoder [odb::new_dbWireEncoder]
  $decoder begin $source
  $encoder begin [odb::dbWire_create $net]
  while {1} {
    set code [$decoder next]
    if {$code == $odb::dbWireDecoder_END_DECODE} break
    if {$code == $odb::dbWireDecoder_PATH} {
      $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
    } elseif {$code == $odb::dbWireDecoder_POINT} {
      $encoder addPoint {*}[$decoder getPoint]
    } elseif {$code == $odb::dbWireDecoder_POINT_EXT} {
      $encoder addPoint {*}[$decoder getPoint_ext]
    } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
      $encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]
    } elseif {$code == $odb::dbWireDecoder_VIA} {
      set via [$block findVia [[$decoder getVia] getName]]
      if {$via eq "NULL"} { error "via [[$decoder getVia] getName] of net [$net getName] is not in the block" }
      $encoder addVia $via
    } elseif {$code == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      $encoder addRect {*}[lmap k {0 1 2 3} { $source getData [expr {$index + $k}] }]
    } elseif {$code in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM]} {
      continue
    } else {
      error "wire opcode $code of net [$net getName] is not copied"
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
  odb::delete_dbWireDecoder $decoder
}

# Routes the named nets, and the held nets with low metal over the named
# cells, in a scratch session, and puts their wires into the block. Clock
# nets are routed first, in a session of their own (flow/held_wires.py);
# a second route in one session stopped on a segmentation fault, and so
# did a session on the first route's database, so each route reads a DEF
# written from the block. A route that leaves violations is followed, up to
# held_route_rounds rounds of a clock and a signal route, by routes of the
# nets its report names and of the held nets whose metal touches a
# violation, each in the route of its kind (in run t9's fourth round the
# held metal that one signal net shorted with was a gated clock net).
# Returns a dict of the nets routed, the violations of each kind's last
# route, the antenna nets among the routed nets and the routes' seconds.
proc route_held_nets {tag dir nets cells threads} {
  upvar #0 held_route_rounds rounds
  set block [ord::get_db_block]
  set todo [dict create clock {} signal {}]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name to route" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict lappend todo [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}] $name
  }
  set result [dict create nets 0 seconds 0 routes 0]
  set last [dict create clock {violations 0 antenna_nets 0} signal {violations 0 antenna_nets 0}]
  for {set round 1} {$round <= $rounds} {incr round} {
    foreach kind {clock signal} {
      set pass_nets [dict get $todo $kind]
      if {[llength $pass_nets] == 0} continue
      dict set todo $kind {}
      set pass_tag [expr {$kind eq "clock" ? "${tag}_clock" : $tag}][expr {$round > 1 ? "_$round" : ""}]
      set pass [route_held_pass $pass_tag $dir $pass_nets [expr {$round == 1 && $kind eq "signal" ? $cells : {}}] $threads]
      dict incr result nets [dict get $pass nets]
      dict incr result seconds [dict get $pass seconds]
      dict incr result routes
      dict set last $kind [dict filter $pass key violations antenna_nets]
      if {[dict get $pass violations] == 0 || $round == $rounds} continue
      set again 0
      foreach suffix {violating blockers} {
        set handle [open $dir/${pass_tag}_route_$suffix.txt]
        foreach name [split [read $handle] \n] {
          if {$name eq ""} continue
          set net [$block findNet $name]
          if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
          set net_kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
          if {[$net getName] in [dict get $todo $net_kind]} continue
          if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
          dict lappend todo $net_kind [$net getName]
          incr again
        }
        close $handle
      }
      puts "held route $pass_tag: [dict get $pass violations] violations, $again nets routed again"
    }
    if {[llength [dict get $todo clock]] + [llength [dict get $todo signal]] == 0} break
  }
  foreach kind {clock signal} {
    dict incr result violations [dict get $last $kind violations]
    dict incr result antenna_nets [dict get $last $kind antenna_nets]
  }
  return $result
}

proc route_held_pass {tag dir nets cells threads} {
  upvar #0 tech_lef tech_lef cell_lef cell_lef sram_masters sram_masters views_dir views_dir \
    min_routing_layer min_layer max_routing_layer max_layer held_clock_layer min_clock antenna_margin margin
  set block [ord::get_db_block]
  foreach {file names} [list ${tag}_nets.txt $nets ${tag}_cells.txt $cells] {
    set handle [open $dir/$file w]
    puts -nonewline $handle [join [lmap name $names { string cat $name \n }] ""]
    close $handle
  }
  file delete $dir/${tag}_routed.odb $dir/${tag}_route_drc.rpt $dir/${tag}_route_antennas.rpt
  write_def $dir/${tag}_patched.def
  set lefs [list $tech_lef $cell_lef]
  foreach master $sram_masters {
    lappend lefs $views_dir/$master.lef
  }
  set start [clock seconds]
  exec openroad -python -exit flow/held_wires.py route $dir/${tag}_patched.def $dir/${tag}_nets.txt \
    $dir/${tag}_routed.odb $threads $dir $tag $min_layer-$max_layer $min_clock-$max_layer $margin any \
    [expr {[llength $cells] > 0 ? "$dir/${tag}_cells.txt" : "-"}] {*}$lefs >@ stdout 2>@ stderr
  set seconds [expr {[clock seconds] - $start}]

  set handle [open $dir/${tag}_route_nets.txt]
  set routed [lsearch -all -inline -not [split [read $handle] \n] ""]
  close $handle
  set violations 0
  if {[file exists $dir/${tag}_route_drc.rpt]} {
    set handle [open $dir/${tag}_route_drc.rpt]
    while {[gets $handle line] >= 0} {
      if {[string match "violation type*" $line]} { incr violations }
    }
    close $handle
  }
  set antenna_nets 0
  set handle [open $dir/${tag}_route_antennas.rpt]
  while {[gets $handle line] >= 0} {
    if {[string match "Net:*" $line]} { incr antenna_nets }
  }
  close $handle

  set scratch [odb::dbDatabase_create]
  odb::read_db $scratch $dir/${tag}_routed.odb
  set scratch_block [[$scratch getChip] getBlock]
  foreach name $routed {
    set net [$block findNet $name]
    set source [[$scratch_block findNet $name] getWire]
    if {$source eq "NULL"} { error "the router left $name without a wire" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    copy_wire $source $net
  }
  odb::dbDatabase_destroy $scratch
  file delete $dir/${tag}_routed.odb $dir/${tag}_patched.def
  puts "held route $tag: [llength $routed] nets in $seconds s, $violations violations, $antenna_nets antenna nets"
  return [dict create nets [llength $routed] violations $violations antenna_nets $antenna_nets seconds $seconds]
}
