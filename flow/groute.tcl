# ============================================================================
# groute.tcl  Global route estimate of the placed database
# ============================================================================

source flow/rsm.cfg.tcl
set input_db $build_dir/2_place.odb
source flow/setup.tcl

# ---------------------------------------------------------------- global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Ten repair passes give the overflow in about four minutes. Thirty passes
# on an overflowing placement were still running after 25 minutes.
set reports $build_dir/reports
global_route -allow_congestion -congestion_iterations $route_iterations -verbose \
  -congestion_report_file $reports/2_groute_congestion.rpt
write_guides $build_dir/2_groute.guide

# ---------------------------------------------------------------- timing
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_wns
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $reports/2_groute_paths.rpt
