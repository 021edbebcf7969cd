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
acq_core,bench_set_cycles,1005.83
acq_core,bench_wait_end_ns,2.83695e+06
acq_core,bench_wait_start_ns,2.75927e+06
acq_core,cell_area_um2,648430
acq_core,core_area_um2,2.79497e+06
acq_core,die_area_um2,2.86945e+06
acq_core,excepted_endpoints,428
acq_core,exceptions,11
acq_core,hold_slack_ns,0.073389
acq_core,max_delays_ns,49.71
acq_core,period_ns,9.71
acq_core,power_mw,24.6703
acq_core,setup_slack_ns,1.40079
acq_core,synth_cells,29575
acq_core,timed_endpoints,26017
acq_core,wire_length_um,1.68229e+06
