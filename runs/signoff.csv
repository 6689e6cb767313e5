name,figure,value
dhanbad_l1d,bench_hit_throughput_pct,100
dhanbad_l1d,bench_load_latency_max_cycles,4
dhanbad_l1d,cell_area_um2,829245
dhanbad_l1d,core_area_um2,7.48312e+06
dhanbad_l1d,die_area_um2,7.71751e+06
dhanbad_l1d,excepted_endpoints,4152
dhanbad_l1d,exceptions,12
dhanbad_l1d,hold_slack_ns,0.093586
dhanbad_l1d,max_delays_ns,13.333
dhanbad_l1d,period_ns,13.333
dhanbad_l1d,power_mw,156.635
dhanbad_l1d,setup_slack_ns,-0.527809
dhanbad_l1d,synth_cells,49829
dhanbad_l1d,timed_endpoints,58710
dhanbad_l1d,wire_length_um,5.41685e+06
