# ============================================================================
# mode_sdc.tcl  Resolved constraints of one mode for the hand-off
# ============================================================================

# The SDC takes its mode from SIGNOFF_MODE and places the port budgets on
# the register nearest the mean clock arrival. Those registers are chosen
# at the slow corner, where the budgets bind, on the parasitics that the
# hand-off folder carries for it.
source flow/rsm.cfg.tcl
if {[info exists ::env(RSM_THREADS)]} { set thread_count $::env(RSM_THREADS) }
set_thread_count $thread_count

set mode    $::env(SIGNOFF_MODE)
set library [dict get $view_corners slow]
set views   $::env(RSM_VIEWS_OUT)

# ---------------------------------------------------------------- design
read_liberty $cell_dir/lib/sky130_fd_sc_hd__$library.lib
foreach master $sram_masters {
  read_liberty $views_dir/${master}_$sram_corner.lib
}
read_db $build_dir/6_final.odb
read_spef $views/${design_name}_$library.spef

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
write_sdc -no_timestamp $views/${design_name}_$mode.sdc

# write_sdc keeps no STA variable. The reset bounds reach the other clock
# domain through clear arcs, which STA times only with this one set
# (constraints/rsm.sdc, resets), so the hand-off file sets it first.
set sdc_file $views/${design_name}_$mode.sdc
set stream [open $sdc_file r]
set body [read $stream]
close $stream
set stream [open $sdc_file w]
puts $stream "# Time through preset and clear arcs: the reset bounds below hold paths through them."
puts $stream "set ::sta_preset_clear_arcs_enabled 1"
puts -nonewline $stream $body
close $stream

puts [format "mode_sdc: %s at %s, mean arrival clk_core %.3f ns, clk_cfg %.3f ns" $mode $library \
        [mean_clock_arrival clk_core] [mean_clock_arrival clk_cfg]]
report_worst_slack -max
report_worst_slack -min
