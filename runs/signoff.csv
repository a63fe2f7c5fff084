name,figure,value
shingle_pg,bench_hit_latency_cycles,16
shingle_pg,bench_hit_pixels_per_cycle,3
shingle_pg,cell_area_um2,1.38359e+06
shingle_pg,core_area_um2,2.99719e+06
shingle_pg,die_area_um2,3.03019e+06
shingle_pg,excepted_endpoints,5156
shingle_pg,exceptions,20
shingle_pg,hold_slack_ns,0.067649
shingle_pg,max_delays_ns,6.3
shingle_pg,period_ns,6.313
shingle_pg,power_mw,148.228
shingle_pg,setup_slack_ns,0.060659
shingle_pg,synth_cells,72826
shingle_pg,timed_endpoints,40008
shingle_pg,wire_length_um,4.63427e+06
