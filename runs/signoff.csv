name,figure,value
hog,bench_frame_cycles,3.70079e+06
hog,bench_idle_cycles,24153
hog,bench_window_cycles,443
hog,cell_area_um2,710559
hog,core_area_um2,3.22262e+06
hog,die_area_um2,3.30099e+06
hog,excepted_endpoints,1110
hog,exceptions,30
hog,hold_slack_ns,0.063911
hog,max_delays_ns,26
hog,period_ns,8.333
hog,power_mw,30.3624
hog,setup_slack_ns,1.12324
hog,synth_cells,32352
hog,timed_endpoints,35234
hog,wire_length_um,3.36015e+06
hog_135,bench_frame_cycles,3.7008e+06
hog_135,bench_idle_cycles,24155
hog_135,bench_window_cycles,443
hog_135,cell_area_um2,710559
hog_135,core_area_um2,3.22262e+06
hog_135,die_area_um2,3.30099e+06
hog_135,excepted_endpoints,1110
hog_135,exceptions,30
hog_135,hold_slack_ns,0.063911
hog_135,max_delays_ns,26
hog_135,period_ns,7.407
hog_135,power_mw,34.049
hog_135,setup_slack_ns,0.279524
hog_135,synth_cells,32352
hog_135,timed_endpoints,35234
hog_135,wire_length_um,3.36015e+06
hog_compact,bench_frame_cycles,3.70079e+06
hog_compact,bench_idle_cycles,24153
hog_compact,bench_window_cycles,443
hog_compact,cell_area_um2,730632
hog_compact,core_area_um2,2.79508e+06
hog_compact,die_area_um2,2.8681e+06
hog_compact,excepted_endpoints,1110
hog_compact,exceptions,30
hog_compact,hold_slack_ns,0.037622
hog_compact,max_delays_ns,26
hog_compact,period_ns,8.333
hog_compact,power_mw,30.619
hog_compact,setup_slack_ns,0.957741
hog_compact,synth_cells,32352
hog_compact,timed_endpoints,35234
hog_compact,wire_length_um,3.34566e+06
