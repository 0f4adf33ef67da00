source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The platform's wire values are fitted on other designs. On this layout the placement estimate read setup 0.29 ns
# better than extraction and gave the 30 longest nets' drivers 0.80 times their extracted delay, so the nets that the
# repair below edits are estimated with the values fitted on a routed database of this design (correlation-1).
# They read those drivers at 0.93 times, and setup about 0.3 ns worse than extraction, the side that a repair
# followed by new wires can live with.
source [file join [file dirname [info script]] wire_rc.tcl]

# The extraction rules are nominal only. Sign-off takes 1.12 times their capacitance at the slow corner and 0.88
# times at the fast one, so each corner reads its own scaled copy.
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set factors {slow 1.12 fast 0.88}
  foreach corner $::env(CORNERS) {
    set factor [dict get $factors $corner]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    set spef [file join $::env(OBJECTS_DIR) ${name}_$corner.spef]
    write_spef $spef
    read_spef -corner $corner $spef
  }
  # adjust_rc scales by the ratio of the new factor to the last one given, and a new extraction does not reset it.
  # Without this reset every extraction after the first in a session read 1.12 / 0.88 times the sign-off value at
  # slow and 1 / 0.88 times at fast, so that the repair after the buffers and the closing table of eco-3 read setup
  # -0.469 ns where sign-off read -0.026 ns (correlation-1).
  adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
}

# The fanout count crashes in a session whose fanout checks have not run yet, so the worst fanout slack is asked
# for first.
proc figures {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  sta::max_fanout_check_slack
  return [list \
    [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}] \
    [expr {[sta::worst_slack_scene $fast min] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e9}] \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

# timing before the change
# Placement estimates are made first and the extraction is read over them, so the nets that the resizer edits get
# placement estimates and every other net keeps its extracted parasitics.
define_process_corner -ext_model_index 0 X
estimate_parasitics -placement
read_extraction 6_eco_before
set before [figures]
lassign $before setup_wns setup_tns hold_wns hold_tns slew_count cap_count fanout_count
set clean [expr {$setup_wns >= 0 && $hold_wns >= 0 && $slew_count + $cap_count + $fanout_count == 0}]

# A routed database without violations is taken as it is.
if {$clean} {
  puts "ECO: no violations, the routed database is kept"
  file copy -force [file join $::env(RESULTS_DIR) 5_route.odb] [file join $::env(RESULTS_DIR) 6_1_fill.odb]
  file copy -force [file join $::env(RESULTS_DIR) 5_route.sdc] [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
  exit
}

foreach inst [$block getInsts] {
  set master([$inst getName]) [[$inst getMaster] getName]
}

# repair
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
remove_fillers

# Every net is routed again below, globally and in detail, so the repair works on placement estimates for the nets
# it changes and on the extraction for the rest. On a routed design the resizer would take its buffer trees from
# global routes rebuilt from the last guides, which miss every pin added since (such as the router's antenna
# diodes), and stop with RSZ-0074. The routed check is therefore masked during repair. With incremental global
# routing open, removing buffers stopped with GRT-0703.
rename design_is_routed design_is_routed_checked
proc design_is_routed {args} {
  return 0
}

# rebuffer chains
# The setup repair of the clock tree stage can string dozens of single-load buffers along one net of a long path
# and then stop on that path. Chains of four or more are removed, so that the repair below starts from the plain net.
proc single_load {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

proc rebuffer_chains {} {
  set next [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      set load [single_load $inst]
      if {$load ne "" && [string match rebuffer* [$load getName]]} {
        dict set next [$inst getName] [$load getName]
      }
    }
  }
  set followers [dict values $next]
  set chained {}
  dict for {head following} $next {
    if {$head in $followers} {
      continue
    }
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= 4} {
      lappend chained {*}$chain
    }
  }
  return $chained
}

set chained [rebuffer_chains]
puts "ECO: [llength $chained] buffers in rebuffer chains of four or more"
if {[llength $chained]} {
  remove_buffers {*}$chained
}

# buffers at the SRAM pins
# The SRAM pins lie on one long edge of each macro, facing a channel, while the registers and gates that they talk
# to are often placed on the far side of the macro. Such a net runs round the macro's end: the first routing gave
# SRAM inputs edges of up to 2.1 ns (0.6 ns allowed) and SRAM outputs loads of up to 290 fF (64 fF allowed), and
# an SRAM clock pin an edge of 0.48 ns behind a 300 fF branch, for a hold time of 1.13 ns. The resizer does not
# see the detour, because it estimates a new net straight across the macro. Each SRAM pin whose net reaches more
# than 100 um away therefore gets a buffer of its own in the first row beyond the halo, in front of the pin, so
# that the detour is driven by a standard cell and the SRAM pin sees a short stub. Tie nets are left alone.
proc pin_distance {iterm other} {
  lassign [$iterm getAvgXY] found x y
  lassign [$other getAvgXY] found other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

proc beside_edge {inst iterm offset} {
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  set gaps [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y]]
  return [lrange [lindex [lsort -real -index 0 $gaps] 0] 1 2]
}

# A buffer is made with the database's own calls, which the timing graph follows. A changed net keeps its
# extracted wires until it is routed again: the buffer stands where the SRAM pin or the far sinks were, so the
# old wire still describes the net up to the buffer, and the new stub is short.
proc new_buffer {master_name name location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  lassign $location x y
  set master [$buffer getMaster]
  $buffer setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  return [list $buffer $net]
}

# the loads move behind a new buffer
proc buffer_loads {net iterms master_name name location} {
  lassign [new_buffer $master_name $name $location] buffer new_net
  if {[$net getSigType] eq "CLOCK"} {
    $new_net setSigType CLOCK
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
}

# the driver moves ahead of a new buffer, which then drives the net
proc buffer_driver {net iterm master_name name location} {
  lassign [new_buffer $master_name $name $location] buffer new_net
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $new_net
  [$buffer findITerm X] connect $net
}

set units [$block getDbUnitsPerMicron]
set reach [expr {100 * $units}]
set offset [expr {round(8 * $units)}]
set pin_buffers 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set tied 0
    set far 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
      set far [expr {max($far, [pin_distance $iterm $other])}]
    }
    if {$tied || [llength [$net getBTerms]] || $far <= $reach} {
      continue
    }
    set location [beside_edge $inst $iterm $offset]
    set name sram_pin_buffer_$pin_buffers
    if {[regexp {_CLK$} [[$iterm getMTerm] getName]]} {
      buffer_loads $net [list $iterm] sg13g2_buf_16 $name $location
    } elseif {[$iterm isOutputSignal]} {
      buffer_driver $net $iterm sg13g2_buf_4 $name $location
    } else {
      buffer_loads $net [list $iterm] sg13g2_buf_4 $name $location
    }
    incr pin_buffers
  }
}
puts "ECO: $pin_buffers buffers at SRAM pins"

