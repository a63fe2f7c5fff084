name,figure,value
shingle_pg,bench_hit_latency_cycles,16
shingle_pg,bench_hit_pixels_per_cycle,3
shingle_pg,cell_area_um2,1.38836e+06
shingle_pg,core_area_um2,2.99719e+06
shingle_pg,die_area_um2,3.03019e+06
shingle_pg,excepted_endpoints,5156
shingle_pg,exceptions,20
shingle_pg,hold_slack_ns,0.070221
shingle_pg,max_delays_ns,6.3
shingle_pg,period_ns,6.313
shingle_pg,power_mw,149.203
shingle_pg,setup_slack_ns,0.354852
shingle_pg,synth_cells,72826
shingle_pg,timed_endpoints,40008
shingle_pg,wire_length_um,4.67052e+06
shingle_pg_fast,bench_hit_latency_cycles,17
shingle_pg_fast,bench_hit_pixels_per_cycle,3
shingle_pg_fast,cell_area_um2,1.50144e+06
shingle_pg_fast,core_area_um2,2.99719e+06
shingle_pg_fast,die_area_um2,3.03019e+06
shingle_pg_fast,excepted_endpoints,5646
shingle_pg_fast,exceptions,22
shingle_pg_fast,hold_slack_ns,0.086878
shingle_pg_fast,max_delays_ns,5.7
shingle_pg_fast,multicycles,3
shingle_pg_fast,period_ns,5.739
shingle_pg_fast,power_mw,157.791
shingle_pg_fast,setup_slack_ns,0.230776
shingle_pg_fast,synth_cells,79889
shingle_pg_fast,timed_endpoints,46180
shingle_pg_fast,wire_length_um,4.85393e+06
shingle_pg_idle,bench_hit_latency_cycles,16
shingle_pg_idle,bench_hit_pixels_per_cycle,3
shingle_pg_idle,cell_area_um2,1.38853e+06
shingle_pg_idle,core_area_um2,2.99719e+06
shingle_pg_idle,die_area_um2,3.03019e+06
shingle_pg_idle,excepted_endpoints,5160
shingle_pg_idle,exceptions,20
shingle_pg_idle,hold_slack_ns,0.07022
shingle_pg_idle,max_delays_ns,6.3
shingle_pg_idle,period_ns,6.313
shingle_pg_idle,power_mw,149.222
shingle_pg_idle,setup_slack_ns,0.354853
shingle_pg_idle,synth_cells,72643
shingle_pg_idle,timed_endpoints,40018
shingle_pg_idle,wire_length_um,4.67562e+06
shingle_pg_modulate,bench_hit_latency_cycles,17
shingle_pg_modulate,bench_hit_pixels_per_cycle,3
shingle_pg_modulate,cell_area_um2,1.41188e+06
shingle_pg_modulate,core_area_um2,2.99719e+06
shingle_pg_modulate,die_area_um2,3.03019e+06
shingle_pg_modulate,excepted_endpoints,5404
shingle_pg_modulate,exceptions,20
shingle_pg_modulate,hold_slack_ns,0.088253
shingle_pg_modulate,max_delays_ns,6.3
shingle_pg_modulate,period_ns,6.313
shingle_pg_modulate,power_mw,135.303
shingle_pg_modulate,setup_slack_ns,0.3441
shingle_pg_modulate,synth_cells,74907
shingle_pg_modulate,timed_endpoints,41992
shingle_pg_modulate,wire_length_um,4.7996e+06
shingle_pg_modulate_metal,bench_hit_latency_cycles,17
shingle_pg_modulate_metal,bench_hit_pixels_per_cycle,3
shingle_pg_modulate_metal,cell_area_um2,1.41188e+06
shingle_pg_modulate_metal,core_area_um2,2.99719e+06
shingle_pg_modulate_metal,die_area_um2,3.03019e+06
shingle_pg_modulate_metal,excepted_endpoints,5406
shingle_pg_modulate_metal,exceptions,22
shingle_pg_modulate_metal,hold_slack_ns,0.090209
shingle_pg_modulate_metal,max_delays_ns,6.3
shingle_pg_modulate_metal,multicycles,3
shingle_pg_modulate_metal,period_ns,6.313
shingle_pg_modulate_metal,power_mw,135.344
shingle_pg_modulate_metal,setup_slack_ns,0.347132
shingle_pg_modulate_metal,synth_cells,75079
shingle_pg_modulate_metal,timed_endpoints,41992
shingle_pg_modulate_metal,wire_length_um,4.82243e+06
shingle_pg_modulate_status,bench_hit_latency_cycles,17
shingle_pg_modulate_status,bench_hit_pixels_per_cycle,3
shingle_pg_modulate_status,cell_area_um2,1.41188e+06
shingle_pg_modulate_status,core_area_um2,2.99719e+06
shingle_pg_modulate_status,die_area_um2,3.03019e+06
shingle_pg_modulate_status,excepted_endpoints,5418
shingle_pg_modulate_status,exceptions,24
shingle_pg_modulate_status,hold_slack_ns,0.090228
shingle_pg_modulate_status,max_delays_ns,6.3
shingle_pg_modulate_status,multicycles,3
shingle_pg_modulate_status,period_ns,6.313
shingle_pg_modulate_status,power_mw,135.383
shingle_pg_modulate_status,setup_slack_ns,0.285212
shingle_pg_modulate_status,synth_cells,75097
shingle_pg_modulate_status,timed_endpoints,41998
shingle_pg_modulate_status,wire_length_um,4.83694e+06
shingle_pg_single,bench_hit_latency_cycles,17
shingle_pg_single,bench_hit_pixels_per_cycle,1
shingle_pg_single,cell_area_um2,754908
shingle_pg_single,core_area_um2,1.46517e+06
shingle_pg_single,die_area_um2,1.48441e+06
shingle_pg_single,excepted_endpoints,4934
shingle_pg_single,exceptions,22
shingle_pg_single,hold_slack_ns,0.062887
shingle_pg_single,max_delays_ns,6.3
shingle_pg_single,multicycles,3
shingle_pg_single,period_ns,6.313
shingle_pg_single,power_mw,54.1217
shingle_pg_single,setup_slack_ns,0.451116
shingle_pg_single,synth_cells,41419
shingle_pg_single,timed_endpoints,22676
shingle_pg_single,wire_length_um,2.19455e+06
