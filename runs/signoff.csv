name,figure,value
itp,bench_crossing_rate_permille,1000
itp,bench_lookup_rate_permille,1000
itp,cell_area_um2,6795.08
itp,core_area_um2,30693.2
itp,die_area_um2,32256.7
itp,excepted_endpoints,4016
itp,exceptions,22
itp,hold_slack_ns,0.007921
itp,max_delays_ns,1.176
itp,period_ns,1.176
itp,power_mw,43.6574
itp,setup_slack_ns,0.02463
itp,synth_cells,33760
itp,timed_endpoints,37648
itp,wire_length_um,418127
