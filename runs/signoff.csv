name,figure,value
txffe,bench_cycles,12656
txffe,bench_lane_symbols_per_cycle,32
txffe,bench_latency_cycles,7
txffe,bench_workload_from_ns,6781
txffe,bench_workload_to_ns,9781
txffe,cell_area_um2,3455.18
txffe,core_area_um2,70381.2
txffe,die_area_um2,72424.9
txffe,excepted_endpoints,364
txffe,exceptions,18
txffe,hold_slack_ns,0.00474
txffe,max_delays_ns,1
txffe,period_ns,1
txffe,power_mw,119.309
txffe,setup_slack_ns,0.031394
txffe,synth_cells,14207
txffe,timed_endpoints,22460
txffe,wire_length_um,250152
txffe_eco,bench_cycles,12656
txffe_eco,bench_lane_symbols_per_cycle,32
txffe_eco,bench_latency_cycles,7
txffe_eco,bench_workload_from_ns,6781
txffe_eco,bench_workload_to_ns,9781
txffe_eco,cell_area_um2,3428.06
txffe_eco,core_area_um2,70381.2
txffe_eco,die_area_um2,72424.9
txffe_eco,excepted_endpoints,364
txffe_eco,exceptions,18
txffe_eco,hold_slack_ns,0.004637
txffe_eco,max_delays_ns,1
txffe_eco,period_ns,1
txffe_eco,power_mw,118.71
txffe_eco,setup_slack_ns,0.019236
txffe_eco,synth_cells,14097
txffe_eco,timed_endpoints,22254
txffe_eco,wire_length_um,245766
txffe_tile,bench_cycles,12656
txffe_tile,bench_lane_symbols_per_cycle,32
txffe_tile,bench_latency_cycles,7
txffe_tile,bench_workload_from_ns,6781
txffe_tile,bench_workload_to_ns,9781
txffe_tile,cell_area_um2,1823.67
txffe_tile,core_area_um2,3133.53
txffe_tile,die_area_um2,3362.78
txffe_tile,excepted_endpoints,0
txffe_tile,exceptions,2
txffe_tile,hold_slack_ns,0.011486
txffe_tile,period_ns,1
txffe_tile,power_mw,5.78509
txffe_tile,setup_slack_ns,0.125183
txffe_tile,synth_cells,11750
txffe_tile,timed_endpoints,7196
txffe_tile,wire_length_um,81570
