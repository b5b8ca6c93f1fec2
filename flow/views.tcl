# ============================================================================
# views.tcl  Hand-off abstract, timing model and parasitics
# ============================================================================

# One corner a session: with several loaded, a timing model takes the slow
# corner's clock-to-output into the fast view and hides hold at the top.
source flow/rsm.cfg.tcl
set_thread_count $thread_count

set corner $::env(RSM_VIEW_CORNER)
set library [dict get $view_corners $corner]
set views   $build_dir/views
file mkdir $views

# ---------------------------------------------------------------- design
define_corners $corner
read_liberty -corner $corner $cell_dir/lib/sky130_fd_sc_hd__$library.lib
foreach master $sram_masters {
  read_liberty -corner $corner $views_dir/${master}_$sram_corner.lib
}
read_db $build_dir/6_final.odb

set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}

# The timing model would count the port driver into every arc, so the
# inputs are ideal here.
set_drive 0 [all_inputs]

# ---------------------------------------------------------------- parasitics
extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
write_spef $views/${design_name}_$corner.spef
read_spef $views/${design_name}_$corner.spef

# ---------------------------------------------------------------- views
write_timing_model -library_name ${design_name}_$corner $views/${design_name}_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
  file copy -force $build_dir/6_final.v   $views/$design_name.v
  file copy -force $build_dir/6_final.sdc $views/$design_name.sdc
}
report_worst_slack -max
report_worst_slack -min
