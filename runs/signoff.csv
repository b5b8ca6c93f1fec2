name,figure,value
rsm,bench_lane_stall_cycles,0
rsm,bench_release_bytes_per_cycle,15.56
rsm,bench_sack_contended_latency_cycles,12
rsm,bench_sack_latency_cycles,6
rsm,bench_stations_drain_bound_cycles,1882
rsm,bench_stations_drain_cycles,2635
rsm,bench_stations_drain_excess_cycles,685
rsm,bench_stations_release_bytes_per_cycle,13.44
rsm,cell_area_um2,791286
rsm,core_area_um2,5.73273e+06
rsm,die_area_um2,5.83746e+06
rsm,excepted_endpoints,6798
rsm,exceptions,6
rsm,hold_slack_ns,0.013117
rsm,max_delays_ns,38.033
rsm,period_ns,13.333
rsm,power_mw,141.966
rsm,setup_slack_ns,-2.96534
rsm,synth_cells,45273
rsm,timed_endpoints,70384
rsm,wire_length_um,4.8084e+06
