source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set out $::env(ECO_OUT)
file mkdir $out

# Parasitics come from sign-off's SPEF files, since an extraction in this session reorders the wires that the
# router then misreads (eco-incremental-1).
foreach corner {slow fast} spef $::env(ECO_SPEFS) {
  read_spef -corner $corner $spef
}
proc figures {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "ECO resize: %s setup WNS %.3f TNS %.3f hold WNS %.3f" $label \
    [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}] \
    [expr {[sta::worst_slack_scene $fast min] * 1e9}]]
}
figures "before"

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master($name) [[$inst getMaster] getName]
  set location($name) [$inst getLocation]
}

# upsizing
# Every drive-1 cell on a failing path takes the drive-2 cell of its family.
set upsized {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[regexp {^(sg13g2_.*)_1$} $cell -> family] && $name ni $upsized} {
      replace_cell $name ${family}_2
      lappend upsized $name
      puts "ECO resize: $name $cell to ${family}_2"
    }
  }
}
figures "after resizing, old parasitics"

remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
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

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master($name)] && $master($name) eq [[$inst getMaster] getName]
      && $location($name) eq [$inst getLocation]} {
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
puts "ECO resize: [llength $upsized] cells resized, [dict size $touched] nets lose their wires"
source $::env(FASTROUTE_TCL)
global_route -end_incremental -congestion_report_file [file join $out congestion_resize.rpt]
detailed_route -droute_end_iter 10 -output_drc [file join $out resize_drc.rpt] -verbose 1
puts "ECO resize: [drt::detailed_route_num_drvs] router violations, [check_antennas] antenna violations"
design_is_routed -verbose
filler_placement $::env(FILL_CELLS)
global_connect
write_db [file join $out resize_routed.odb]

# timing after the change, from a new extraction scaled as sign-off scales it
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast} factor {1.12 0.88} {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  write_spef [file join $out resize_$corner.spef]
  read_spef -corner $corner [file join $out resize_$corner.spef]
}
figures "after routing, new extraction"
report_checks -path_delay max -fields {cap slew fanout} -digits 3 -group_path_count 2
