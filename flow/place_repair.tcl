# setup repair of the placed netlist, with ideal clocks
# The placer's fanout buffers are its smallest, and on the sequencer's paths they cost over half a nanosecond.
# Sizing them, with a few new buffers, closes setup before the clock tree is built.
repair_timing -setup -setup_margin 0 -repair_tns 100
report_worst_slack -max
report_tns
