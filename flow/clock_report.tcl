# ============================================================================
# clock_report.tcl  Clock tree and slack at one corner
# ============================================================================

# One corner a session, as sign-off reads it. Placement estimates serve the
# tree stage and extraction the routed database.
source flow/rsm.cfg.tcl
source flow/clocks.tcl
set_thread_count $thread_count

set corner  $::env(RSM_VIEW_CORNER)
set stage   $::env(RSM_STAGE)
set library [dict get $view_corners $corner]

define_corners $corner
read_liberty -corner $corner $cell_dir/lib/sky130_fd_sc_hd__$library.lib
foreach master $sram_masters {
  read_liberty -corner $corner $views_dir/${master}_$sram_corner.lib
}
read_db $build_dir/$stage.odb

set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl

if {[grt::have_detailed_route [ord::get_db_block]]} {
  extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
  write_spef $build_dir/${stage}_clock_$corner.spef
  read_spef $build_dir/${stage}_clock_$corner.spef
  file delete $build_dir/${stage}_clock_$corner.spef
} else {
  estimate_parasitics -placement
}

set report [open $build_dir/reports/${stage}_clock_$corner.rpt w]
puts $report "$stage at $corner ($library), times in ns"
report_clock_tree $report
report_clock_slew $clock_slew_limit $report
puts $report [format "setup: worst slack %.3f, total negative slack %.3f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "hold:  worst slack %.3f, total negative slack %.3f" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $report
report_clock_tree
report_clock_slew $clock_slew_limit
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -digits 3 > $build_dir/reports/${stage}_hold_$corner.rpt
