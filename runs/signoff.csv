name,figure,value
hog,bench_frame_cycles,3.70079e+06
hog,bench_idle_cycles,24153
hog,bench_window_cycles,443
hog,cell_area_um2,701826
hog,core_area_um2,3.22262e+06
hog,die_area_um2,3.30099e+06
hog,excepted_endpoints,1102
hog,exceptions,30
hog,hold_slack_ns,0.071988
hog,max_delays_ns,26
hog,period_ns,8.333
hog,power_mw,26.0689
hog,setup_slack_ns,0.466452
hog,synth_cells,32252
hog,timed_endpoints,34806
hog,wire_length_um,3.1287e+06
