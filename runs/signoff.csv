name,figure,value
frg_slice,bench_cycles,39303
frg_slice,bench_cycles_per_visibility,8
frg_slice,bench_lanes,1
frg_slice,bench_window_end_ns,26726.5
frg_slice,bench_window_start_ns,7014.5
frg_slice,cell_area_um2,9016.61
frg_slice,core_area_um2,26147.8
frg_slice,die_area_um2,27592.9
frg_slice,excepted_endpoints,9416
frg_slice,exceptions,20
frg_slice,hold_slack_ns,0.008119
frg_slice,lane_cycles_per_visibility,8
frg_slice,max_delays_ns,11
frg_slice,period_ns,1
frg_slice,power_mw,43.7979
frg_slice,setup_slack_ns,0.047546
frg_slice,synth_cells,48955
frg_slice,timed_endpoints,48050
frg_slice,wire_length_um,339329
