name,figure,value
sorrel_bpe,bench_list_ready_cycles,95
sorrel_bpe,bench_merge_cycles,5
sorrel_bpe,bench_passthrough_cycles,2
sorrel_bpe,bench_symbol_cycles,3276
sorrel_bpe,cell_area_um2,10190
sorrel_bpe,core_area_um2,27202.6
sorrel_bpe,die_area_um2,44345.1
sorrel_bpe,excepted_endpoints,2907
sorrel_bpe,exceptions,17
sorrel_bpe,hold_slack_ns,0.009018
sorrel_bpe,max_delays_ns,10.8888
sorrel_bpe,period_ns,0.8888
sorrel_bpe,power_mw,47.8337
sorrel_bpe,setup_slack_ns,0.027322
sorrel_bpe,synth_cells,49945
sorrel_bpe,timed_endpoints,61170
sorrel_bpe,wire_length_um,720844
sorrel_bpe_1g25,bench_list_ready_cycles,97
sorrel_bpe_1g25,bench_merge_cycles,5
sorrel_bpe_1g25,bench_passthrough_cycles,2
sorrel_bpe_1g25,bench_symbol_cycles,3276
sorrel_bpe_1g25,cell_area_um2,10956
sorrel_bpe_1g25,core_area_um2,27202.6
sorrel_bpe_1g25,die_area_um2,44345.1
sorrel_bpe_1g25,excepted_endpoints,2907
sorrel_bpe_1g25,exceptions,17
sorrel_bpe_1g25,hold_slack_ns,0.008505
sorrel_bpe_1g25,max_delays_ns,10.8
sorrel_bpe_1g25,period_ns,0.8
sorrel_bpe_1g25,power_mw,54.5124
sorrel_bpe_1g25,setup_slack_ns,0.024281
sorrel_bpe_1g25,synth_cells,50971
sorrel_bpe_1g25,timed_endpoints,68696
sorrel_bpe_1g25,wire_length_um,738575
sorrel_bpe_b4,bench_list_ready_cycles,59
sorrel_bpe_b4,bench_merge_cycles,5
sorrel_bpe_b4,bench_passthrough_cycles,2
sorrel_bpe_b4,bench_symbol_cycles,3276
sorrel_bpe_b4,cell_area_um2,8427.2
sorrel_bpe_b4,core_area_um2,26307
sorrel_bpe_b4,die_area_um2,27334.6
sorrel_bpe_b4,excepted_endpoints,2907
sorrel_bpe_b4,exceptions,17
sorrel_bpe_b4,hold_slack_ns,0.00831
sorrel_bpe_b4,max_delays_ns,10.8888
sorrel_bpe_b4,period_ns,0.8888
sorrel_bpe_b4,power_mw,34.4321
sorrel_bpe_b4,setup_slack_ns,0.037889
sorrel_bpe_b4,synth_cells,41313
sorrel_bpe_b4,timed_endpoints,48238
sorrel_bpe_b4,wire_length_um,629809
