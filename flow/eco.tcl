# timing ECO on the routed database
# Sourced through the flow's run target in the eco variant, whose results folder holds a copy of the base
# 6_final.odb and its SDC. Writes 6_1_fill.odb and 6_1_fill.sdc, from which the flow's final report and GDS steps
# continue.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]

# parasitics of the routed wires
# The platform has one set of extraction rules, so both corners take the same parasitics and the repair keeps a
# margin for the corners' RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) eco_start.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# instances before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

remove_fillers
global_route -start_incremental

# setup first, then hold
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Unchanged cells are locked, so the legalizer moves only new and resized ones.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] $x $y]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "[llength $changed] instances added, resized or moved"

# nets whose pins changed lose their wires and are routed again
# So do the nets that detailed routing left with violations. Clock nets among them lose their non-default rule,
# since the wider spacing is what the router could not place there.
set nets [dict create]
set report [open [file join $::env(RESULTS_DIR) eco_start_drc.rpt]]
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s*srcs:} $line]} {
    continue
  }
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet [string map {"\\" ""} $name]]
    if {$net eq "NULL"} {
      error "net $name of the routing report is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
    dict set nets [$net getName] $net
  }
}
close $report
puts "[dict size $nets] nets with routing violations"
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
