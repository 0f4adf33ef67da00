# Second ECO round on the routed database of the first (flow/eco.tcl), which routes every net again after its
# repair. This round repairs what the new wires left, on their own extraction, and routes again only the nets whose
# pins it changed or moved, so that the other wires, and the timing read on them, stay as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_lib.tcl]

# Fillers go first: the first round's fillers are tied to the supply nets, and removing them later leaves the
# parasitics of those nets invalid, on which the resizer stops (EST-0104).
remove_fillers
define_process_corner -ext_model_index 0 X
estimate_parasitics -placement
read_extraction 6_touch_before
set before [figures]
puts "TOUCH: before, [figures_text $before]"
lassign $before setup_wns setup_tns hold_wns hold_tns slew_count cap_count fanout_count
set results $::env(RESULTS_DIR)
if {$setup_wns >= 0 && $hold_wns >= 0 && $slew_count + $cap_count + $fanout_count == 0} {
  puts "TOUCH: no violations, the first round's database is kept"
  file copy -force [file join $results 6_eco.odb] [file join $results 6_1_fill.odb]
  file copy -force [file join $results 5_route.sdc] [file join $results 6_1_fill.sdc]
  exit
}

# cells and nets as they stand before the round
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master($name) [[$inst getMaster] getName]
  set location($name) [$inst getLocation]
}
set pins_before [net_pins]

# The resizer works on the extraction for every net it leaves alone and on placement estimates for the nets it
# changes; the routed check is masked as in the first round (RSZ-0074 otherwise).
rename design_is_routed design_is_routed_checked
proc design_is_routed {args} {
  return 0
}
# Buffers are removed before incremental global routing opens, since with it open removal stopped with GRT-0703.
set chained [rebuffer_chains]
puts "TOUCH: [llength $chained] buffers in rebuffer chains of four or more"
if {[llength $chained]} {
  remove_buffers {*}$chained
}
global_route -start_incremental

if {$slew_count + $cap_count + $fanout_count > 0} {
  repair_design -slew_margin 20 -cap_margin 10 -verbose
}
repair_timing -setup -setup_margin 0.03 -skip_buffer_removal -verbose -repair_tns 100
# A chain that the repair strings anew is taken out again, and the repair runs once more without buffering.
set chained [rebuffer_chains]
if {[llength $chained]} {
  puts "TOUCH: [llength $chained] buffers in new rebuffer chains removed"
  remove_buffers {*}$chained
  repair_timing -setup -setup_margin 0.03 -skip_buffer_removal -skip_buffering -verbose -repair_tns 100
}
# hold with scan_en free, as in the first round
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -verbose
set_case_analysis 0 [get_ports scan_en]
rename design_is_routed {}
rename design_is_routed_checked design_is_routed

# legalization of new and resized cells only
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

# the wires of every net whose pins changed or that has a new, resized or moved cell on it
set touched [dict create]
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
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
# The router cannot read back some of its own wires at the SRAM pins and the ports, which join off-grid pins to the
# tracks with a diagonal step: an incremental route stopped with DRT-1010 (non-orthogonal wire) on 42 such wires at
# SRAM pins, none of which the round had changed, and then on one port's. Every net on an SRAM pin or a port is
# therefore routed again too.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "TOUCH: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_touch.rpt]

set route_args [detailed_route_args 6_touch_drc.rpt]
detailed_route {*}$route_args
route_antennas_and_check $route_args TOUCH

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db [file join $results 6_1_fill.odb]
file copy -force [file join $results 5_route.sdc] [file join $results 6_1_fill.sdc]

read_extraction 6_touch_after
set after [figures]
puts "TOUCH: after, [figures_text $after]"
