name,figure,value
ni_slice,bench_eject_flits_per_cycle,1
ni_slice,bench_eject_latency_cycles,18
ni_slice,bench_inject_flits_per_cycle,1
ni_slice,bench_slice_eject_flits_per_cycle,1
ni_slice,bench_slice_inject_flits_per_cycle,1
ni_slice,bench_workload_window_end_ns,7010
ni_slice,bench_workload_window_start_ns,3458
ni_slice,cell_area_um2,9194.88
ni_slice,core_area_um2,23841.2
ni_slice,die_area_um2,24513.1
ni_slice,excepted_endpoints,0
ni_slice,exceptions,4
ni_slice,hold_slack_ns,-0.001351
ni_slice,period_ns,0.8889
ni_slice,power_mw,50.0886
ni_slice,setup_slack_ns,-0.056865
ni_slice,synth_cells,48895
ni_slice,timed_endpoints,56780
ni_slice,wire_length_um,468866
ni_top,bench_eject_flits_per_cycle,1
ni_top,bench_eject_latency_cycles,18
ni_top,bench_inject_flits_per_cycle,1
ni_top,bench_slice_eject_flits_per_cycle,1
ni_top,bench_slice_inject_flits_per_cycle,1
ni_top,bench_workload_window_end_ns,7010
ni_top,bench_workload_window_start_ns,3458
ni_top,cell_area_um2,4573.38
ni_top,core_area_um2,226207
ni_top,die_area_um2,228388
ni_top,excepted_endpoints,340
ni_top,exceptions,12
ni_top,hold_slack_ns,-0.061473
ni_top,max_delays_ns,0.8889
ni_top,period_ns,0.8889
ni_top,power_mw,419.518
ni_top,setup_slack_ns,-0.672441
ni_top,synth_cells,12078
ni_top,timed_endpoints,26344
ni_top,wire_length_um,554862
