# Procedures of the ECO rounds. flow/eco.tcl still holds its own copies of the first three; they move here when that
# stage is next changed, since a change to its script runs the stage again.

# The extraction rules are nominal only. Sign-off takes 1.12 times their capacitance at the slow corner and 0.88
# times at the fast one, so each corner reads its own scaled copy.
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set factors {slow 1.12 fast 0.88}
  foreach corner $::env(CORNERS) {
    # adjust_rc scales the extracted values, not the last adjusted ones
    set factor [dict get $factors $corner]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    set spef [file join $::env(OBJECTS_DIR) ${name}_$corner.spef]
    write_spef $spef
    read_spef -corner $corner $spef
  }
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

proc figures_text {figures} {
  lassign $figures setup_wns setup_tns hold_wns hold_tns slews caps fanouts
  return [format "setup WNS %.3f ns TNS %.3f ns at slow, hold WNS %.3f ns TNS %.3f ns at fast,\
    %d slew, %d capacitance and %d fanout violations" $setup_wns $setup_tns $hold_wns $hold_tns $slews $caps $fanouts]
}

proc detailed_route_args {drc_report} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_args -output_drc [file join $::env(REPORTS_DIR) $drc_report] -verbose 1
  return $route_args
}

# Up to three rounds of antenna repair, then an error for any antenna violation, router violation or unrouted
# net. DEMOD_ECO_CASE names a script that spoils the database first, for the checks' own test.
proc route_antennas_and_check {route_args stage} {
  for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  if {[info exists ::env(DEMOD_ECO_CASE)] && $::env(DEMOD_ECO_CASE) ne ""} {
    puts "applying [file tail $::env(DEMOD_ECO_CASE)]"
    source $::env(DEMOD_ECO_CASE)
  }
  if {[check_antennas] > 0} {
    error "$stage: antenna violations remain after repair"
  }
  if {[drt::detailed_route_num_drvs] > 0} {
    error "$stage: detailed routing left [drt::detailed_route_num_drvs] violations"
  }
  if {![design_is_routed -verbose]} {
    error "$stage: the design has unrouted nets"
  }
}

# rebuffer chains
# Setup repair can string dozens of single-load buffers along one net of a long path and then stop on that path:
# the first ECO round left a chain of 40 on one path of the tap updater, 0.95 ns over. The buffers of each chain of
# four or more are listed, so that the repair can start again from the plain net.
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

# the pins of each signal net, to find the nets that an edit changed
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
