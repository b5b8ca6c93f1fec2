# ============================================================================
# eco_extract.tcl  Parasitics of the routed block for the ECO stage
# ============================================================================

# Extraction changes the wires held in memory, and the router then rejects
# them (DRT-1010, non-orthogonal wires, in a trial on run f5's routed block),
# so the routed block is extracted in a session of its own. Nets that share
# an instance's name are renamed first, since a SPEF file cannot tell them
# apart (flow/layout_edits.tcl); the renamed block is the ECO's input.
# The first round reads the routed block, the second the first round's.
# With RSM_ECO_LAST set, the last round's block is extracted for the step
# after the rounds (flow/eco_cleanup.tcl), as 5_eco_cleanup_input.

source flow/rsm.cfg.tcl
if {[info exists ::env(RSM_ECO_LAST)]} {
  set eco_tag  5_eco_cleanup
  set input_db $build_dir/5_eco_$::env(RSM_ECO_LAST).odb
} else {
  set eco_round [expr {[info exists ::env(RSM_ECO_ROUND)] ? $::env(RSM_ECO_ROUND) : 1}]
  set eco_tag   5_eco_$eco_round
  set input_db  $build_dir/[expr {$eco_round == 1 ? "5_route.odb" : "5_eco_[expr {$eco_round - 1}].odb"}]
}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/layout_edits.tcl
set_thread_count $route_thread_count

rename_nets_apart eco
write_db $build_dir/${eco_tag}_input.odb
foreach scene [dict keys $corners] {
  extract_parasitics -ext_model_file [dict get $extraction_rules $scene]
  write_spef $build_dir/${eco_tag}_input_$scene.spef
}
