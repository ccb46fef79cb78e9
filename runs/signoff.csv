name,figure,value
hilo_slice,bench_first_inv_cycles,12
hilo_slice,bench_slice_fills_per_1000_cycles,500
hilo_slice,bench_slice_pairs_per_1000_cycles,170.7
hilo_slice,bench_walk_nodes_per_100_cycles,98.6
hilo_slice,bench_workload_from_ns,5084.6
hilo_slice,bench_workload_to_ns,8619.7
hilo_slice,cell_area_um2,3149.24
hilo_slice,core_area_um2,12128.2
hilo_slice,die_area_um2,13200
hilo_slice,excepted_endpoints,0
hilo_slice,exceptions,3
hilo_slice,hold_slack_ns,0.001736
hilo_slice,period_ns,1.111
hilo_slice,power_mw,15.9855
hilo_slice,setup_slack_ns,0.004859
hilo_slice,synth_cells,22065
hilo_slice,timed_endpoints,19306
hilo_slice,wire_length_um,177631
hilo_top,bench_first_inv_cycles,12
hilo_top,bench_slice_fills_per_1000_cycles,500
hilo_top,bench_slice_pairs_per_1000_cycles,170.7
hilo_top,bench_walk_nodes_per_100_cycles,98.6
hilo_top,bench_workload_from_ns,5084.6
hilo_top,bench_workload_to_ns,8619.7
hilo_top,cell_area_um2,3517.12
hilo_top,core_area_um2,155831
hilo_top,die_area_um2,159899
hilo_top,excepted_endpoints,94
hilo_top,exceptions,12
hilo_top,hold_slack_ns,0.008821
hilo_top,max_delays_ns,1.111
hilo_top,period_ns,1.111
hilo_top,power_mw,138.725
hilo_top,setup_slack_ns,0.024318
hilo_top,synth_cells,23181
hilo_top,timed_endpoints,26034
hilo_top,wire_length_um,344187
