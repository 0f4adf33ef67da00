name,figure,value
demod-base,bench_cycles_per_symbol,16
demod-base,cell_area_um2,1.04291e+06
demod-base,core_area_um2,3.3116e+06
demod-base,die_area_um2,3.38e+06
demod-base,excepted_endpoints,228
demod-base,exceptions,11
demod-base,hold_slack_ns,0.097777
demod-base,max_delays_ns,7.5
demod-base,period_ns,7.518
demod-base,power_mw,85.5006
demod-base,setup_slack_ns,0.076784
demod-base,synth_cells,121717
demod-base,timed_endpoints,33737
demod-base,wire_length_um,3.7967e+06
demod-reduced,bench_cycles_per_symbol,16
demod-reduced,cell_area_um2,1.04957e+06
demod-reduced,core_area_um2,3.17997e+06
demod-reduced,die_area_um2,3.24646e+06
demod-reduced,excepted_endpoints,226
demod-reduced,exceptions,11
demod-reduced,hold_slack_ns,0.099255
demod-reduced,max_delays_ns,7.5
demod-reduced,period_ns,7.518
demod-reduced,power_mw,85.7733
demod-reduced,setup_slack_ns,0.051249
demod-reduced,synth_cells,121717
demod-reduced,timed_endpoints,33736
demod-reduced,wire_length_um,3.94949e+06
