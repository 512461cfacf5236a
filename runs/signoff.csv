name,figure,value
cgp_quadrant,bench_bist_cycles,2573
cgp_quadrant,bench_events_per_kcycle,4000
cgp_quadrant,bench_max_latency_cycles,12
cgp_quadrant,bench_random_events_per_kcycle,3340
cgp_quadrant,cell_area_um2,9782.16
cgp_quadrant,core_area_um2,37892.1
cgp_quadrant,die_area_um2,39594.1
cgp_quadrant,excepted_endpoints,48
cgp_quadrant,exceptions,11
cgp_quadrant,hold_slack_ns,0.007338
cgp_quadrant,period_ns,0.8333
cgp_quadrant,power_mw,195.607
cgp_quadrant,setup_slack_ns,0.014877
cgp_quadrant,synth_cells,57362
cgp_quadrant,timed_endpoints,107107
cgp_quadrant,wire_length_um,799955
cgp_top,bench_bist_cycles,2573
cgp_top,bench_events_per_kcycle,4000
cgp_top,bench_max_latency_cycles,12
cgp_top,bench_random_events_per_kcycle,3340
cgp_top,cell_area_um2,8741.86
cgp_top,core_area_um2,192464
cgp_top,die_area_um2,196275
cgp_top,excepted_endpoints,3325
cgp_top,exceptions,21
cgp_top,hold_slack_ns,0.00533
cgp_top,max_delays_ns,9.4999
cgp_top,period_ns,0.8333
cgp_top,power_mw,853.47
cgp_top,setup_slack_ns,0
cgp_top,synth_cells,49415
cgp_top,timed_endpoints,112208
cgp_top,wire_length_um,676894
