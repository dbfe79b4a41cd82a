name,figure,value
ccu,bench_atomics_per_cycle,1
ccu,bench_cycles,1139
ccu,bench_distinct_atomics_per_cycle,0.53
ccu,bench_hit_latency_cycles,7
ccu,bench_hits_per_cycle,2
ccu,bench_peak_end_ns,807.3
ccu,bench_peak_start_ns,603.7
ccu,bench_sram_rate_128x64,1
ccu,bench_sram_rate_256x64,1
ccu,bench_sram_rate_64x256,0.765
ccu,bench_uniform_requests_per_source_cycle,0.621
ccu,cell_area_um2,6894.59
ccu,core_area_um2,49044.8
ccu,die_area_um2,314872
ccu,excepted_endpoints,16984
ccu,exceptions,32
ccu,hold_slack_ns,-0.074734
ccu,max_delays_ns,1
ccu,period_ns,1.01725
ccu,power_mw,540.085
ccu,setup_slack_ns,-4.48396
ccu,synth_cells,29926
ccu,timed_endpoints,61194
ccu,wire_length_um,1.607e+06
ccu_slice,bench_atomics_per_cycle,1
ccu_slice,bench_cycles,1133
ccu_slice,bench_distinct_atomics_per_cycle,0.53
ccu_slice,bench_hit_latency_cycles,7
ccu_slice,bench_hits_per_cycle,2
ccu_slice,bench_peak_end_ns,804.2
ccu_slice,bench_peak_start_ns,600.6
ccu_slice,bench_sram_rate_128x64,1
ccu_slice,bench_sram_rate_256x64,1
ccu_slice,bench_sram_rate_64x256,0.795
ccu_slice,bench_uniform_requests_per_source_cycle,0.621
ccu_slice,cell_area_um2,12361.8
ccu_slice,core_area_um2,39489.6
ccu_slice,die_area_um2,41225.2
ccu_slice,excepted_endpoints,6
ccu_slice,exceptions,7
ccu_slice,hold_slack_ns,-0.011162
ccu_slice,max_delays_ns,1
ccu_slice,period_ns,1.01725
ccu_slice,power_mw,61.4666
ccu_slice,setup_slack_ns,-0.034903
ccu_slice,synth_cells,69693
ccu_slice,timed_endpoints,64012
ccu_slice,wire_length_um,860145
