name,figure,value
talc_fcap,bench_hit_latency_cycles,20
talc_fcap,bench_mpps,530.2
talc_fcap,cell_area_um2,23825.6
talc_fcap,core_area_um2,81499.7
talc_fcap,die_area_um2,82987.6
talc_fcap,excepted_endpoints,186
talc_fcap,exceptions,14
talc_fcap,hold_slack_ns,0.001617
talc_fcap,max_delays_ns,10.943
talc_fcap,period_ns,0.943
talc_fcap,power_mw,77.2364
talc_fcap,setup_slack_ns,0.028031
talc_fcap,synth_cells,119085
talc_fcap,timed_endpoints,251442
talc_fcap,wire_length_um,1.69146e+06
