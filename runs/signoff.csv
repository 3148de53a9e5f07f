name,figure,value
prec_slice,bench_cycles_per_symbol,2066
prec_slice,bench_read_latency_cycles,9
prec_slice,bench_workload_end_ns,32483
prec_slice,bench_workload_start_ns,17991
prec_slice,cell_area_um2,4012.68
prec_slice,core_area_um2,21081
prec_slice,die_area_um2,21713.7
prec_slice,excepted_endpoints,0
prec_slice,exceptions,2
prec_slice,hold_slack_ns,0.011331
prec_slice,period_ns,1
prec_slice,power_mw,29.4179
prec_slice,setup_slack_ns,0.033868
prec_slice,synth_cells,22795
prec_slice,timed_endpoints,17720
prec_slice,wire_length_um,157373
