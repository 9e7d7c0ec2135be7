name,figure,value
afu,align_cycles_per_two_lanes,305
afu,bench_align_cycles,305
afu,bench_dwell_cycles,26328
afu,bench_lanes,2
afu,cell_area_um2,872881
afu,core_area_um2,2.47867e+06
afu,die_area_um2,2.52751e+06
afu,dwell_cycles_per_two_lanes,26328
afu,excepted_endpoints,2162
afu,exceptions,12
afu,hold_slack_ns,0.054691
afu,max_delays_ns,33.333
afu,period_ns,8.333
afu,power_mw,60.3036
afu,setup_slack_ns,0.13195
afu,synth_cells,47497
afu,timed_endpoints,29179
afu,wire_length_um,2.90173e+06
afu_eco,align_cycles_per_two_lanes,305
afu_eco,bench_align_cycles,305
afu_eco,bench_dwell_cycles,26328
afu_eco,bench_lanes,2
afu_eco,cell_area_um2,874782
afu_eco,core_area_um2,2.47867e+06
afu_eco,die_area_um2,2.52751e+06
afu_eco,dwell_cycles_per_two_lanes,26328
afu_eco,excepted_endpoints,2194
afu_eco,exceptions,12
afu_eco,hold_slack_ns,0.059902
afu_eco,max_delays_ns,33.333
afu_eco,period_ns,8.333
afu_eco,power_mw,60.4077
afu_eco,setup_slack_ns,0.130299
afu_eco,synth_cells,47693
afu_eco,timed_endpoints,29291
afu_eco,wire_length_um,2.91862e+06
afu_row,bench_align_cycles,305
afu_row,bench_dwell_cycles,26328
afu_row,bench_lanes,2
afu_row,cell_area_um2,8589.37
afu_row,core_area_um2,1.04365e+07
afu_row,die_area_um2,1.04789e+07
afu_row,excepted_endpoints,72
afu_row,exceptions,12
afu_row,hold_slack_ns,0.056291
afu_row,max_delays_ns,33.333
afu_row,period_ns,8.333
afu_row,power_mw,242.127
afu_row,setup_slack_ns,0.898428
afu_row,synth_cells,0
afu_row,timed_endpoints,866
afu_row,wire_length_um,68017.6
