name,figure,value
talc_fcap,bench_hit_latency_cycles,20
talc_fcap,bench_mpps,530.2
talc_fcap,cell_area_um2,23485.9
talc_fcap,core_area_um2,81499.7
talc_fcap,die_area_um2,82987.6
talc_fcap,excepted_endpoints,198
talc_fcap,exceptions,14
talc_fcap,hold_slack_ns,0.00615
talc_fcap,max_delays_ns,10.943
talc_fcap,period_ns,0.943
talc_fcap,power_mw,79.0769
talc_fcap,setup_slack_ns,0.026286
talc_fcap,synth_cells,117419
talc_fcap,timed_endpoints,245058
talc_fcap,wire_length_um,1.70268e+06
