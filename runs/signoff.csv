name,figure,value
demod-base,bench_cycles_per_symbol,16
demod-base,cell_area_um2,1.04169e+06
demod-base,core_area_um2,3.3116e+06
demod-base,die_area_um2,3.38e+06
demod-base,excepted_endpoints,234
demod-base,exceptions,11
demod-base,hold_slack_ns,0.022785
demod-base,max_delays_ns,7.5
demod-base,period_ns,7.518
demod-base,power_mw,86.7179
demod-base,setup_slack_ns,0.079091
demod-base,synth_cells,120802
demod-base,timed_endpoints,33765
demod-base,wire_length_um,3.80921e+06
demod-reduced,bench_cycles_per_symbol,16
demod-reduced,cell_area_um2,1.04987e+06
demod-reduced,core_area_um2,3.17997e+06
demod-reduced,die_area_um2,3.24646e+06
demod-reduced,excepted_endpoints,228
demod-reduced,exceptions,11
demod-reduced,hold_slack_ns,0.04021
demod-reduced,max_delays_ns,7.5
demod-reduced,period_ns,7.518
demod-reduced,power_mw,87.4884
demod-reduced,setup_slack_ns,0.078623
demod-reduced,synth_cells,120802
demod-reduced,timed_endpoints,33762
demod-reduced,wire_length_um,4.00012e+06
