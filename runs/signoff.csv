name,figure,value
dcp_slice,bench_contention_cycles,18
dcp_slice,bench_key_to_code_cycles,11
dcp_slice,bench_keys_per_cycle,6.38
dcp_slice,bench_workload_end_ns,9575.4
dcp_slice,bench_workload_start_ns,656.1
dcp_slice,cell_area_um2,3994.77
dcp_slice,core_area_um2,10942
dcp_slice,die_area_um2,11400.4
dcp_slice,excepted_endpoints,0
dcp_slice,exceptions,1
dcp_slice,hold_slack_ns,0.016016
dcp_slice,period_ns,0.937
dcp_slice,power_mw,54.3433
dcp_slice,setup_slack_ns,0.049326
dcp_slice,synth_cells,17827
dcp_slice,timed_endpoints,26505
dcp_slice,wire_length_um,167681
dcp_tile,bench_contention_cycles,18
dcp_tile,bench_key_to_code_cycles,11
dcp_tile,bench_keys_per_cycle,6.38
dcp_tile,bench_workload_end_ns,9575.4
dcp_tile,bench_workload_start_ns,656.1
dcp_tile,cell_area_um2,14430.2
dcp_tile,core_area_um2,26789.2
dcp_tile,die_area_um2,125587
dcp_tile,excepted_endpoints,2476
dcp_tile,exceptions,8
dcp_tile,hold_slack_ns,0.009016
dcp_tile,max_delays_ns,0.937
dcp_tile,period_ns,0.937
dcp_tile,power_mw,474.431
dcp_tile,setup_slack_ns,0.009781
dcp_tile,synth_cells,61609
dcp_tile,timed_endpoints,99162
dcp_tile,wire_length_um,1.38353e+06
