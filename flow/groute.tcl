# ============================================================================
# groute.tcl  Global route estimate of the placed database
# ============================================================================

source flow/rsm.cfg.tcl
set input_db $build_dir/2_place.odb
source flow/setup.tcl

# Reductions are set here and not before placement, where the placer reads
# them as cell inflation.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $build_dir/reports/2_groute_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