# far clock sinks
# A few tree nets above the south stack reach registers and leaf buffers in its channels 300 to 500 um away, round
# the macros, which gave those registers 300 ps clock edges at the typical corner (150 ps allowed). Cutting every
# clock wire at 200 um instead (repair_clock_nets) put 114 buffers into 59 nets, moved the arrivals of whole
# subtrees and raised the skew from 0.6 to 1.7 ns. Only the sinks more than 200 um from their driver now get a
# buffer, one for each net, at their centre, and only on nets that clock registers: the trunk nets above them,
# which drive tree buffers alone, keep their balance. The SRAM clock branches have their buffers at the pins
# already.
set clock_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set skip 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match sram_pin_buffer_* [[$iterm getInst] getName]] || [[$iterm getInst] isBlock]} {
      set skip 1
    } elseif {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      set registers 1
    }
  }
  if {$driver eq "" || $skip || !$registers} {
    continue
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [pin_distance $driver $iterm] > 2 * $reach} {
      lassign [$iterm getAvgXY] found x y
      lappend far $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {![llength $far]} {
    continue
  }
  set location [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
  set name far_clock_buffer_$clock_buffers
  buffer_loads $net $far sg13g2_buf_16 $name $location
  puts "ECO: [llength $far] far sinks of [$net getName] behind $name"
  incr clock_buffers
}
puts "ECO: $clock_buffers buffers for far clock sinks"

# The resizer refuses to work on parasitics that the edits above left stale (EST-0104), so the placement
# estimates and the extraction are made again: the changed nets keep their old wires up to the new buffers.
estimate_parasitics -placement
read_extraction 6_eco_edited
puts "ECO: after the buffers, setup WNS and TNS, hold WNS and TNS, slew, capacitance and fanout violations: [figures]"

# Nets are repaired to half the library's slew limit. A long net behind a weak gate, such as the 1.9 ns edge of
# a sequencer gate on a 1.5 mm net in the reduced outline, then gets its buffer, which setup repair did not insert.
# Capacitance is repaired to 60 % of the limit: with 80 % (eco-2), three register outputs whose nets run round a
# macro were routed at up to 325 fF against 300.
repair_design -slew_margin 50 -cap_margin 40 -verbose
# Every net is routed again after the repair, so its figures move. On the first routing the repair ended at +0.055 ns
# of setup slack, and sign-off read -0.217 ns on the new wires; with the buffers above, a repair that ended at
# +0.053 ns of hold slack read -0.15 ns at the SRAM data pins of the snapshot stack once globally routed. Setup is
# therefore repaired to 0.1 ns and hold to 0.15 ns.
repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -verbose -repair_tns 100
# The repair itself can string such a chain: in eco-2 it left 40 buffers on one path of the tap updater, which the
# new wires made 0.6 ns slower than the repair had seen. A new chain is removed and the repair runs again without
# buffering.
set chained [rebuffer_chains]
if {[llength $chained]} {
  puts "ECO: [llength $chained] buffers in rebuffer chains that the repair strung, removed"
  remove_buffers {*}$chained
  repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -skip_buffering -verbose -repair_tns 100
}
# Hold margin by class of endpoint. The SRAM data and address pins moved by 0.2 ns between the repair and the
# extraction of the new wires (a repair that ended at +0.053 ns read -0.15 ns at the snapshot stack's SRAM data
# pins), so they keep 0.15 ns over the specification: a hold uncertainty of 0.15 ns on each SRAM clock pin in place
# of the clock's 0.05 ns, on top of the repair's margin of 0.05 ns. On a pin the uncertainty moves only that
# SRAM's checks (run record hold-1: u_snap_3's A_DIN from +0.120 to +0.020 ns at 0.15 ns, u_snap_1's unchanged).
# Register and port endpoints keep 0.05 ns: with 0.15 ns on every endpoint the release-4 databases held 273
# (base) and 325 (reduced) delay cells on register links, mostly scan links between neighbours, whose loads read
# a median of +0.12 ns of hold slack without the cell at the final extraction (run record hold-1).
set hold_margin 0.05
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {_CLK$} [[$iterm getMTerm] getName]]} {
      lappend sram_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
puts "ECO: hold uncertainty of 0.15 ns on [llength $sram_clock_pins] SRAM clock pins during the hold repair"
set_clock_uncertainty -hold 0.15 $sram_clock_pins
# The routed constraints hold scan_en low, as the clock tree stage left them, which hides the scan links from hold
# repair; both modes check them (the first routing ended with 23 scan link hold misses at the fast corner). Hold is
# therefore repaired with scan_en free, as in the clock tree stage.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]
unset_clock_uncertainty -hold $sram_clock_pins
rename design_is_routed {}
rename design_is_routed_checked design_is_routed

# legalization of new and resized cells only
proc legalize_changed {masters_name} {
  upvar $masters_name master
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists master($name)] && $master($name) eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

legalize_changed master

# signal wires
# Every signal wire is removed. With only the changed nets and the nets of the block's pins stripped, the router
# began at about 1,500 violations and ended with DRT-0206 (pins left unconnected), and on the wires that it left at
# the block's pins it stops with DRT-1010 (non-orthogonal wire).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# routing
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
global_route -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco.rpt] {*}$::env(GLOBAL_ROUTE_ARGS)

