name,figure,value
kafue_perm,bench_latency_cycles,5
kafue_perm,bench_load_return_cycles,1
kafue_perm,bench_result_bytes_per_cycle,64
kafue_perm,cell_area_um2,3172.93
kafue_perm,core_area_um2,49634.6
kafue_perm,die_area_um2,50283.7
kafue_perm,excepted_endpoints,507
kafue_perm,exceptions,16
kafue_perm,hold_slack_ns,0.010199
kafue_perm,max_delays_ns,1.782
kafue_perm,period_ns,0.833
kafue_perm,power_mw,89.5183
kafue_perm,setup_slack_ns,0.022622
kafue_perm,synth_cells,5750
kafue_perm,timed_endpoints,31646
kafue_perm,wire_length_um,762702
kafue_perm-ring,bench_latency_cycles,5
kafue_perm-ring,bench_load_return_cycles,1
kafue_perm-ring,bench_result_bytes_per_cycle,64
kafue_perm-ring,cell_area_um2,3121.27
kafue_perm-ring,core_area_um2,49634.6
kafue_perm-ring,die_area_um2,50283.7
kafue_perm-ring,excepted_endpoints,507
kafue_perm-ring,exceptions,16
kafue_perm-ring,hold_slack_ns,0.007158
kafue_perm-ring,max_delays_ns,2.2
kafue_perm-ring,period_ns,1
kafue_perm-ring,power_mw,83.8967
kafue_perm-ring,setup_slack_ns,0.030645
kafue_perm-ring,synth_cells,6634
kafue_perm-ring,timed_endpoints,33406
kafue_perm-ring,wire_length_um,804103
perm_slice,bench_latency_cycles,5
perm_slice,bench_load_return_cycles,1
perm_slice,bench_result_bytes_per_cycle,64
perm_slice,cell_area_um2,1866.07
perm_slice,core_area_um2,3033.81
perm_slice,die_area_um2,3153.95
perm_slice,excepted_endpoints,13
perm_slice,exceptions,9
perm_slice,hold_slack_ns,0.007322
perm_slice,max_delays_ns,1.133
perm_slice,period_ns,0.833
perm_slice,power_mw,7.93359
perm_slice,setup_slack_ns,0.028164
perm_slice,synth_cells,7718
perm_slice,timed_endpoints,10092
perm_slice,wire_length_um,100690
perm_slice-ring,bench_latency_cycles,5
perm_slice-ring,bench_load_return_cycles,1
perm_slice-ring,bench_result_bytes_per_cycle,64
perm_slice-ring,cell_area_um2,1868.6
perm_slice-ring,core_area_um2,3033.81
perm_slice-ring,die_area_um2,3153.95
perm_slice-ring,excepted_endpoints,13
perm_slice-ring,exceptions,9
perm_slice-ring,hold_slack_ns,0.007322
perm_slice-ring,max_delays_ns,1.3
perm_slice-ring,period_ns,1
perm_slice-ring,power_mw,7.41398
perm_slice-ring,setup_slack_ns,0.051071
perm_slice-ring,synth_cells,7718
perm_slice-ring,timed_endpoints,10092
perm_slice-ring,wire_length_um,99866.7
