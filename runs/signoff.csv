name,figure,value
acq_core,bench_fast_set_cycles,998.46
acq_core,bench_holdoff_cycles,29032
acq_core,bench_idle_end_ns,1.43584e+06
acq_core,bench_idle_start_ns,1.35816e+06
acq_core,bench_lane_busy_pct,48.06
acq_core,bench_load_end_ns,1.33123e+06
acq_core,bench_load_start_ns,650748
acq_core,bench_longest_stall_cycles,0
acq_core,bench_lost_samples,0
acq_core,bench_overrun_dropped_blocks,1
acq_core,bench_overrun_lost_samples,1024
acq_core,bench_peak_stall_pct,0
acq_core,bench_set_cycles,1005.83
acq_core,bench_wait_end_ns,2.83431e+06
acq_core,bench_wait_start_ns,2.75663e+06
acq_core,cell_area_um2,664520
acq_core,core_area_um2,2.85509e+06
acq_core,die_area_um2,2.93035e+06
acq_core,excepted_endpoints,424
acq_core,exceptions,11
acq_core,hold_slack_ns,0.047347
acq_core,max_delays_ns,49.71
acq_core,period_ns,9.71
acq_core,power_mw,43.0616
acq_core,setup_slack_ns,1.26551
acq_core,synth_cells,33409
acq_core,timed_endpoints,25807
acq_core,wire_length_um,1.80889e+06
