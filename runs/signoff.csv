name,figure,value
rsm,bench_lane_stall_cycles,0
rsm,bench_release_bytes_per_cycle,15.56
rsm,bench_sack_contended_latency_cycles,12
rsm,bench_sack_latency_cycles,6
rsm,bench_stations_drain_bound_cycles,1882
rsm,bench_stations_drain_cycles,2635
rsm,bench_stations_drain_excess_cycles,685
rsm,bench_stations_release_bytes_per_cycle,13.44
rsm,cell_area_um2,860625
rsm,core_area_um2,5.73273e+06
rsm,die_area_um2,5.83746e+06
rsm,excepted_endpoints,6834
rsm,exceptions,6
rsm,hold_slack_ns,0.08035
rsm,max_delays_ns,38.033
rsm,period_ns,13.333
rsm,power_mw,144.92
rsm,setup_slack_ns,0.051953
rsm,synth_cells,45275
rsm,timed_endpoints,71156
rsm,wire_length_um,4.94119e+06
rsm_revb,bench_lane_stall_cycles,0
rsm_revb,bench_release_bytes_per_cycle,15.56
rsm_revb,bench_sack_contended_latency_cycles,12
rsm_revb,bench_sack_latency_cycles,6
rsm_revb,bench_stations_drain_bound_cycles,1882
rsm_revb,bench_stations_drain_cycles,2635
rsm_revb,bench_stations_drain_excess_cycles,685
rsm_revb,bench_stations_release_bytes_per_cycle,13.44
rsm_revb,cell_area_um2,860625
rsm_revb,core_area_um2,5.73273e+06
rsm_revb,die_area_um2,5.83746e+06
rsm_revb,excepted_endpoints,6836
rsm_revb,exceptions,6
rsm_revb,hold_slack_ns,0.080174
rsm_revb,max_delays_ns,38.033
rsm_revb,period_ns,13.333
rsm_revb,power_mw,144.924
rsm_revb,setup_slack_ns,0.051893
rsm_revb,synth_cells,45285
rsm_revb,timed_endpoints,71160
rsm_revb,wire_length_um,4.945e+06
