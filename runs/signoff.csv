name,figure,value
iboc_chip,bench_latency_cycles,2892
iboc_chip,bench_shift_fill_from_ns,51526
iboc_chip,bench_shift_fill_to_ns,102726
iboc_chip,bench_symbol_cycles,1948
iboc_chip,cell_area_um2,244.944
iboc_chip,core_area_um2,7.53996e+06
iboc_chip,die_area_um2,1.2236e+07
iboc_chip,excepted_endpoints,101
iboc_chip,exceptions,16
iboc_chip,hold_slack_ns,0.717364
iboc_chip,max_delays_ns,62.222
iboc_chip,multicycles,3
iboc_chip,period_ns,11.111
iboc_chip,power_mw,55.3383
iboc_chip,setup_slack_ns,2.83801
iboc_chip,synth_cells,45
iboc_chip,timed_endpoints,114
iboc_chip,wire_length_um,3337.53
iboc_chip_eco,bench_latency_cycles,2892
iboc_chip_eco,bench_shift_fill_from_ns,51526
iboc_chip_eco,bench_shift_fill_to_ns,102726
iboc_chip_eco,bench_symbol_cycles,1948
iboc_chip_eco,cell_area_um2,244.944
iboc_chip_eco,core_area_um2,7.53996e+06
iboc_chip_eco,die_area_um2,1.2236e+07
iboc_chip_eco,excepted_endpoints,101
iboc_chip_eco,exceptions,16
iboc_chip_eco,hold_slack_ns,0.678611
iboc_chip_eco,max_delays_ns,62.222
iboc_chip_eco,multicycles,3
iboc_chip_eco,period_ns,11.111
iboc_chip_eco,power_mw,55.2569
iboc_chip_eco,setup_slack_ns,2.75796
iboc_chip_eco,synth_cells,45
iboc_chip_eco,timed_endpoints,114
iboc_chip_eco,wire_length_um,3317.51
iboc_chip_eco_shift,bench_latency_cycles,2892
iboc_chip_eco_shift,bench_shift_fill_from_ns,51526
iboc_chip_eco_shift,bench_shift_fill_to_ns,102726
iboc_chip_eco_shift,bench_symbol_cycles,1948
iboc_chip_eco_shift,cell_area_um2,244.944
iboc_chip_eco_shift,core_area_um2,7.53996e+06
iboc_chip_eco_shift,die_area_um2,1.2236e+07
iboc_chip_eco_shift,excepted_endpoints,101
iboc_chip_eco_shift,exceptions,16
iboc_chip_eco_shift,hold_slack_ns,0.678611
iboc_chip_eco_shift,max_delays_ns,62.222
iboc_chip_eco_shift,multicycles,3
iboc_chip_eco_shift,period_ns,11.111
iboc_chip_eco_shift,power_mw,26.7279
iboc_chip_eco_shift,setup_slack_ns,2.75796
iboc_chip_eco_shift,synth_cells,45
iboc_chip_eco_shift,timed_endpoints,114
iboc_chip_eco_shift,wire_length_um,3317.51
iboc_chip_shift,bench_latency_cycles,2892
iboc_chip_shift,bench_shift_fill_from_ns,51526
iboc_chip_shift,bench_shift_fill_to_ns,102726
iboc_chip_shift,bench_symbol_cycles,1948
iboc_chip_shift,cell_area_um2,244.944
iboc_chip_shift,core_area_um2,7.53996e+06
iboc_chip_shift,die_area_um2,1.2236e+07
iboc_chip_shift,excepted_endpoints,101
iboc_chip_shift,exceptions,16
iboc_chip_shift,hold_slack_ns,0.717364
iboc_chip_shift,max_delays_ns,62.222
iboc_chip_shift,multicycles,3
iboc_chip_shift,period_ns,11.111
iboc_chip_shift,power_mw,26.6546
iboc_chip_shift,setup_slack_ns,2.83801
iboc_chip_shift,synth_cells,45
iboc_chip_shift,timed_endpoints,114
iboc_chip_shift,wire_length_um,3337.53
iboc_core,bench_latency_cycles,2892
iboc_core,bench_shift_fill_from_ns,51526
iboc_core,bench_shift_fill_to_ns,102726
iboc_core,bench_symbol_cycles,1948
iboc_core,cell_area_um2,966716
iboc_core,core_area_um2,7.25747e+06
iboc_core,die_area_um2,7.37334e+06
iboc_core,excepted_endpoints,22511
iboc_core,exceptions,20
iboc_core,hold_slack_ns,0.055442
iboc_core,max_delays_ns,157.813
iboc_core,multicycles,3
iboc_core,period_ns,11.111
iboc_core,power_mw,45.2188
iboc_core,setup_slack_ns,0.073508
iboc_core,synth_cells,99973
iboc_core,timed_endpoints,34770
iboc_core,wire_length_um,4.09931e+06
iboc_core_eco,bench_latency_cycles,2892
iboc_core_eco,bench_shift_fill_from_ns,51526
iboc_core_eco,bench_shift_fill_to_ns,102726
iboc_core_eco,bench_symbol_cycles,1948
iboc_core_eco,cell_area_um2,963911
iboc_core_eco,core_area_um2,7.26135e+06
iboc_core_eco,die_area_um2,7.37725e+06
iboc_core_eco,excepted_endpoints,22439
iboc_core_eco,exceptions,20
iboc_core_eco,hold_slack_ns,0.03837
iboc_core_eco,max_delays_ns,157.813
iboc_core_eco,multicycles,3
iboc_core_eco,period_ns,11.111
iboc_core_eco,power_mw,45.1377
iboc_core_eco,setup_slack_ns,0.230272
iboc_core_eco,synth_cells,100679
iboc_core_eco,timed_endpoints,34569
iboc_core_eco,wire_length_um,4.09761e+06
iboc_core_eco_shift,bench_latency_cycles,2892
iboc_core_eco_shift,bench_shift_fill_from_ns,51526
iboc_core_eco_shift,bench_shift_fill_to_ns,102726
iboc_core_eco_shift,bench_symbol_cycles,1948
iboc_core_eco_shift,cell_area_um2,963911
iboc_core_eco_shift,core_area_um2,7.26135e+06
iboc_core_eco_shift,die_area_um2,7.37725e+06
iboc_core_eco_shift,excepted_endpoints,22439
iboc_core_eco_shift,exceptions,20
iboc_core_eco_shift,hold_slack_ns,0.03837
iboc_core_eco_shift,max_delays_ns,157.813
iboc_core_eco_shift,multicycles,3
iboc_core_eco_shift,period_ns,11.111
iboc_core_eco_shift,power_mw,25.1308
iboc_core_eco_shift,setup_slack_ns,0.230272
iboc_core_eco_shift,synth_cells,100679
iboc_core_eco_shift,timed_endpoints,34569
iboc_core_eco_shift,wire_length_um,4.09761e+06
iboc_core_shift,bench_latency_cycles,2892
iboc_core_shift,bench_shift_fill_from_ns,51526
iboc_core_shift,bench_shift_fill_to_ns,102726
iboc_core_shift,bench_symbol_cycles,1948
iboc_core_shift,cell_area_um2,966716
iboc_core_shift,core_area_um2,7.25747e+06
iboc_core_shift,die_area_um2,7.37334e+06
iboc_core_shift,excepted_endpoints,22511
iboc_core_shift,exceptions,20
iboc_core_shift,hold_slack_ns,0.055442
iboc_core_shift,max_delays_ns,157.813
iboc_core_shift,multicycles,3
iboc_core_shift,period_ns,11.111
iboc_core_shift,power_mw,25.0568
iboc_core_shift,setup_slack_ns,0.073508
iboc_core_shift,synth_cells,99973
iboc_core_shift,timed_endpoints,34770
iboc_core_shift,wire_length_um,4.09931e+06
