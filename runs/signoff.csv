name,figure,value
lane,bench_slice_bytes_per_cycle,3.458
lane,cell_area_um2,8490.62
lane,core_area_um2,40955.2
lane,die_area_um2,41887.2
lane,excepted_endpoints,0
lane,exceptions,2
lane,hold_slack_ns,0.000603
lane,period_ns,1.176
lane,power_mw,80.081
lane,setup_slack_ns,0.000551
lane,synth_cells,55338
lane,timed_endpoints,39462
lane,wire_length_um,505184
slice,bench_slice_bytes_per_cycle,3.458
slice,cell_area_um2,5442.67
slice,core_area_um2,255730
slice,die_area_um2,257959
slice,excepted_endpoints,936
slice,exceptions,14
slice,hold_slack_ns,0.011821
slice,max_delays_ns,1.176
slice,period_ns,1.176
slice,power_mw,405.294
slice,setup_slack_ns,-0.013523
slice,synth_cells,29482
slice,timed_endpoints,27188
slice,wire_length_um,917349
