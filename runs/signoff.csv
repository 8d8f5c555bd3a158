name,figure,value
frg_slice,bench_cycles,25243
frg_slice,bench_cycles_per_visibility,4
frg_slice,bench_lanes,2
frg_slice,bench_window_end_ns,16626.5
frg_slice,bench_window_start_ns,6770.5
frg_slice,cell_area_um2,8743.23
frg_slice,core_area_um2,26147.8
frg_slice,die_area_um2,27592.9
frg_slice,excepted_endpoints,9468
frg_slice,exceptions,28
frg_slice,hold_slack_ns,0.002866
frg_slice,lane_cycles_per_visibility,8
frg_slice,logic_power_mw,18.7739
frg_slice,max_delays_ns,11
frg_slice,period_ns,1
frg_slice,power_mw,57.8668
frg_slice,setup_slack_ns,0.06961
frg_slice,synth_cells,43783
frg_slice,timed_endpoints,48594
frg_slice,wire_length_um,348769
frg_slice_ram32,bench_cycles,25243
frg_slice_ram32,bench_cycles_per_visibility,4
frg_slice_ram32,bench_lanes,2
frg_slice_ram32,bench_window_end_ns,16626.5
frg_slice_ram32,bench_window_start_ns,6770.5
frg_slice_ram32,cell_area_um2,8789.41
frg_slice_ram32,core_area_um2,26147.8
frg_slice_ram32,die_area_um2,27592.9
frg_slice_ram32,excepted_endpoints,9468
frg_slice_ram32,exceptions,28
frg_slice_ram32,hold_slack_ns,0.003731
frg_slice_ram32,lane_cycles_per_visibility,8
frg_slice_ram32,logic_power_mw,18.7436
frg_slice_ram32,max_delays_ns,11
frg_slice_ram32,period_ns,1
frg_slice_ram32,power_mw,78.9139
frg_slice_ram32,setup_slack_ns,0.044868
frg_slice_ram32,synth_cells,43903
frg_slice_ram32,timed_endpoints,47586
frg_slice_ram32,wire_length_um,357628
