name,figure,value
zdec,bench_checker_bytes_per_cycle,7.397
zdec,bench_cycles,146006
zdec,bench_exec_queue_cycles_of_bound,0.853
zdec,bench_exec_queue_excess_spread,11
zdec,bench_huffman_lookups_per_cycle,0.97
zdec,bench_long_frame_bytes_per_cycle,7.439
zdec,cell_area_um2,8247.19
zdec,core_area_um2,325122
zdec,die_area_um2,327615
zdec,excepted_endpoints,228
zdec,exceptions,14
zdec,hold_slack_ns,0.020674
zdec,max_delays_ns,1.176
zdec,period_ns,1.176
zdec,power_mw,381.835
zdec,setup_slack_ns,0.08813
zdec,synth_cells,37674
zdec,timed_endpoints,39726
zdec,wire_length_um,838805
zdec_lane,bench_checker_bytes_per_cycle,7.397
zdec_lane,bench_cycles,146006
zdec_lane,bench_huffman_lookups_per_cycle,0.97
zdec_lane,bench_long_frame_bytes_per_cycle,7.439
zdec_lane,cell_area_um2,13240
zdec_lane,core_area_um2,32442.3
zdec_lane,die_area_um2,41841.5
zdec_lane,excepted_endpoints,0
zdec_lane,exceptions,4
zdec_lane,hold_slack_ns,0.005461
zdec_lane,period_ns,1.176
zdec_lane,power_mw,60.5473
zdec_lane,setup_slack_ns,0.056723
zdec_lane,synth_cells,78796
zdec_lane,timed_endpoints,63738
zdec_lane,wire_length_um,669833
