name,figure,value
fse_slice,bench_cycles,12501
fse_slice,bench_slice_records_per_cycle,1.0003
fse_slice,cell_area_um2,6830.21
fse_slice,core_area_um2,28158.6
fse_slice,die_area_um2,28158.6
fse_slice,excepted_endpoints,0
fse_slice,exceptions,3
fse_slice,hold_slack_ns,0.007001
fse_slice,period_ns,0.74074
fse_slice,power_mw,102.559
fse_slice,setup_slack_ns,0.036535
fse_slice,synth_cells,31094
fse_slice,timed_endpoints,46189
fse_slice,wire_length_um,440516
