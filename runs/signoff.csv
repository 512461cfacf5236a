name,figure,value
cgp_quadrant,bench_bist_cycles,2573
cgp_quadrant,bench_events_per_kcycle,4000
cgp_quadrant,bench_max_latency_cycles,12
cgp_quadrant,bench_random_events_per_kcycle,3340
cgp_quadrant,cell_area_um2,9636.05
cgp_quadrant,core_area_um2,37892.1
cgp_quadrant,die_area_um2,39594.1
cgp_quadrant,excepted_endpoints,48
cgp_quadrant,exceptions,11
cgp_quadrant,hold_slack_ns,0.009607
cgp_quadrant,period_ns,0.8333
cgp_quadrant,power_mw,195.981
cgp_quadrant,setup_slack_ns,0.01195
cgp_quadrant,synth_cells,52879
cgp_quadrant,timed_endpoints,107107
cgp_quadrant,wire_length_um,782123
cgp_top,bench_bist_cycles,2573
cgp_top,bench_events_per_kcycle,4000
cgp_top,bench_max_latency_cycles,12
cgp_top,bench_random_events_per_kcycle,3340
cgp_top,cell_area_um2,7923.3
cgp_top,core_area_um2,192464
cgp_top,die_area_um2,196275
cgp_top,excepted_endpoints,3189
cgp_top,exceptions,21
cgp_top,hold_slack_ns,0.008355
cgp_top,max_delays_ns,9.4999
cgp_top,period_ns,0.8333
cgp_top,power_mw,837.115
cgp_top,setup_slack_ns,0
cgp_top,synth_cells,38367
cgp_top,timed_endpoints,106296
cgp_top,wire_length_um,662502
