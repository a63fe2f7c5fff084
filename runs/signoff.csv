name,figure,value
shingle_pg,bench_hit_latency_cycles,16
shingle_pg,bench_hit_pixels_per_cycle,3
shingle_pg,cell_area_um2,1.39148e+06
shingle_pg,core_area_um2,2.99719e+06
shingle_pg,die_area_um2,3.03019e+06
shingle_pg,excepted_endpoints,5140
shingle_pg,exceptions,20
shingle_pg,hold_slack_ns,0.098509
shingle_pg,max_delays_ns,6.3
shingle_pg,period_ns,6.313
shingle_pg,power_mw,151.702
shingle_pg,setup_slack_ns,0.139412
shingle_pg,synth_cells,72924
shingle_pg,timed_endpoints,40164
shingle_pg,wire_length_um,4.79207e+06
shingle_pg_fast,bench_hit_latency_cycles,17
shingle_pg_fast,bench_hit_pixels_per_cycle,3
shingle_pg_fast,cell_area_um2,1.52146e+06
shingle_pg_fast,core_area_um2,2.99719e+06
shingle_pg_fast,die_area_um2,3.03019e+06
shingle_pg_fast,excepted_endpoints,5630
shingle_pg_fast,exceptions,22
shingle_pg_fast,hold_slack_ns,0.085978
shingle_pg_fast,max_delays_ns,5.7
shingle_pg_fast,multicycles,3
shingle_pg_fast,period_ns,5.739
shingle_pg_fast,power_mw,158.2
shingle_pg_fast,setup_slack_ns,0.135044
shingle_pg_fast,synth_cells,81066
shingle_pg_fast,timed_endpoints,46320
shingle_pg_fast,wire_length_um,5.14096e+06
shingle_pg_idle,bench_hit_latency_cycles,16
shingle_pg_idle,bench_hit_pixels_per_cycle,3
shingle_pg_idle,cell_area_um2,1.39166e+06
shingle_pg_idle,core_area_um2,2.99719e+06
shingle_pg_idle,die_area_um2,3.03019e+06
shingle_pg_idle,excepted_endpoints,5146
shingle_pg_idle,exceptions,20
shingle_pg_idle,hold_slack_ns,0.098501
shingle_pg_idle,max_delays_ns,6.3
shingle_pg_idle,period_ns,6.313
shingle_pg_idle,power_mw,151.719
shingle_pg_idle,setup_slack_ns,0.13941
shingle_pg_idle,synth_cells,72892
shingle_pg_idle,timed_endpoints,40175
shingle_pg_idle,wire_length_um,4.79648e+06
shingle_pg_modulate,bench_hit_latency_cycles,17
shingle_pg_modulate,bench_hit_pixels_per_cycle,3
shingle_pg_modulate,cell_area_um2,1.42194e+06
shingle_pg_modulate,core_area_um2,2.99719e+06
shingle_pg_modulate,die_area_um2,3.03019e+06
shingle_pg_modulate,excepted_endpoints,5388
shingle_pg_modulate,exceptions,20
shingle_pg_modulate,hold_slack_ns,0.084369
shingle_pg_modulate,max_delays_ns,6.3
shingle_pg_modulate,period_ns,6.313
shingle_pg_modulate,power_mw,134.815
shingle_pg_modulate,setup_slack_ns,0.336589
shingle_pg_modulate,synth_cells,75213
shingle_pg_modulate,timed_endpoints,42144
shingle_pg_modulate,wire_length_um,4.66496e+06
shingle_pg_modulate_metal,bench_hit_latency_cycles,17
shingle_pg_modulate_metal,bench_hit_pixels_per_cycle,3
shingle_pg_modulate_metal,cell_area_um2,1.42194e+06
shingle_pg_modulate_metal,core_area_um2,2.99719e+06
shingle_pg_modulate_metal,die_area_um2,3.03019e+06
shingle_pg_modulate_metal,excepted_endpoints,5390
shingle_pg_modulate_metal,exceptions,22
shingle_pg_modulate_metal,hold_slack_ns,0.085707
shingle_pg_modulate_metal,max_delays_ns,6.3
shingle_pg_modulate_metal,multicycles,3
shingle_pg_modulate_metal,period_ns,6.313
shingle_pg_modulate_metal,power_mw,134.842
shingle_pg_modulate_metal,setup_slack_ns,0.336439
shingle_pg_modulate_metal,synth_cells,75226
shingle_pg_modulate_metal,timed_endpoints,42144
shingle_pg_modulate_metal,wire_length_um,4.68785e+06
shingle_pg_modulate_status,bench_hit_latency_cycles,17
shingle_pg_modulate_status,bench_hit_pixels_per_cycle,3
shingle_pg_modulate_status,cell_area_um2,1.42194e+06
shingle_pg_modulate_status,core_area_um2,2.99719e+06
shingle_pg_modulate_status,die_area_um2,3.03019e+06
shingle_pg_modulate_status,excepted_endpoints,5402
shingle_pg_modulate_status,exceptions,24
shingle_pg_modulate_status,hold_slack_ns,0.086735
shingle_pg_modulate_status,max_delays_ns,6.3
shingle_pg_modulate_status,multicycles,3
shingle_pg_modulate_status,period_ns,6.313
shingle_pg_modulate_status,power_mw,134.855
shingle_pg_modulate_status,setup_slack_ns,0.336232
shingle_pg_modulate_status,synth_cells,75125
shingle_pg_modulate_status,timed_endpoints,42150
shingle_pg_modulate_status,wire_length_um,4.6953e+06
shingle_pg_single,bench_hit_latency_cycles,17
shingle_pg_single,bench_hit_pixels_per_cycle,1
shingle_pg_single,cell_area_um2,760210
shingle_pg_single,core_area_um2,1.46517e+06
shingle_pg_single,die_area_um2,1.48441e+06
shingle_pg_single,excepted_endpoints,4938
shingle_pg_single,exceptions,22
shingle_pg_single,hold_slack_ns,0.070763
shingle_pg_single,max_delays_ns,6.3
shingle_pg_single,multicycles,3
shingle_pg_single,period_ns,6.313
shingle_pg_single,power_mw,54.2204
shingle_pg_single,setup_slack_ns,0.3536
shingle_pg_single,synth_cells,41510
shingle_pg_single,timed_endpoints,22804
shingle_pg_single,wire_length_um,2.21648e+06
