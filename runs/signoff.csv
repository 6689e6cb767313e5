name,figure,value
dhanbad_l1d,bench_hit_throughput_pct,100
dhanbad_l1d,bench_load_latency_max_cycles,4
dhanbad_l1d,cell_area_um2,832413
dhanbad_l1d,core_area_um2,7.49686e+06
dhanbad_l1d,die_area_um2,7.72929e+06
dhanbad_l1d,excepted_endpoints,4158
dhanbad_l1d,exceptions,12
dhanbad_l1d,hold_slack_ns,0.084079
dhanbad_l1d,max_delays_ns,13.333
dhanbad_l1d,period_ns,13.333
dhanbad_l1d,power_mw,157.968
dhanbad_l1d,setup_slack_ns,-0.532658
dhanbad_l1d,synth_cells,50565
dhanbad_l1d,timed_endpoints,59011
dhanbad_l1d,wire_length_um,5.39947e+06
