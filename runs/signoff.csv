name,figure,value
prec_slice,bench_cycles_per_symbol,2066
prec_slice,bench_read_latency_cycles,9
prec_slice,bench_workload_end_ns,32483
prec_slice,bench_workload_start_ns,17991
prec_slice,cell_area_um2,3644.39
prec_slice,core_area_um2,20281.4
prec_slice,die_area_um2,20901.9
prec_slice,excepted_endpoints,0
prec_slice,exceptions,2
prec_slice,hold_slack_ns,0.00182
prec_slice,period_ns,1
prec_slice,power_mw,29.3352
prec_slice,setup_slack_ns,0.020679
prec_slice,synth_cells,22775
prec_slice,timed_endpoints,17720
prec_slice,wire_length_um,148931
prec_top-base,bench_cycles_per_symbol,2066
prec_top-base,bench_read_latency_cycles,9
prec_top-base,bench_workload_end_ns,32483
prec_top-base,bench_workload_start_ns,17991
prec_top-base,cell_area_um2,5549.09
prec_top-base,core_area_um2,251842
prec_top-base,die_area_um2,252064
prec_top-base,excepted_endpoints,266
prec_top-base,exceptions,10
prec_top-base,hold_slack_ns,0.014111
prec_top-base,max_delays_ns,1
prec_top-base,period_ns,1
prec_top-base,power_mw,254.236
prec_top-base,setup_slack_ns,0.028839
prec_top-base,synth_cells,33104
prec_top-base,timed_endpoints,26390
prec_top-base,wire_length_um,647791
prec_top-reduced,bench_cycles_per_symbol,2066
prec_top-reduced,bench_read_latency_cycles,9
prec_top-reduced,bench_workload_end_ns,32483
prec_top-reduced,bench_workload_start_ns,17991
prec_top-reduced,cell_area_um2,5533.2
prec_top-reduced,core_area_um2,251842
prec_top-reduced,die_area_um2,252064
prec_top-reduced,excepted_endpoints,266
prec_top-reduced,exceptions,10
prec_top-reduced,hold_slack_ns,0.012428
prec_top-reduced,max_delays_ns,1
prec_top-reduced,period_ns,1
prec_top-reduced,power_mw,254.159
prec_top-reduced,setup_slack_ns,0.044341
prec_top-reduced,synth_cells,33104
prec_top-reduced,timed_endpoints,26390
prec_top-reduced,wire_length_um,647929
