source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_eco.odb 6_1_eco.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set out_odb [file join $::env(RESULTS_DIR) 6_1_fill.odb]
set out_sdc [file join $::env(RESULTS_DIR) 6_1_fill.sdc]

# The parasitics are the ECO's closing extraction, read from its files. An extraction in this session would
# reorder every wire, and the router misreads reordered wires at the SRAM pins and ports (eco-incremental-1).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(OBJECTS_DIR) 6_eco_after_$corner.spef]
}

proc figures {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  return [list \
    [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}] \
    [expr {[sta::worst_slack_scene $fast min] * 1e9}]]
}
set before [figures]
puts [format "ECO resize: before, setup WNS %.3f TNS %.3f, hold WNS %.3f" {*}$before]

if {[lindex $before 0] >= 0} {
  puts "ECO resize: setup is met, the database is kept as it is"
  file copy -force [file join $::env(RESULTS_DIR) 6_1_eco.odb] $out_odb
  file copy -force [file join $::env(RESULTS_DIR) 6_1_eco.sdc] $out_sdc
  return
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master($name) [[$inst getMaster] getName]
  set location($name) [$inst getLocation]
}

# upsizing
# After the ECO the misses are a few paths that its estimate passed. Every drive-1 cell on them takes the
# drive-2 cell of its family, which leaves the placement and every other wire as they are.
set upsized {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[regexp {^(sg13g2_.*)_1$} $cell -> family] && $name ni $upsized
        && [get_lib_cells -quiet */${family}_2] ne ""} {
      replace_cell $name ${family}_2
      lappend upsized $name
      puts "ECO resize: $name $cell to ${family}_2"
    }
  }
}
puts [format "ECO resize: after upsizing, setup WNS %.3f TNS %.3f, hold WNS %.3f" {*}[figures]]

# The resizer's own sizing is not run here. On the reduced outline it took setup from -0.102 to -0.052 ns by this
# estimate with 8 more cells, but detailed routing then stopped with DRT-0206 on a net of one of them.
set changed [llength $upsized]
if {$changed == 0} {
  error "ECO resize: setup fails and no failing path has a drive-1 cell to upsize"
}

# legalization of the resized cells only
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$master($name) eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# new wires for the nets of every cell that changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$master($name) eq [[$inst getMaster] getName] && $location($name) eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO resize: $changed cells upsized, [dict size $touched] nets routed again"
source $::env(FASTROUTE_TCL)
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco_resize.rpt]

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc [file join $::env(REPORTS_DIR) 6_eco_resize_drc.rpt] -verbose 1
detailed_route {*}$route_args

# antennas
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {[check_antennas] > 0} {
  error "ECO resize: antenna violations remain after repair"
}
if {[drt::detailed_route_num_drvs] > 0} {
  error "ECO resize: detailed routing left [drt::detailed_route_num_drvs] violations"
}
if {![design_is_routed -verbose]} {
  error "ECO resize: the design has unrouted nets"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $out_odb
file copy -force [file join $::env(RESULTS_DIR) 6_1_eco.sdc] $out_sdc

# timing from a new extraction, scaled as sign-off scales it
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(CORNERS) factor {1.12 0.88} {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  set spef [file join $::env(OBJECTS_DIR) 6_eco_resize_$corner.spef]
  write_spef $spef
  read_spef -corner $corner $spef
}
set after [figures]
puts "ECO resize results"
puts [format "%-20s %10s %10s" "" before after]
foreach label {"setup WNS slow (ns)" "setup TNS slow (ns)" "hold WNS fast (ns)"} old $before new $after {
  puts [format "%-20s %10.3f %10.3f" $label $old $new]
}
report_checks -path_delay max -fields {cap slew fanout} -digits 3 -group_path_count 2
