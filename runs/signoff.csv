name,figure,value
demod-base,bench_cycles_per_symbol,16
demod-base,cell_area_um2,1.09153e+06
demod-base,core_area_um2,3.3116e+06
demod-base,die_area_um2,3.38e+06
demod-base,excepted_endpoints,230
demod-base,exceptions,11
demod-base,hold_slack_ns,0.019004
demod-base,max_delays_ns,7.5
demod-base,period_ns,7.518
demod-base,power_mw,87.9271
demod-base,setup_slack_ns,0.018284
demod-base,synth_cells,127169
demod-base,timed_endpoints,34498
demod-base,wire_length_um,3.94389e+06
demod-reduced,bench_cycles_per_symbol,16
demod-reduced,cell_area_um2,1.09111e+06
demod-reduced,core_area_um2,3.17997e+06
demod-reduced,die_area_um2,3.24646e+06
demod-reduced,excepted_endpoints,230
demod-reduced,exceptions,11
demod-reduced,hold_slack_ns,0.04152
demod-reduced,max_delays_ns,7.5
demod-reduced,period_ns,7.518
demod-reduced,power_mw,88.6316
demod-reduced,setup_slack_ns,0.027329
demod-reduced,synth_cells,127169
demod-reduced,timed_endpoints,34498
demod-reduced,wire_length_um,4.13536e+06
