name,figure,value
frg_slice,bench_cycles,25243
frg_slice,bench_cycles_per_visibility,4
frg_slice,bench_lanes,2
frg_slice,bench_window_end_ns,16626.5
frg_slice,bench_window_start_ns,6770.5
frg_slice,cell_area_um2,8685.89
frg_slice,core_area_um2,26147.8
frg_slice,die_area_um2,27592.9
frg_slice,excepted_endpoints,9452
frg_slice,exceptions,20
frg_slice,hold_slack_ns,0.004427
frg_slice,lane_cycles_per_visibility,8
frg_slice,logic_power_mw,18.5988
frg_slice,max_delays_ns,11
frg_slice,period_ns,1
frg_slice,power_mw,57.7117
frg_slice,setup_slack_ns,0.070117
frg_slice,synth_cells,43688
frg_slice,timed_endpoints,48590
frg_slice,wire_length_um,341972
frg_slice_clear-workload,bench_cycles,25243
frg_slice_clear-workload,bench_cycles_per_visibility,4
frg_slice_clear-workload,bench_lanes,2
frg_slice_clear-workload,bench_window_end_ns,16626.5
frg_slice_clear-workload,bench_window_start_ns,6770.5
frg_slice_clear-workload,cell_area_um2,8685.89
frg_slice_clear-workload,core_area_um2,26147.8
frg_slice_clear-workload,die_area_um2,27592.9
frg_slice_clear-workload,excepted_endpoints,9456
frg_slice_clear-workload,exceptions,20
frg_slice_clear-workload,hold_slack_ns,0.004427
frg_slice_clear-workload,lane_cycles_per_visibility,8
frg_slice_clear-workload,logic_power_mw,18.6012
frg_slice_clear-workload,max_delays_ns,11
frg_slice_clear-workload,period_ns,1
frg_slice_clear-workload,power_mw,57.7142
frg_slice_clear-workload,setup_slack_ns,0.070117
frg_slice_clear-workload,synth_cells,43686
frg_slice_clear-workload,timed_endpoints,48594
frg_slice_clear-workload,wire_length_um,342178
