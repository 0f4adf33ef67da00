# Global routing of the reduced outline: the flow's reserves (flow/global_route.tcl), with less kept back on Metal3
# and above. The reduced outline carries the base outline's logic on 7 % less free area (54 % utilization against
# 50 %), and with the base reserves its global routing at 21a7319 ended after 118 iterations with 76 overflowing
# tiles, all in the column at the west end of the south stack (x = 1,483 to 1,526 um, y = 115 to 403 um), where the
# snapshot read data leave the channels. On a copy of that clock tree database, 30 iterations left 33 with Metal3 at
# 0.45, 15 at 0.40 and none at 0.35 with 0.10 on Metal4 and Metal5 (usage 43.4 %, Metal3 67 %) (release-1).
source [file join [file dirname [info script]] global_route.tcl]
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.10
