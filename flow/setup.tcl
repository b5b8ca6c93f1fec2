# ============================================================================
# setup.tcl  Views, design and constraints for each stage
# ============================================================================

source flow/rsm.cfg.tcl
set_thread_count $thread_count
file mkdir $build_dir/reports

proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# ---------------------------------------------------------------- timing views
define_corners {*}[dict keys $corners]
dict for {corner library} $corners {
  read_liberty -corner $corner $cell_dir/lib/sky130_fd_sc_hd__$library.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $views_dir/${master}_$sram_corner.lib
  }
}

# ---------------------------------------------------------------- design
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $views_dir/$master.lef
  }
  read_verilog $netlist_file
  link_design $design_name
}

foreach pattern $dont_use_cells {
  set_dont_use [get_lib_cells */$pattern]
}

# ---------------------------------------------------------------- constraints
foreach sdc $sdc_files {
  read_sdc $sdc
}

# Estimates take the platform's layer values with each corner's own
# metal values over them, and extraction after routing uses the kit's rules.
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl

# Layers need tracks, which the floorplan stage makes.
if {[info exists input_db]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                     -clock  $min_clock_layer-$max_routing_layer
}
