name,figure,value
ric,bench_cycles,99865
ric,bench_latency_cycles,3
ric,bench_samples_per_cycle,1
ric,cell_area_um2,8473.47
ric,core_area_um2,48255.4
ric,die_area_um2,50642.3
ric,excepted_endpoints,348
ric,exceptions,8
ric,hold_slack_ns,-0.015678
ric,max_delays_ns,11.0173
ric,period_ns,1.01725
ric,power_mw,120.07
ric,setup_slack_ns,-0.006746
ric,synth_cells,54028
ric,timed_endpoints,35944
ric,wire_length_um,541344
