name,figure,value
ldpc_core,bench_adversarial_first_iteration_cycles,3210
ldpc_core,bench_adversarial_first_iteration_cycles_port,3210
ldpc_core,bench_adversarial_iteration_cycles,3236
ldpc_core,bench_adversarial_iteration_cycles_port,3245.4
ldpc_core,bench_entries_33_iteration_cycles_port,1636.8
ldpc_core,bench_entries_33_stalls,54
ldpc_core,bench_entries_63_iteration_cycles_port,3061.6
ldpc_core,bench_entries_63_stalls,38
ldpc_core,bench_frames_in_window,8
ldpc_core,bench_iteration_cycles,3074
ldpc_core,bench_lanes,16
ldpc_core,bench_load_cycles_estimate,862
ldpc_core,bench_peak_core_idle_pct,1.9
ldpc_core,bench_peak_frames_ended,12
ldpc_core,bench_peak_from_ns,40255.2
ldpc_core,bench_peak_to_ns,1.09698e+06
ldpc_core,bench_throughput_mbps,116
ldpc_core,bench_unload_port_cycles,595.2
ldpc_core,cell_area_um2,693538
ldpc_core,core_area_um2,3.28682e+06
ldpc_core,die_area_um2,3.36544e+06
ldpc_core,excepted_endpoints,0
ldpc_core,exceptions,4
ldpc_core,hold_slack_ns,0.126802
ldpc_core,period_ns,10
ldpc_core,power_mw,55.3256
ldpc_core,setup_slack_ns,0.74455
ldpc_core,synth_cells,28312
ldpc_core,timed_endpoints,49579
ldpc_core,wire_length_um,2.39668e+06
ldpc_core_eco,bench_adversarial_first_iteration_cycles,3210
ldpc_core_eco,bench_adversarial_first_iteration_cycles_port,3210
ldpc_core_eco,bench_adversarial_iteration_cycles,3236
ldpc_core_eco,bench_adversarial_iteration_cycles_port,3245.4
ldpc_core_eco,bench_frames_in_window,8
ldpc_core_eco,bench_iteration_cycles,3074
ldpc_core_eco,bench_lanes,16
ldpc_core_eco,bench_load_cycles_estimate,862
ldpc_core_eco,bench_peak_core_idle_pct,1.9
ldpc_core_eco,bench_peak_frames_ended,12
ldpc_core_eco,bench_peak_from_ns,40255.2
ldpc_core_eco,bench_peak_to_ns,1.09698e+06
ldpc_core_eco,bench_throughput_mbps,116
ldpc_core_eco,bench_unload_port_cycles,595.2
ldpc_core_eco,cell_area_um2,691666
ldpc_core_eco,core_area_um2,3.28682e+06
ldpc_core_eco,die_area_um2,3.36544e+06
ldpc_core_eco,excepted_endpoints,0
ldpc_core_eco,exceptions,4
ldpc_core_eco,hold_slack_ns,0.100963
ldpc_core_eco,period_ns,10
ldpc_core_eco,power_mw,54.9582
ldpc_core_eco,setup_slack_ns,0.442991
ldpc_core_eco,synth_cells,28748
ldpc_core_eco,timed_endpoints,49227
ldpc_core_eco,wire_length_um,2.22233e+06
seashore_ldpc,bench_adversarial_first_iteration_cycles,3210
seashore_ldpc,bench_adversarial_first_iteration_cycles_port,3210
seashore_ldpc,bench_adversarial_iteration_cycles,3236
seashore_ldpc,bench_adversarial_iteration_cycles_port,3245.4
seashore_ldpc,bench_entries_33_iteration_cycles_port,1636.8
seashore_ldpc,bench_entries_33_stalls,54
seashore_ldpc,bench_entries_63_iteration_cycles_port,3061.6
seashore_ldpc,bench_entries_63_stalls,38
seashore_ldpc,bench_frames_in_window,8
seashore_ldpc,bench_iteration_cycles,3074
seashore_ldpc,bench_lanes,16
seashore_ldpc,bench_load_cycles_estimate,862
seashore_ldpc,bench_peak_core_idle_pct,1.9
seashore_ldpc,bench_peak_frames_ended,12
seashore_ldpc,bench_peak_from_ns,40255.2
seashore_ldpc,bench_peak_to_ns,1.09698e+06
seashore_ldpc,bench_throughput_mbps,116
seashore_ldpc,bench_unload_port_cycles,595.2
seashore_ldpc,cell_area_um2,445840
seashore_ldpc,core_area_um2,1.16624e+07
seashore_ldpc,die_area_um2,1.94508e+07
seashore_ldpc,excepted_endpoints,1068
seashore_ldpc,exceptions,30
seashore_ldpc,hold_slack_ns,0.112211
seashore_ldpc,iteration_cycles_16_lanes,3074
seashore_ldpc,max_delays_ns,26
seashore_ldpc,period_ns,10
seashore_ldpc,power_mw,235.445
seashore_ldpc,setup_slack_ns,2.49121
seashore_ldpc,synth_cells,14038
seashore_ldpc,throughput_100mhz_16_lanes_mbps,116
seashore_ldpc,throughput_16_lanes_mbps,116
seashore_ldpc,timed_endpoints,36023
seashore_ldpc,wire_length_um,2.6061e+06
seashore_ldpc_eco,bench_adversarial_first_iteration_cycles,3210
seashore_ldpc_eco,bench_adversarial_first_iteration_cycles_port,3210
seashore_ldpc_eco,bench_adversarial_iteration_cycles,3236
seashore_ldpc_eco,bench_adversarial_iteration_cycles_port,3245.4
seashore_ldpc_eco,bench_frames_in_window,8
seashore_ldpc_eco,bench_iteration_cycles,3074
seashore_ldpc_eco,bench_lanes,16
seashore_ldpc_eco,bench_load_cycles_estimate,862
seashore_ldpc_eco,bench_peak_core_idle_pct,1.9
seashore_ldpc_eco,bench_peak_frames_ended,12
seashore_ldpc_eco,bench_peak_from_ns,40255.2
seashore_ldpc_eco,bench_peak_to_ns,1.09698e+06
seashore_ldpc_eco,bench_throughput_mbps,116
seashore_ldpc_eco,bench_unload_port_cycles,595.2
seashore_ldpc_eco,cell_area_um2,443652
seashore_ldpc_eco,core_area_um2,1.16624e+07
seashore_ldpc_eco,die_area_um2,1.94508e+07
seashore_ldpc_eco,excepted_endpoints,764
seashore_ldpc_eco,exceptions,30
seashore_ldpc_eco,hold_slack_ns,0.105002
seashore_ldpc_eco,iteration_cycles_16_lanes,3074
seashore_ldpc_eco,max_delays_ns,26
seashore_ldpc_eco,period_ns,10
seashore_ldpc_eco,power_mw,232.58
seashore_ldpc_eco,setup_slack_ns,0.556387
seashore_ldpc_eco,synth_cells,14037
seashore_ldpc_eco,throughput_100mhz_16_lanes_mbps,116
seashore_ldpc_eco,throughput_16_lanes_mbps,116
seashore_ldpc_eco,timed_endpoints,35531
seashore_ldpc_eco,wire_length_um,2.54162e+06
