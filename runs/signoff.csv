name,figure,value
frg_slice,bench_cycles,25243
frg_slice,bench_cycles_per_visibility,4
frg_slice,bench_lanes,2
frg_slice,bench_window_end_ns,16626.5
frg_slice,bench_window_start_ns,6770.5
frg_slice,cell_area_um2,8875.21
frg_slice,core_area_um2,26147.8
frg_slice,die_area_um2,27592.9
frg_slice,excepted_endpoints,9416
frg_slice,exceptions,20
frg_slice,hold_slack_ns,0.008791
frg_slice,lane_cycles_per_visibility,8
frg_slice,max_delays_ns,11
frg_slice,period_ns,1
frg_slice,power_mw,59.8568
frg_slice,setup_slack_ns,0.05748
frg_slice,synth_cells,45573
frg_slice,timed_endpoints,48476
frg_slice,wire_length_um,350354
frg_slice_eco-workload,bench_cycles,25243
frg_slice_eco-workload,bench_cycles_per_visibility,4
frg_slice_eco-workload,bench_lanes,2
frg_slice_eco-workload,bench_window_end_ns,16626.5
frg_slice_eco-workload,bench_window_start_ns,6770.5
frg_slice_eco-workload,cell_area_um2,8882.81
frg_slice_eco-workload,core_area_um2,26147.8
frg_slice_eco-workload,die_area_um2,27592.9
frg_slice_eco-workload,excepted_endpoints,9452
frg_slice_eco-workload,exceptions,20
frg_slice_eco-workload,hold_slack_ns,0.008789
frg_slice_eco-workload,lane_cycles_per_visibility,8
frg_slice_eco-workload,max_delays_ns,11
frg_slice_eco-workload,period_ns,1
frg_slice_eco-workload,power_mw,59.8682
frg_slice_eco-workload,setup_slack_ns,0.057442
frg_slice_eco-workload,synth_cells,45773
frg_slice_eco-workload,timed_endpoints,48510
frg_slice_eco-workload,wire_length_um,352297
