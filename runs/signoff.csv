name,figure,value
itp,bench_crossing_rate_permille,1000
itp,bench_lookup_rate_permille,1000
itp,cell_area_um2,6513.89
itp,core_area_um2,29723.9
itp,die_area_um2,31263
itp,excepted_endpoints,4154
itp,exceptions,22
itp,hold_slack_ns,0.007348
itp,max_delays_ns,1.176
itp,period_ns,1.176
itp,power_mw,44.1629
itp,setup_slack_ns,0.191584
itp,synth_cells,33921
itp,timed_endpoints,38535
itp,wire_length_um,427021
itp_1ghz,bench_crossing_rate_permille,1000
itp_1ghz,bench_lookup_rate_permille,1000
itp_1ghz,cell_area_um2,6513.89
itp_1ghz,core_area_um2,29723.9
itp_1ghz,die_area_um2,31263
itp_1ghz,excepted_endpoints,4154
itp_1ghz,exceptions,22
itp_1ghz,hold_slack_ns,0.007348
itp_1ghz,max_delays_ns,1
itp_1ghz,period_ns,1
itp_1ghz,power_mw,48.7351
itp_1ghz,setup_slack_ns,0.015584
itp_1ghz,synth_cells,33921
itp_1ghz,timed_endpoints,38535
itp_1ghz,wire_length_um,427021
itp_1ghz_trial,bench_crossing_rate_permille,1000
itp_1ghz_trial,bench_lookup_rate_permille,1000
itp_1ghz_trial,cell_area_um2,6500.65
itp_1ghz_trial,core_area_um2,29723.9
itp_1ghz_trial,die_area_um2,31263
itp_1ghz_trial,excepted_endpoints,4152
itp_1ghz_trial,exceptions,22
itp_1ghz_trial,hold_slack_ns,0.007677
itp_1ghz_trial,max_delays_ns,1
itp_1ghz_trial,period_ns,1
itp_1ghz_trial,power_mw,48.4575
itp_1ghz_trial,setup_slack_ns,0.038082
itp_1ghz_trial,synth_cells,33931
itp_1ghz_trial,timed_endpoints,38536
itp_1ghz_trial,wire_length_um,425718
