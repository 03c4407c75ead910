name,figure,value
txffe,bench_cycles,12356
txffe,bench_lane_symbols_per_cycle,32
txffe,bench_latency_cycles,7
txffe,bench_workload_from_ns,6751
txffe,bench_workload_to_ns,9751
txffe,cell_area_um2,3382.04
txffe,core_area_um2,70381.2
txffe,die_area_um2,72424.9
txffe,excepted_endpoints,356
txffe,exceptions,14
txffe,hold_slack_ns,0.003127
txffe,max_delays_ns,1
txffe,period_ns,1
txffe,power_mw,118.887
txffe,setup_slack_ns,0.033784
txffe,synth_cells,14014
txffe,timed_endpoints,22232
txffe,wire_length_um,247515
txffe_eco,bench_cycles,12356
txffe_eco,bench_lane_symbols_per_cycle,32
txffe_eco,bench_latency_cycles,7
txffe_eco,bench_workload_from_ns,6751
txffe_eco,bench_workload_to_ns,9751
txffe_eco,cell_area_um2,3417.26
txffe_eco,core_area_um2,70381.2
txffe_eco,die_area_um2,72424.9
txffe_eco,excepted_endpoints,356
txffe_eco,exceptions,14
txffe_eco,hold_slack_ns,0.006503
txffe_eco,max_delays_ns,1
txffe_eco,period_ns,1
txffe_eco,power_mw,118.891
txffe_eco,setup_slack_ns,0.0376
txffe_eco,synth_cells,14035
txffe_eco,timed_endpoints,22244
txffe_eco,wire_length_um,245590
txffe_tile,bench_cycles,12356
txffe_tile,bench_lane_symbols_per_cycle,32
txffe_tile,bench_latency_cycles,7
txffe_tile,bench_workload_from_ns,6751
txffe_tile,bench_workload_to_ns,9751
txffe_tile,cell_area_um2,1811.22
txffe_tile,core_area_um2,3133.53
txffe_tile,die_area_um2,3362.78
txffe_tile,excepted_endpoints,0
txffe_tile,exceptions,2
txffe_tile,hold_slack_ns,0.012961
txffe_tile,period_ns,1
txffe_tile,power_mw,5.73105
txffe_tile,setup_slack_ns,0.120245
txffe_tile,synth_cells,11750
txffe_tile,timed_endpoints,7196
txffe_tile,wire_length_um,81439.3
