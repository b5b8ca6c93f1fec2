# ============================================================================
# floorplan.tcl  Outline, SRAM placement, blockages and ports
# ============================================================================

source flow/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- core size
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Checkerboard taps put one tap every two tap distances in each row, and
# rows stop at the macros.
set tap       [[ord::get_db] findMaster $tap_master]
set tap_share [expr {[um [$tap getWidth]] / (2.0 * $tap_distance)}]
set util      [expr {$target_util_pct / 100.0}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($util - $tap_share)}]

# Outline that the target and aspect ratio call for with this netlist, for
# the log only: the die is the one of RTL freeze, so that a resynthesis or an
# ECO moves no macro or pin.
set a [expr {1.0 / $aspect_ratio}]
set b [expr {-(2.0 * $die_margin_y + 2.0 * $die_margin_x / $aspect_ratio)}]
set c [expr {4.0 * $die_margin_x * $die_margin_y - $core_area}]
set die_width_estimate [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
puts [format "floorplan: this netlist at %.1f%% and %.1f:1 asks for a die of %.2f x %.2f um" \
        $target_util_pct $aspect_ratio $die_width_estimate [expr {$die_width_estimate / $aspect_ratio}]]

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]
set core_width  [expr {$die_width - 2.0 * $die_margin_x}]
set core_height [expr {$die_height - 2.0 * $die_margin_y}]
foreach {size step} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "core size $size um is not a whole number of $step um steps"
  }
}

set core_rounded [expr {$core_width * $core_height}]
set util_rounded [expr {100.0 * ($cell_area + $macro_area + $tap_share * ($core_rounded - $macro_area)) / $core_rounded}]
puts [format "floorplan: %d cells %.0f um2, macros %.0f um2, taps %.2f%% of free rows" \
        $cell_count $cell_area $macro_area [expr {100.0 * $tap_share}]]
puts [format "floorplan: core %.2f x %.2f um (%.3f mm2), die %.2f x %.2f um, aspect %.3f, utilisation %.2f%%" \
        $core_width $core_height [expr {$core_rounded / 1e6}] \
        $die_width $die_height [expr {$die_width / $die_height}] $util_rounded]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_x $die_margin_y \
                   [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                   -clock  $min_clock_layer-$max_routing_layer

set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$die_margin_x + $core_width}]
set core_y1 [expr {$die_margin_y + $core_height}]

# ---------------------------------------------------------------- SRAM placement
proc find_macro {unit} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${unit}\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  error "no SRAM found under $unit"
}

foreach {unit x y orientation} $sram_places {
  place_macro -macro_name [[find_macro $unit] getName] -location [list $x $y] \
    -orientation $orientation -exact
}
set x_stg_east [lindex $sram_places [expr {[lsearch -exact $sram_places u_stg1] + 1}]]
set x_sack     [lindex $sram_places [expr {[lsearch -exact $sram_places u_sack] + 1}]]
set stg_w      [um [[[find_macro u_stg1] getMaster] getWidth]]
set central_gap [expr {$x_sack - ($x_stg_east + $stg_w)}]

# ---------------------------------------------------------------- SRAM check
set north_bottom $core_y1
set south_top    $core_y0
puts "floorplan: SRAM          master                               x        y  orient  west  east south north  top%6.9"
foreach {unit x y orientation} $sram_places {
  set inst [find_macro $unit]
  set box  [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set edges [list [expr {$x0 - $core_x0}] [expr {$core_x1 - $x1}] [expr {$y0 - $core_y0}] [expr {$core_y1 - $y1}]]
  set top_rule [expr {fmod($y1, $sram_y_pitch)}]
  puts [format "floorplan: %-7s %-36s %8.2f %8.2f  %-6s %5.1f %5.1f %5.1f %5.1f  %6.2f" \
          $unit [[$inst getMaster] getName] $x0 $y0 [$inst getOrient] {*}$edges $top_rule]
  if {[tcl::mathfunc::min {*}$edges] < $macro_edge_min} {
    error "$unit stands closer than $macro_edge_min um to a core edge"
  }
  if {abs($top_rule - $sram_top_offset) > 0.01} {
    error "$unit top edge is off the SRAM row rule"
  }
  if {$orientation eq "MX"} {
    set north_bottom [expr {min($north_bottom, $y0)}]
  } else {
    set south_top [expr {max($south_top, $y1)}]
  }
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: corridor %.2f to %.2f um (%.1f um), central gap %.1f um" \
        $south_top $north_bottom [expr {$north_bottom - $south_top}] $central_gap]
if {$north_bottom - $south_top < $corridor_min} {
  error "corridor below $corridor_min um"
}

# ---------------------------------------------------------------- channel blockages
# Soft blockages cover every channel between SRAMs and every gap between an
# SRAM and the west or east core edge, 20 um past each end. Logic placed there
# filled the vertical tracks beside the SRAM side pins, and buffers and spare
# cells may still use the space.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set gaps {}
foreach left $macro_boxes {
  lassign $left lx0 ly0 lx1 ly1
  if {$lx0 - $core_x0 <= 2.0 * $channel_width} {
    lappend gaps [list $core_x0 $ly0 $lx0 $ly1]
  }
  if {$core_x1 - $lx1 <= 2.0 * $channel_width} {
    lappend gaps [list $lx1 $ly0 $core_x1 $ly1]
  }
  foreach right $macro_boxes {
    lassign $right rx0 ry0 rx1 ry1
    set gap [expr {$rx0 - $lx1}]
    set y0  [expr {max($ly0, $ry0)}]
    set y1  [expr {min($ly1, $ry1)}]
    if {$gap <= 0 || $gap > 2.0 * $channel_width || $y1 <= $y0} continue
    lappend gaps [list $lx1 $y0 $rx0 $y1]
  }
}
foreach gap $gaps {
  lassign $gap x0 y0 x1 y1
  create_blockage -soft -region [list $x0 [expr {max($core_y0, $y0 - $channel_overhang)}] \
                                      $x1 [expr {min($core_y1, $y1 + $channel_overhang)}]]
}
puts "floorplan: [llength $gaps] soft blockages over channels and edge gaps"

# The central gap is too wide for a channel blockage, but each SRAM face
# along it carries side pins (port 0 control of u_sack and u_ctx, read
# address bits of u_stg1 and u_stg3) and the routes that pass round the SRAM
# to its outer face: u_sack's write port (din0, wmask0, clk0) is reached
# round its west face from the tracker in the corridor. Logic packed against
# that face overflowed global routing at u_sack's south-west corner, so a
# strip along each face bordering the gap is kept clear too.
set gap_west [expr {$x_stg_east + $stg_w}]
set strips 0
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  if {abs($x0 - $x_sack) < 0.01} {
    set strip [list [expr {$x0 - $gap_face_strip}] $y0 $x0 $y1]
  } elseif {abs($x1 - $gap_west) < 0.01} {
    set strip [list $x1 $y0 [expr {$x1 + $gap_face_strip}] $y1]
  } else {
    continue
  }
  lassign $strip sx0 sy0 sx1 sy1
  create_blockage -soft -region [list $sx0 [expr {max($core_y0, $sy0 - $channel_overhang)}] \
                                      $sx1 [expr {min($core_y1, $sy1 + $channel_overhang)}]]
  incr strips
}
puts "floorplan: $strips soft blockages along the SRAM faces of the central gap"

# ---------------------------------------------------------------- ports
source flow/pins.tcl

write_db $build_dir/1_1_floorplan.odb
