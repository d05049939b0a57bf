name,figure,value
zdec,bench_checker_bytes_per_cycle,6.393
zdec,bench_cycles,169629
zdec,bench_exec_queue_cycles_of_bound,0.872
zdec,bench_huffman_lookups_per_cycle,0.969
zdec,bench_long_frame_bytes_per_cycle,7.052
zdec,cell_area_um2,8451.59
zdec,core_area_um2,324109
zdec,die_area_um2,326599
zdec,excepted_endpoints,213
zdec,exceptions,13
zdec,hold_slack_ns,0.001679
zdec,max_delays_ns,1.176
zdec,period_ns,1.176
zdec,power_mw,366.436
zdec,setup_slack_ns,0.019834
zdec,synth_cells,37438
zdec,timed_endpoints,39716
zdec,wire_length_um,849845
zdec_lane,bench_checker_bytes_per_cycle,6.393
zdec_lane,bench_cycles,169629
zdec_lane,bench_huffman_lookups_per_cycle,0.969
zdec_lane,bench_long_frame_bytes_per_cycle,7.052
zdec_lane,cell_area_um2,13236.1
zdec_lane,core_area_um2,32281.3
zdec_lane,die_area_um2,41665
zdec_lane,excepted_endpoints,0
zdec_lane,exceptions,4
zdec_lane,hold_slack_ns,0.006231
zdec_lane,period_ns,1.176
zdec_lane,power_mw,58.1321
zdec_lane,setup_slack_ns,0.051249
zdec_lane,synth_cells,78797
zdec_lane,timed_endpoints,63674
zdec_lane,wire_length_um,662446
