name,figure,value
rsm,bench_lane_stall_cycles,0
rsm,bench_release_bytes_per_cycle,15.56
rsm,bench_sack_contended_latency_cycles,12
rsm,bench_sack_latency_cycles,6
rsm,bench_stations_drain_bound_cycles,1882
rsm,bench_stations_drain_cycles,2635
rsm,bench_stations_drain_excess_cycles,685
rsm,bench_stations_release_bytes_per_cycle,13.44
rsm,cell_area_um2,867521
rsm,core_area_um2,5.73273e+06
rsm,die_area_um2,5.83746e+06
rsm,excepted_endpoints,122960
rsm,exceptions,10
rsm,hold_slack_ns,0.081984
rsm,max_delays_ns,95.366
rsm,period_ns,13.333
rsm,power_mw,144.959
rsm,setup_slack_ns,0.126921
rsm,synth_cells,45365
rsm,timed_endpoints,71074
rsm,wire_length_um,5.02404e+06
rsm_revb,bench_lane_stall_cycles,0
rsm_revb,bench_release_bytes_per_cycle,15.56
rsm_revb,bench_sack_contended_latency_cycles,12
rsm_revb,bench_sack_latency_cycles,6
rsm_revb,bench_stations_drain_bound_cycles,1882
rsm_revb,bench_stations_drain_cycles,2635
rsm_revb,bench_stations_drain_excess_cycles,685
rsm_revb,bench_stations_release_bytes_per_cycle,13.44
rsm_revb,cell_area_um2,867521
rsm_revb,core_area_um2,5.73273e+06
rsm_revb,die_area_um2,5.83746e+06
rsm_revb,excepted_endpoints,122974
rsm_revb,exceptions,10
rsm_revb,hold_slack_ns,0.081984
rsm_revb,max_delays_ns,95.366
rsm_revb,period_ns,13.333
rsm_revb,power_mw,144.962
rsm_revb,setup_slack_ns,0.126921
rsm_revb,synth_cells,45375
rsm_revb,timed_endpoints,71078
rsm_revb,wire_length_um,5.02819e+06
