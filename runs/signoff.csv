name,figure,value
zdec,bench_checker_bytes_per_cycle,6.414
zdec,bench_cycles,169093
zdec,bench_exec_queue_cycles_of_bound,0.872
zdec,bench_exec_queue_excess_spread,9
zdec,bench_huffman_lookups_per_cycle,0.969
zdec,bench_long_frame_bytes_per_cycle,7.057
zdec,cell_area_um2,7950.81
zdec,core_area_um2,324447
zdec,die_area_um2,326938
zdec,excepted_endpoints,213
zdec,exceptions,13
zdec,hold_slack_ns,0.012737
zdec,max_delays_ns,1.176
zdec,period_ns,1.176
zdec,power_mw,368.032
zdec,setup_slack_ns,0.045583
zdec,synth_cells,37438
zdec,timed_endpoints,39716
zdec,wire_length_um,842635
zdec_lane,bench_checker_bytes_per_cycle,6.414
zdec_lane,bench_cycles,169093
zdec_lane,bench_huffman_lookups_per_cycle,0.969
zdec_lane,bench_long_frame_bytes_per_cycle,7.057
zdec_lane,cell_area_um2,13228.3
zdec_lane,core_area_um2,32353.1
zdec_lane,die_area_um2,41742.2
zdec_lane,excepted_endpoints,0
zdec_lane,exceptions,4
zdec_lane,hold_slack_ns,0.006096
zdec_lane,period_ns,1.176
zdec_lane,power_mw,58.349
zdec_lane,setup_slack_ns,0.0523
zdec_lane,synth_cells,78763
zdec_lane,timed_endpoints,63674
zdec_lane,wire_length_um,667036
