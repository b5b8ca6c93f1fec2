# ============================================================================
# views.tcl  Hand-off abstract, timing model and parasitics
# ============================================================================

# One corner a session: with several loaded, a timing model takes the slow
# corner's clock-to-output into the fast view and hides hold at the top.
source flow/rsm.cfg.tcl
if {[info exists ::env(RSM_THREADS)]} { set thread_count $::env(RSM_THREADS) }
set_thread_count $thread_count

set corner   $::env(RSM_VIEW_CORNER)
set library  [dict get $view_corners $corner]
set database $build_dir/6_final.odb
set views    $build_dir/views
if {[info exists ::env(RSM_VIEWS_OUT)]} { set views $::env(RSM_VIEWS_OUT) }
set stem     $views/${design_name}_$library
file mkdir $views

# ---------------------------------------------------------------- design
define_corners $corner
read_liberty -corner $corner $cell_dir/lib/sky130_fd_sc_hd__$library.lib
foreach master $sram_masters {
  read_liberty -corner $corner $views_dir/${master}_$sram_corner.lib
}
read_db $database

# ---------------------------------------------------------------- model constraints
# The model is written against clk_core alone and without the SDC's port
# drivers. With the SDC, the buf_4 driver on clk_core went into every arc
# (85 ps at ss_100C_1v60, which set_drive 0 does not take out), and the
# writer gave no arc to any port of clk_cfg, a clock generated inside the
# block, so the AXI4-Lite ports had none. Their arcs now refer to clk_core.
# The derates are those of the SDC, so that the arcs match sign-off.
create_clock -name clk_core -period 13.333 [get_ports clk_core]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set srams [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams

# ---------------------------------------------------------------- parasitics
# Sign-off's extraction is taken only when its report names this very
# database, since a later route leaves its parasitics stale. Otherwise the
# corner is extracted here with the kit's rules.
set spef_source ""
if {[info exists ::env(RSM_SIGNOFF_DIR)]} {
  set signoff_spef $::env(RSM_SIGNOFF_DIR)/parasitics/$library.spef
  set report       $::env(RSM_SIGNOFF_DIR)/report.json
  if {[file exists $signoff_spef] && [file exists $report]} {
    set digest [lindex [exec sha256sum $database] 0]
    set handle [open $report]
    set inputs [read $handle]
    close $handle
    if {[string first "\"$database\": \"$digest\"" $inputs] >= 0} {
      set spef_source $signoff_spef
    }
  }
}

if {$spef_source ne ""} {
  file copy -force $spef_source $stem.spef
  puts "views: $library parasitics of sign-off ($spef_source)"
} else {
  extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
  write_spef $stem.spef
  puts "views: $library parasitics of the flow's extraction"
}
read_spef $stem.spef
report_parasitic_annotation

# ---------------------------------------------------------------- views
write_timing_model -library_name ${design_name}_$library $stem.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
  file copy -force $build_dir/6_final.v $views/$design_name.v
  # A hand-off folder gets each mode's resolved constraints from
  # flow/mode_sdc.tcl instead of the flow's own.
  if {![info exists ::env(RSM_VIEWS_OUT)]} {
    file copy -force $build_dir/6_final.sdc $views/$design_name.sdc
  }
}
