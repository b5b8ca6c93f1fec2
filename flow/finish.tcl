# ============================================================================
# finish.tcl  Filler cells, final database, netlist and constraints
# ============================================================================

source flow/rsm.cfg.tcl
set input_db $build_dir/5_eco.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/clocks.tcl
source flow/layout_edits.tcl

set reports $build_dir/reports

# ---------------------------------------------------------------- filler
filler_placement $filler_cells
check_placement -verbose

# Every added cell needs its supplies. The spares are dont_touch and are
# skipped with a warning each, but were connected when they were made.
suppress_message ODB 383
global_connect
unsuppress_message ODB 383

# ---------------------------------------------------------------- names
# A Verilog module and a SPEF file have one namespace for nets and
# instances (flow/layout_edits.tcl).
rename_nets_apart finish

# ---------------------------------------------------------------- outputs
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $filler_cells $decap_cells] $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc

# ---------------------------------------------------------------- timing
# Each corner is extracted with its own rules and read back for its scene.
foreach scene [dict keys $corners] {
  extract_parasitics -ext_model_file [dict get $extraction_rules $scene]
  write_spef $build_dir/6_final_$scene.spef
}
foreach scene [dict keys $corners] {
  read_spef -corner $scene $build_dir/6_final_$scene.spef
}
set clock_report [open $reports/6_final_clock.rpt w]
report_clock_tree $clock_report
report_clock_slew $clock_slew_limit $clock_report
close $clock_report
report_clock_tree
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.rpt
report_design_area
