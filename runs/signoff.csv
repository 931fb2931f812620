name,figure,value
sorrel_bpe,bench_list_ready_cycles,95
sorrel_bpe,bench_merge_cycles,5
sorrel_bpe,bench_passthrough_cycles,2
sorrel_bpe,bench_symbol_cycles,3276
sorrel_bpe,cell_area_um2,10245.1
sorrel_bpe,core_area_um2,27202.6
sorrel_bpe,die_area_um2,44345.1
sorrel_bpe,excepted_endpoints,2907
sorrel_bpe,exceptions,17
sorrel_bpe,hold_slack_ns,0.008962
sorrel_bpe,max_delays_ns,10.8888
sorrel_bpe,period_ns,0.8888
sorrel_bpe,power_mw,47.9068
sorrel_bpe,setup_slack_ns,0.046369
sorrel_bpe,synth_cells,50554
sorrel_bpe,timed_endpoints,61178
sorrel_bpe,wire_length_um,721921
sorrel_bpe_1g25,bench_list_ready_cycles,97
sorrel_bpe_1g25,bench_merge_cycles,5
sorrel_bpe_1g25,bench_passthrough_cycles,2
sorrel_bpe_1g25,bench_symbol_cycles,3276
sorrel_bpe_1g25,cell_area_um2,10978
sorrel_bpe_1g25,core_area_um2,27202.6
sorrel_bpe_1g25,die_area_um2,44345.1
sorrel_bpe_1g25,excepted_endpoints,2907
sorrel_bpe_1g25,exceptions,17
sorrel_bpe_1g25,hold_slack_ns,0.009257
sorrel_bpe_1g25,max_delays_ns,10.8
sorrel_bpe_1g25,period_ns,0.8
sorrel_bpe_1g25,power_mw,54.8768
sorrel_bpe_1g25,setup_slack_ns,0.021894
sorrel_bpe_1g25,synth_cells,51177
sorrel_bpe_1g25,timed_endpoints,68704
sorrel_bpe_1g25,wire_length_um,751680
sorrel_bpe_b4,bench_list_ready_cycles,59
sorrel_bpe_b4,bench_merge_cycles,5
sorrel_bpe_b4,bench_passthrough_cycles,2
sorrel_bpe_b4,bench_symbol_cycles,3276
sorrel_bpe_b4,cell_area_um2,8395.98
sorrel_bpe_b4,core_area_um2,26307
sorrel_bpe_b4,die_area_um2,27334.6
sorrel_bpe_b4,excepted_endpoints,2907
sorrel_bpe_b4,exceptions,17
sorrel_bpe_b4,hold_slack_ns,0.00567
sorrel_bpe_b4,max_delays_ns,10.8888
sorrel_bpe_b4,period_ns,0.8888
sorrel_bpe_b4,power_mw,34.3415
sorrel_bpe_b4,setup_slack_ns,0.047912
sorrel_bpe_b4,synth_cells,41369
sorrel_bpe_b4,timed_endpoints,48246
sorrel_bpe_b4,wire_length_um,611531
