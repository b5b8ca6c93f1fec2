# ============================================================================
# power.tcl  Taps, supply connections and power grid
# ============================================================================

source flow/rsm.cfg.tcl
set input_db $build_dir/1_1_floorplan.odb
source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- rows and taps
tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $row_min_width

set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < $row_min_width * $dbu} { incr short_rows }
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
puts [format "power: %d rows, %d shorter than %.0f um, utilisation with taps %.2f%%" \
        [llength [$block getRows]] $short_rows $row_min_width \
        [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]]
if {$short_rows > 0} {
  error "rows shorter than $row_min_width um cannot hold a tap"
}

# ---------------------------------------------------------------- supply nets
add_global_connection -net $power_net  -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -inst_pattern {.*} -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ---------------------------------------------------------------- core grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $m4_width -pitch $m4_pitch -offset $m4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $m5_width -pitch $m5_pitch -offset $m5_offset \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ---------------------------------------------------------------- SRAM grid
# The core met5 straps pass over the SRAMs and land on the vertical met4
# sides of their vccd1 and vssd1 rings.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# ---------------------------------------------------------------- feed points
# The chip feeds the block only at the ends of its met5 straps on the west
# and east edges, so the supply pins are drawn there alone. The drop is then
# measured from the edges and not over the whole top layer.
set die   [$block getDieArea]
set met5  [[ord::get_db_tech] findLayer met5]
set feeds {}
foreach net_name [list $power_net $ground_net] {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
      set y0 [$wire yMin]
      set y1 [$wire yMax]
      if {[$wire xMin] <= [$die xMin]} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $met5 [$die xMin] $y0 [expr {[$die xMin] + round($feed_length * $dbu)}] $y1
        $pin setPlacementStatus FIRM
        incr count
      }
      if {[$wire xMax] >= [$die xMax]} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $met5 [expr {[$die xMax] - round($feed_length * $dbu)}] $y0 [$die xMax] $y1
        $pin setPlacementStatus FIRM
        incr count
      }
    }
  }
  puts "power: $net_name fed at $count met5 strap ends"
  lappend feeds $count
}
if {[lsearch $feeds 0] >= 0} {
  error "a supply net has no feed point on the west or east edge"
}

# ---------------------------------------------------------------- checks
check_power_grid -net $power_net
check_power_grid -net $ground_net

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
puts "power: $unconnected supply pins without a net"
if {$unconnected > 0} {
  error "unconnected supply pins"
}

write_db $build_dir/1_floorplan.odb
