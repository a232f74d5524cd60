name,figure,value
ntt_part,bench_ntt24_cycles,1.11848e+07
ntt_part,bench_window_end_ns,3694
ntt_part,bench_window_start_ns,1502
ntt_part,cell_area_um2,6844.19
ntt_part,core_area_um2,25127.1
ntt_part,die_area_um2,25127.1
ntt_part,excepted_endpoints,0
ntt_part,exceptions,4
ntt_part,hold_slack_ns,0.007266
ntt_part,period_ns,0.714
ntt_part,power_mw,79.5283
ntt_part,setup_slack_ns,0.004538
ntt_part,synth_cells,39887
ntt_part,timed_endpoints,59260
ntt_part,wire_length_um,437989
ntt_top,bench_ntt24_cycles,1.11848e+07
ntt_top,bench_window_end_ns,3694
ntt_top,bench_window_start_ns,1502
ntt_top,cell_area_um2,7034.15
ntt_top,core_area_um2,191641
ntt_top,die_area_um2,191706
ntt_top,excepted_endpoints,4148
ntt_top,exceptions,14
ntt_top,hold_slack_ns,0.012189
ntt_top,max_delays_ns,0.714
ntt_top,period_ns,0.714
ntt_top,power_mw,516.97
ntt_top,setup_slack_ns,0.010379
ntt_top,synth_cells,34941
ntt_top,timed_endpoints,58606
ntt_top,wire_length_um,975274
