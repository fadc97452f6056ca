name,figure,value
ric,bench_cycles,99865
ric,bench_latency_cycles,3
ric,bench_samples_per_cycle,1
ric,cell_area_um2,8555.56
ric,core_area_um2,48255.4
ric,die_area_um2,50642.3
ric,excepted_endpoints,348
ric,exceptions,8
ric,hold_slack_ns,0.006651
ric,max_delays_ns,11.0173
ric,period_ns,1.01725
ric,power_mw,118.615
ric,setup_slack_ns,0.003674
ric,synth_cells,54840
ric,timed_endpoints,37050
ric,wire_length_um,535487
ric_eco,bench_cycles,99865
ric_eco,bench_latency_cycles,3
ric_eco,bench_samples_per_cycle,1
ric_eco,cell_area_um2,8555.56
ric_eco,core_area_um2,48255.4
ric_eco,die_area_um2,50642.3
ric_eco,eco_instances,0
ric_eco,excepted_endpoints,348
ric_eco,exceptions,8
ric_eco,hold_slack_ns,0.006651
ric_eco,max_delays_ns,11.0173
ric_eco,period_ns,1.01725
ric_eco,power_mw,118.616
ric_eco,setup_slack_ns,0.003674
ric_eco,synth_cells,54462
ric_eco,timed_endpoints,37050
ric_eco,wire_length_um,535598
