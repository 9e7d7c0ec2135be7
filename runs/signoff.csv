name,figure,value
afu,cell_area_um2,863288
afu,core_area_um2,2.47867e+06
afu,die_area_um2,2.52751e+06
afu,excepted_endpoints,2162
afu,exceptions,13
afu,hold_slack_ns,-0.273234
afu,max_delays_ns,33.333
afu,period_ns,8.333
afu,power_mw,59.7565
afu,setup_slack_ns,-1.05193
afu,synth_cells,47497
afu,timed_endpoints,23913
afu,wire_length_um,2.89002e+06
