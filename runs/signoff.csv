name,figure,value
iboc_core,bench_latency_cycles,2892
iboc_core,bench_shift_fill_from_ns,51526
iboc_core,bench_shift_fill_to_ns,102726
iboc_core,bench_symbol_cycles,1948
iboc_core,cell_area_um2,963270
iboc_core,core_area_um2,7.26135e+06
iboc_core,die_area_um2,7.37725e+06
iboc_core,excepted_endpoints,22397
iboc_core,exceptions,18
iboc_core,hold_slack_ns,0.037053
iboc_core,max_delays_ns,105.872
iboc_core,multicycles,3
iboc_core,period_ns,11.111
iboc_core,power_mw,45.1188
iboc_core,setup_slack_ns,0.230832
iboc_core,synth_cells,100870
iboc_core,timed_endpoints,34527
iboc_core,wire_length_um,4.08957e+06
