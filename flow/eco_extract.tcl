# ============================================================================
# eco_extract.tcl  Parasitics of the routed block for the ECO stage
# ============================================================================

# Extraction changes the wires held in memory, and the router then rejects
# them (DRT-1010, non-orthogonal wires, in a trial on run f5's routed block),
# so the routed block is extracted in a session of its own. Nets that share
# an instance's name are renamed first, since a SPEF file cannot tell them
# apart (flow/layout_edits.tcl); the renamed block is the ECO's input.

source flow/rsm.cfg.tcl
set input_db $build_dir/5_route.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/layout_edits.tcl
set_thread_count $route_thread_count

rename_nets_apart eco
write_db $build_dir/5_eco_input.odb
foreach scene [dict keys $corners] {
  extract_parasitics -ext_model_file [dict get $extraction_rules $scene]
  write_spef $build_dir/5_eco_input_$scene.spef
}
