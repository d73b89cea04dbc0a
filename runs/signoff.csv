name,figure,value
dcp_slice,bench_contention_cycles,18
dcp_slice,bench_key_to_code_cycles,11
dcp_slice,bench_keys_per_cycle,6.38
dcp_slice,bench_workload_end_ns,9575.4
dcp_slice,bench_workload_start_ns,656.1
dcp_slice,cell_area_um2,4050.11
dcp_slice,core_area_um2,10942
dcp_slice,die_area_um2,11400.4
dcp_slice,excepted_endpoints,0
dcp_slice,exceptions,1
dcp_slice,hold_slack_ns,0.015881
dcp_slice,period_ns,0.937
dcp_slice,power_mw,73.7868
dcp_slice,setup_slack_ns,0.049525
dcp_slice,synth_cells,17807
dcp_slice,timed_endpoints,26463
dcp_slice,wire_length_um,161455
dcp_tile,bench_contention_cycles,18
dcp_tile,bench_key_to_code_cycles,11
dcp_tile,bench_keys_per_cycle,6.38
dcp_tile,bench_workload_end_ns,9575.4
dcp_tile,bench_workload_start_ns,656.1
dcp_tile,cell_area_um2,14478.5
dcp_tile,core_area_um2,26789.2
dcp_tile,die_area_um2,125587
dcp_tile,excepted_endpoints,2220
dcp_tile,exceptions,8
dcp_tile,hold_slack_ns,0.009431
dcp_tile,max_delays_ns,0.937
dcp_tile,period_ns,0.937
dcp_tile,power_mw,629.45
dcp_tile,setup_slack_ns,0.010519
dcp_tile,synth_cells,62498
dcp_tile,timed_endpoints,98192
dcp_tile,wire_length_um,1.38038e+06
