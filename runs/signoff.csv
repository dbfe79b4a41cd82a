name,figure,value
ccu_slice,bench_atomics_per_cycle,1
ccu_slice,bench_cycles,1118
ccu_slice,bench_distinct_atomics_per_cycle,0.53
ccu_slice,bench_hit_latency_cycles,7
ccu_slice,bench_hits_per_cycle,2
ccu_slice,bench_peak_end_ns,805.2
ccu_slice,bench_peak_start_ns,601.6
ccu_slice,bench_sram_rate_128x64,1
ccu_slice,bench_sram_rate_256x64,1
ccu_slice,bench_sram_rate_64x256,0.795
ccu_slice,bench_uniform_requests_per_source_cycle,0.65
ccu_slice,cell_area_um2,12230.1
ccu_slice,core_area_um2,39489.6
ccu_slice,die_area_um2,41225.2
ccu_slice,excepted_endpoints,6
ccu_slice,exceptions,7
ccu_slice,hold_slack_ns,-0.024528
ccu_slice,max_delays_ns,1
ccu_slice,period_ns,1.01725
ccu_slice,power_mw,86.6777
ccu_slice,setup_slack_ns,-0.078737
ccu_slice,synth_cells,65111
ccu_slice,timed_endpoints,61432
ccu_slice,wire_length_um,831314
