name,figure,value
ni_slice,bench_eject_credit_block_cycles,3
ni_slice,bench_eject_credit_loop_cycles,4
ni_slice,bench_eject_data_flits_per_cycle,0.97
ni_slice,bench_eject_flits_per_cycle,1
ni_slice,bench_eject_latency_cycles,19
ni_slice,bench_inject_data_flits_per_cycle,0.9708
ni_slice,bench_inject_flits_per_cycle,1
ni_slice,bench_slice_eject_flits_per_cycle,1
ni_slice,bench_slice_inject_flits_per_cycle,1
ni_slice,bench_workload_window_end_ns,7010
ni_slice,bench_workload_window_start_ns,3458
ni_slice,cell_area_um2,9769.15
ni_slice,core_area_um2,22194.3
ni_slice,die_area_um2,22842.8
ni_slice,excepted_endpoints,0
ni_slice,exceptions,4
ni_slice,hold_slack_ns,0.005514
ni_slice,period_ns,0.8889
ni_slice,power_mw,52.1544
ni_slice,setup_slack_ns,0.00447
ni_slice,synth_cells,51781
ni_slice,timed_endpoints,58742
ni_slice,wire_length_um,504903
ni_top,bench_both_ways_eject_data_flits_per_cycle,0.8327
ni_top,bench_both_ways_eject_data_packets_per_cycle,0.1663
ni_top,bench_both_ways_eject_flits_per_cycle,1
ni_top,bench_both_ways_inject_data_flits_per_cycle,0.8343
ni_top,bench_both_ways_inject_data_packets_per_cycle,0.167
ni_top,bench_both_ways_inject_flits_per_cycle,1
ni_top,bench_both_ways_inject_request_flits,0
ni_top,bench_eject_credit_block_cycles,3
ni_top,bench_eject_credit_loop_cycles,8
ni_top,bench_eject_data_flits_per_cycle,0.97
ni_top,bench_eject_flits_per_cycle,1
ni_top,bench_eject_latency_cycles,19
ni_top,bench_inject_data_flits_per_cycle,0.9708
ni_top,bench_inject_flits_per_cycle,1
ni_top,bench_one_way_eject_data_flits_per_cycle,0
ni_top,bench_one_way_eject_data_packets_per_cycle,0
ni_top,bench_one_way_eject_flits_per_cycle,0.1997
ni_top,bench_one_way_inject_data_flits_per_cycle,1
ni_top,bench_one_way_inject_data_packets_per_cycle,0.1997
ni_top,bench_one_way_inject_flits_per_cycle,1
ni_top,bench_one_way_inject_request_flits,0
ni_top,bench_slice_eject_flits_per_cycle,1
ni_top,bench_slice_inject_flits_per_cycle,1
ni_top,bench_workload_window_end_ns,7010
ni_top,bench_workload_window_start_ns,3458
ni_top,cell_area_um2,4156.22
ni_top,core_area_um2,217577
ni_top,die_area_um2,219721
ni_top,excepted_endpoints,340
ni_top,exceptions,12
ni_top,hold_slack_ns,0.003075
ni_top,max_delays_ns,0.8889
ni_top,period_ns,0.8889
ni_top,power_mw,431.124
ni_top,setup_slack_ns,0.000113
ni_top,synth_cells,13002
ni_top,timed_endpoints,28114
ni_top,wire_length_um,635365
