# lookups that must match
proc matched {kind patterns args} {
  set found [get_$kind {*}$args $patterns]
  if {[llength $found] == 0} {
    error "get_$kind $args {$patterns} matches nothing"
  }
  return $found
}

# environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set xpol_clock [at_mean_arrival clk_xpol]
set scan_budget [expr {0.3 * [get_property [get_clocks clk_core] period]}]

# co-polar inputs
set co_polar [matched ports {cp_main_* cp_div_*}]
set_input_delay {*}$core_clock -max 3.0 $co_polar
set_input_delay {*}$core_clock -min 0.0 $co_polar

# cross-polar inputs
set cross_polar [matched ports {xp_main_* xp_div_*}]
set_input_delay {*}$xpol_clock -max 4.1 $cross_polar
set_input_delay {*}$xpol_clock -min 0.0 $cross_polar

# configuration streams
set config_inputs [matched ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set_input_delay {*}$core_clock -max 3.8 $config_inputs
set_input_delay {*}$core_clock -min 0.0 $config_inputs
set config_outputs [matched ports {cfg_in_ready cfg_out_valid cfg_out_data*}]
set_output_delay {*}$core_clock -max 3.8 $config_outputs
set_output_delay {*}$core_clock -min 0.0 $config_outputs

# steering word
set steering [matched ports steer_*]
set_output_delay {*}$core_clock -max 3.8 $steering
set_output_delay {*}$core_clock -min 0.0 $steering

# soft symbols
set soft_symbols [matched ports soft_*]
set_output_delay {*}$core_clock -max 3.4 $soft_symbols
set_output_delay {*}$core_clock -min 0.0 $soft_symbols

# scan ports
set scan_inputs [matched ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_inputs
set scan_outputs [matched ports scan_out*]
set_output_delay {*}$core_clock -max $scan_budget $scan_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_outputs

# clock domain crossings
# The first stage of the cross-polar running flag samples the output of a clk_xpol reset synchronizer. Its
# release is an ordinary clk_xpol path and keeps its checks, and its assertion is bounded with the reset pins.
set sync_inputs {}
foreach pin [matched pins *sync_stage1*/D -hierarchical] {
  if {![string match u_sync_xpol_running.* [get_full_name $pin]]} {
    lappend sync_inputs $pin
  }
}
# Gray write pointers and controls from clk_xpol reach clk_core only through two-stage synchronizers.
# The bound keeps a pointer's bits within one period of each other, and the synchronizer makes hold meaningless.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_xpol] -to $sync_inputs
set_false_path -hold -from [get_clocks clk_xpol] -to $sync_inputs
# Gray read pointers and controls from clk_core reach clk_xpol only through two-stage synchronizers, as above.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to $sync_inputs
set_false_path -hold -from [get_clocks clk_core] -to $sync_inputs

# reset inputs
set reset_inputs [matched ports {rst_core_n rst_xpol_n}]
set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$xpol_clock 0.0 [get_ports rst_xpol_n]
# Both resets are asserted asynchronously and released through reset synchronizers, so only a bound on their delay is kept.
set_max_delay 7.5 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
