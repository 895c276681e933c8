name,figure,value
cocoon-main,bench_bist_end_ns,417042
cocoon-main,bench_bist_start_ns,51742
cocoon-main,bench_burst_end_ns,1.0994e+07
cocoon-main,bench_burst_start_ns,8.59414e+06
cocoon-main,bench_dropped_samples,0
cocoon-main,bench_shift_end_ns,41236
cocoon-main,bench_shift_start_ns,1229
cocoon-main,bench_trigger_latency_cycles,24
cocoon-main,cell_area_um2,1.37742e+06
cocoon-main,core_area_um2,5.4523e+06
cocoon-main,die_area_um2,9.50208e+06
cocoon-main,excepted_endpoints,1952
cocoon-main,exceptions,17
cocoon-main,hold_slack_ns,0.107845
cocoon-main,max_delays_ns,8.51
cocoon-main,period_ns,8.51
cocoon-main,power_mw,87.5975
cocoon-main,setup_slack_ns,0.113632
cocoon-main,synth_cells,68135
cocoon-main,timed_endpoints,58364
cocoon-main,wire_length_um,7.35521e+06
