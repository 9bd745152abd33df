name,figure,value
itp,bench_crossing_rate_permille,1000
itp,bench_lookup_rate_permille,1000
itp,cell_area_um2,6930.5
itp,core_area_um2,30693.2
itp,die_area_um2,32256.7
itp,excepted_endpoints,3986
itp,exceptions,22
itp,hold_slack_ns,0.006544
itp,max_delays_ns,1.176
itp,period_ns,1.176
itp,power_mw,49.1199
itp,setup_slack_ns,0.062059
itp,synth_cells,42182
itp,timed_endpoints,37467
itp,wire_length_um,438095
