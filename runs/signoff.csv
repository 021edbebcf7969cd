name,figure,value
acq_core,bench_dropstop_lost_samples,1216
acq_core,bench_fast_set_cycles,998.46
acq_core,bench_holdoff_cycles,29032
acq_core,bench_idle_end_ns,1.43848e+06
acq_core,bench_idle_start_ns,1.3608e+06
acq_core,bench_lane_busy_pct,48.06
acq_core,bench_load_end_ns,1.33387e+06
acq_core,bench_load_start_ns,653388
acq_core,bench_longest_stall_cycles,0
acq_core,bench_lost_samples,0
acq_core,bench_overrun_dropped_blocks,1
acq_core,bench_overrun_lost_samples,1024
acq_core,bench_peak_stall_pct,0
acq_core,bench_rehold_lost_samples,1120
acq_core,bench_set_cycles,1005.83
acq_core,bench_wait_end_ns,2.83695e+06
acq_core,bench_wait_start_ns,2.75927e+06
acq_core,cell_area_um2,685045
acq_core,core_area_um2,2.79497e+06
acq_core,die_area_um2,2.86945e+06
acq_core,excepted_endpoints,388
acq_core,exceptions,11
acq_core,hold_slack_ns,0.099961
acq_core,max_delays_ns,49.71
acq_core,period_ns,9.71
acq_core,power_mw,27.2708
acq_core,setup_slack_ns,1.42895
acq_core,synth_cells,29506
acq_core,timed_endpoints,26389
acq_core,wire_length_um,1.72001e+06
acq_core_deep,bench_drain448_holdoff_cycles,114095
acq_core_deep,bench_fast_set_cycles,998.14
acq_core_deep,bench_holdoff_cycles,29030
acq_core_deep,bench_holdoff_dropped_blocks,2
acq_core_deep,bench_holdoff_loss_headers,32
acq_core_deep,bench_holdoff_lost_samples,2048
acq_core_deep,bench_idle_end_ns,1.44856e+06
acq_core_deep,bench_idle_start_ns,1.37088e+06
acq_core_deep,bench_lane_busy_pct,48.07
acq_core_deep,bench_load_end_ns,1.34371e+06
acq_core_deep,bench_load_start_ns,663228
acq_core_deep,bench_longest_stall_cycles,0
acq_core_deep,bench_lost_samples,0
acq_core_deep,bench_peak_stall_pct,0
acq_core_deep,bench_set_cycles,1005.83
acq_core_deep,bench_wait_end_ns,2.85686e+06
acq_core_deep,bench_wait_start_ns,2.77919e+06
acq_core_deep,cell_area_um2,698600
acq_core_deep,core_area_um2,3.67255e+06
acq_core_deep,die_area_um2,3.75783e+06
acq_core_deep,excepted_endpoints,772
acq_core_deep,exceptions,13
acq_core_deep,hold_slack_ns,0.096808
acq_core_deep,max_delays_ns,49.71
acq_core_deep,multicycles,3
acq_core_deep,period_ns,9.71
acq_core_deep,power_mw,27.1813
acq_core_deep,setup_slack_ns,1.07087
acq_core_deep,synth_cells,30001
acq_core_deep,timed_endpoints,26847
acq_core_deep,wire_length_um,1.91718e+06
acq_core_fast,bench_dropstop_lost_samples,1216
acq_core_fast,bench_fast_set_cycles,998.46
acq_core_fast,bench_holdoff_cycles,29038
acq_core_fast,bench_idle_end_ns,1.15142e+06
acq_core_fast,bench_idle_start_ns,1.08934e+06
acq_core_fast,bench_lane_busy_pct,48.06
acq_core_fast,bench_load_end_ns,1.06699e+06
acq_core_fast,bench_load_start_ns,523188
acq_core_fast,bench_longest_stall_cycles,0
acq_core_fast,bench_lost_samples,0
acq_core_fast,bench_overrun_dropped_blocks,1
acq_core_fast,bench_overrun_lost_samples,1024
acq_core_fast,bench_peak_stall_pct,0
acq_core_fast,bench_rehold_lost_samples,1120
acq_core_fast,bench_set_cycles,1005.83
acq_core_fast,bench_wait_end_ns,2.26931e+06
acq_core_fast,bench_wait_start_ns,2.20723e+06
acq_core_fast,cell_area_um2,690256
acq_core_fast,core_area_um2,2.79628e+06
acq_core_fast,die_area_um2,2.87078e+06
acq_core_fast,excepted_endpoints,772
acq_core_fast,exceptions,13
acq_core_fast,hold_slack_ns,0.104391
acq_core_fast,max_delays_ns,47.76
acq_core_fast,multicycles,3
acq_core_fast,period_ns,7.76
acq_core_fast,power_mw,33.5018
acq_core_fast,setup_slack_ns,0.332949
acq_core_fast,synth_cells,29754
acq_core_fast,timed_endpoints,26415
acq_core_fast,wire_length_um,1.74058e+06
acq_core_metal,bench_dropstop_lost_samples,1216
acq_core_metal,bench_fast_set_cycles,998.46
acq_core_metal,bench_holdoff_cycles,29032
acq_core_metal,bench_idle_end_ns,1.43848e+06
acq_core_metal,bench_idle_start_ns,1.3608e+06
acq_core_metal,bench_lane_busy_pct,48.06
acq_core_metal,bench_load_end_ns,1.33387e+06
acq_core_metal,bench_load_start_ns,653388
acq_core_metal,bench_longest_stall_cycles,0
acq_core_metal,bench_lost_samples,0
acq_core_metal,bench_overrun_dropped_blocks,1
acq_core_metal,bench_overrun_lost_samples,1024
acq_core_metal,bench_peak_stall_pct,0
acq_core_metal,bench_rehold_lost_samples,1120
acq_core_metal,bench_set_cycles,1005.83
acq_core_metal,bench_wait_end_ns,2.83695e+06
acq_core_metal,bench_wait_start_ns,2.75927e+06
acq_core_metal,cell_area_um2,677969
acq_core_metal,core_area_um2,2.79497e+06
acq_core_metal,die_area_um2,2.86945e+06
acq_core_metal,excepted_endpoints,428
acq_core_metal,exceptions,11
acq_core_metal,hold_slack_ns,0.089199
acq_core_metal,max_delays_ns,49.71
acq_core_metal,period_ns,9.71
acq_core_metal,power_mw,26.1786
acq_core_metal,setup_slack_ns,1.45264
acq_core_metal,synth_cells,29506
acq_core_metal,timed_endpoints,26387
acq_core_metal,wire_length_um,1.7473e+06
