name,figure,value
hawkweed_ecs,bench_edges_per_channel_cycle,8
hawkweed_ecs,bench_trim_latency_cycles,3
hawkweed_ecs,bench_updates_per_cycle,4
hawkweed_ecs,bench_vec_latency_cycles,2
hawkweed_ecs,cell_area_um2,2.3197e+06
hawkweed_ecs,core_area_um2,5.08716e+06
hawkweed_ecs,die_area_um2,5.1921e+06
hawkweed_ecs,excepted_endpoints,282
hawkweed_ecs,exceptions,11
hawkweed_ecs,hold_slack_ns,0.074867
hawkweed_ecs,max_delays_ns,7.692
hawkweed_ecs,period_ns,7.692
hawkweed_ecs,power_mw,115.488
hawkweed_ecs,setup_slack_ns,0.302216
hawkweed_ecs,synth_cells,96635
hawkweed_ecs,timed_endpoints,100991
hawkweed_ecs,wire_length_um,7.77794e+06
hawkweed_ecs_150,bench_edges_per_channel_cycle,8
hawkweed_ecs_150,bench_trim_latency_cycles,3
hawkweed_ecs_150,bench_updates_per_cycle,4
hawkweed_ecs_150,bench_vec_latency_cycles,2
hawkweed_ecs_150,cell_area_um2,2.34637e+06
hawkweed_ecs_150,core_area_um2,5.08639e+06
hawkweed_ecs_150,die_area_um2,5.19132e+06
hawkweed_ecs_150,excepted_endpoints,356
hawkweed_ecs_150,exceptions,14
hawkweed_ecs_150,hold_slack_ns,0.075312
hawkweed_ecs_150,max_delays_ns,14.359
hawkweed_ecs_150,period_ns,6.667
hawkweed_ecs_150,power_mw,131.626
hawkweed_ecs_150,setup_slack_ns,0.348495
hawkweed_ecs_150,synth_cells,96959
hawkweed_ecs_150,timed_endpoints,100991
hawkweed_ecs_150,wire_length_um,7.86989e+06
hawkweed_ecs_150lp,bench_edges_per_channel_cycle,8
hawkweed_ecs_150lp,bench_trim_latency_cycles,3
hawkweed_ecs_150lp,bench_updates_per_cycle,4
hawkweed_ecs_150lp,bench_vec_latency_cycles,2
hawkweed_ecs_150lp,cell_area_um2,2.30753e+06
hawkweed_ecs_150lp,core_area_um2,5.08639e+06
hawkweed_ecs_150lp,die_area_um2,5.19132e+06
hawkweed_ecs_150lp,excepted_endpoints,356
hawkweed_ecs_150lp,exceptions,14
hawkweed_ecs_150lp,hold_slack_ns,0.071914
hawkweed_ecs_150lp,max_delays_ns,14.359
hawkweed_ecs_150lp,period_ns,6.667
hawkweed_ecs_150lp,power_mw,110.453
hawkweed_ecs_150lp,setup_slack_ns,0.067462
hawkweed_ecs_150lp,synth_cells,90095
hawkweed_ecs_150lp,timed_endpoints,101327
hawkweed_ecs_150lp,wire_length_um,7.5975e+06
hawkweed_ecs_eco,bench_edges_per_channel_cycle,8
hawkweed_ecs_eco,bench_trim_latency_cycles,3
hawkweed_ecs_eco,bench_updates_per_cycle,4
hawkweed_ecs_eco,bench_vec_latency_cycles,2
hawkweed_ecs_eco,cell_area_um2,2.3213e+06
hawkweed_ecs_eco,core_area_um2,5.08716e+06
hawkweed_ecs_eco,die_area_um2,5.1921e+06
hawkweed_ecs_eco,excepted_endpoints,282
hawkweed_ecs_eco,exceptions,11
hawkweed_ecs_eco,hold_slack_ns,0.054839
hawkweed_ecs_eco,max_delays_ns,7.692
hawkweed_ecs_eco,period_ns,7.692
hawkweed_ecs_eco,power_mw,115.473
hawkweed_ecs_eco,setup_slack_ns,0.350714
hawkweed_ecs_eco,synth_cells,96635
hawkweed_ecs_eco,timed_endpoints,100991
hawkweed_ecs_eco,wire_length_um,7.78002e+06