# electrical repair on the global routes
# A placement estimate draws a net straight across a macro, where its route runs round the macro's end. In
# release-1 the slew and capacitance misses left after the ECO were such nets (u_snap_2.macro_enable at 337 fF,
# the scan enable of u_snap_3's control flops at 2.66 ns), so slew and capacitance are repaired once more on the
# global routes, whose fitted layer values read the 30 longest nets' capacitance at 1.08 times extraction.
estimate_parasitics -global_routing
puts "ECO: at global routing, setup WNS and TNS, hold WNS and TNS, slew, capacitance and fanout violations: [figures]"
foreach inst [$block getInsts] {
  set master([$inst getName]) [[$inst getMaster] getName]
}
repair_design -slew_margin 50 -cap_margin 40 -verbose
global_route -start_incremental
legalize_changed master
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco_repair.rpt]
estimate_parasitics -global_routing
puts "ECO: after repair on global routes: [figures]"

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc [file join $::env(REPORTS_DIR) 6_eco_drc.rpt] -verbose 1
detailed_route {*}$route_args

# antennas
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {[info exists ::env(DEMOD_ECO_CASE)] && $::env(DEMOD_ECO_CASE) ne ""} {
  puts "applying [file tail $::env(DEMOD_ECO_CASE)]"
  source $::env(DEMOD_ECO_CASE)
}
if {[check_antennas] > 0} {
  error "ECO: antenna violations remain after repair"
}
if {[drt::detailed_route_num_drvs] > 0} {
  error "ECO: detailed routing left [drt::detailed_route_num_drvs] violations"
}
if {![design_is_routed -verbose]} {
  error "ECO: the design has unrouted nets"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
file copy -force [file join $::env(RESULTS_DIR) 5_route.sdc] [file join $::env(RESULTS_DIR) 6_1_fill.sdc]

# timing after the change, from a new extraction
read_extraction 6_eco_after
set after [figures]
puts "ECO results"
puts [format "%-28s %12s %12s" "" before after]
foreach label {
  "setup WNS slow (ns)" "setup TNS slow (ns)" "hold WNS fast (ns)" "hold TNS fast (ns)"
  "max slew violations" "max capacitance violations" "max fanout violations"
} old $before new $after {
  if {[string is integer $old]} {
    puts [format "%-28s %12d %12d" $label $old $new]
  } else {
    puts [format "%-28s %12.3f %12.3f" $label $old $new]
  }
}
