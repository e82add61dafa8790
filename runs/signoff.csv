name,figure,value
fse_slice,bench_cycles,12501
fse_slice,bench_slice_records_per_cycle,1.0003
fse_slice,bench_workload_from_ns,234.1
fse_slice,bench_workload_to_ns,2455.6
fse_slice,cell_area_um2,6419.71
fse_slice,core_area_um2,28422.3
fse_slice,die_area_um2,28422.3
fse_slice,excepted_endpoints,0
fse_slice,exceptions,3
fse_slice,hold_slack_ns,0.008454
fse_slice,period_ns,0.74074
fse_slice,power_mw,123.156
fse_slice,setup_slack_ns,0.007959
fse_slice,synth_cells,31094
fse_slice,timed_endpoints,46189
fse_slice,wire_length_um,438798
fse_slice_burst,bench_cycles,12761
fse_slice_burst,bench_slice_records_per_cycle,1.0003
fse_slice_burst,bench_workload_from_ns,238.5
fse_slice_burst,bench_workload_to_ns,2460
fse_slice_burst,cell_area_um2,6813.63
fse_slice_burst,core_area_um2,28422.3
fse_slice_burst,die_area_um2,28422.3
fse_slice_burst,excepted_endpoints,0
fse_slice_burst,exceptions,3
fse_slice_burst,free_area_utilisation_pct,58.8981
fse_slice_burst,hold_slack_ns,0.008622
fse_slice_burst,period_ns,0.74074
fse_slice_burst,power_mw,123.86
fse_slice_burst,setup_slack_ns,0.026489
fse_slice_burst,synth_cells,33296
fse_slice_burst,timed_endpoints,48823
fse_slice_burst,wire_length_um,457845
fse_top,bench_cycles,13736
fse_top,bench_export_vectors_per_cycle,0.3333
fse_top,bench_random_max_backlog,5
fse_top,bench_random_records_per_cycle,3.5507
fse_top,bench_records_per_cycle,4
fse_top,bench_workload_from_ns,767.4
fse_top,bench_workload_to_ns,2989.6
fse_top,cell_area_um2,9336.77
fse_top,core_area_um2,90600
fse_top,die_area_um2,211635
fse_top,excepted_endpoints,308
fse_top,exceptions,10
fse_top,hold_slack_ns,0.005426
fse_top,max_delays_ns,0.74074
fse_top,period_ns,0.74074
fse_top,power_mw,534.252
fse_top,setup_slack_ns,0.010111
fse_top,synth_cells,38610
fse_top,timed_endpoints,63878
fse_top,wire_length_um,722028
fse_top_burst,bench_cycles,13790
fse_top_burst,bench_export_vectors_per_cycle,0.3333
fse_top_burst,bench_random_max_backlog,5
fse_top_burst,bench_random_records_per_cycle,3.5522
fse_top_burst,bench_records_per_cycle,4
fse_top_burst,bench_workload_from_ns,799.3
fse_top_burst,bench_workload_to_ns,3021.5
fse_top_burst,cell_area_um2,9381.73
fse_top_burst,core_area_um2,90600
fse_top_burst,die_area_um2,211635
fse_top_burst,excepted_endpoints,308
fse_top_burst,exceptions,10
fse_top_burst,hold_slack_ns,0.003885
fse_top_burst,max_delays_ns,0.74074
fse_top_burst,period_ns,0.74074
fse_top_burst,power_mw,537.086
fse_top_burst,setup_slack_ns,0.01148
fse_top_burst,synth_cells,38317
fse_top_burst,timed_endpoints,64002
fse_top_burst,wire_length_um,736336
fse_top_metal,bench_cycles,13736
fse_top_metal,bench_export_vectors_per_cycle,0.3333
fse_top_metal,bench_random_max_backlog,5
fse_top_metal,bench_random_records_per_cycle,3.5507
fse_top_metal,bench_records_per_cycle,4
fse_top_metal,bench_vector_full_cases,15
fse_top_metal,bench_workload_from_ns,767.4
fse_top_metal,bench_workload_to_ns,2989.6
fse_top_metal,cell_area_um2,9336.77
fse_top_metal,core_area_um2,90600
fse_top_metal,die_area_um2,211635
fse_top_metal,excepted_endpoints,308
fse_top_metal,exceptions,10
fse_top_metal,hold_slack_ns,0.005426
fse_top_metal,max_delays_ns,0.74074
fse_top_metal,period_ns,0.74074
fse_top_metal,power_mw,534.255
fse_top_metal,setup_slack_ns,0.010111
fse_top_metal,synth_cells,38372
fse_top_metal,timed_endpoints,63880
fse_top_metal,wire_length_um,722319
