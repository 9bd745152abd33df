name,figure,value
itp,bench_crossing_rate_permille,1000
itp,bench_lookup_rate_permille,1000
itp,cell_area_um2,6459.17
itp,core_area_um2,29723.9
itp,die_area_um2,31263
itp,excepted_endpoints,4142
itp,exceptions,22
itp,hold_slack_ns,0.003767
itp,max_delays_ns,1.176
itp,period_ns,1.176
itp,power_mw,44.1903
itp,setup_slack_ns,0.050527
itp,synth_cells,33771
itp,timed_endpoints,38471
itp,wire_length_um,427360
