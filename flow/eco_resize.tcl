source $::env(SCRIPTS_DIR)/load.tcl
set from $::env(DEMOD_RESIZE_FROM)
set round $::env(DEMOD_RESIZE_ROUND)
load_design $from.odb 6_1_eco.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set out_odb [file join $::env(RESULTS_DIR) 6_1_fill.odb]
set out_sdc [file join $::env(RESULTS_DIR) 6_1_fill.sdc]

# The parasitics are the closing extraction of the ECO or of the last round, read from its files. An extraction in
# this session would reorder every wire, and the router misreads reordered wires at the SRAM pins and ports
# (eco-incremental-1), so each round is a session of its own.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(OBJECTS_DIR) $::env(DEMOD_RESIZE_SPEF)_$corner.spef]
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
  file copy -force [file join $::env(RESULTS_DIR) $from.odb] $out_odb
  file copy -force [file join $::env(RESULTS_DIR) 6_1_eco.sdc] $out_sdc
  exit
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master($name) [[$inst getMaster] getName]
  set location($name) [$inst getLocation]
}
set units [$block getDbUnitsPerMicron]

# The paths taken are those within 0.05 ns of failing: the new wires of the changed nets moved the worst slack by
# 0.19 ns in release-3, and a path just passing the estimate can fail after them.
proc failing_insts {} {
  set insts {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0.05 -group_path_count 200 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {$name ni $insts} {
          lappend insts $name
        }
      }
    }
  }
  return $insts
}

# repeaters on short nets
# In release-3 the reduced outline's worst path (u_sequencer.fresh[0] to full_held[10]) passed two chains of three
# repeaters, each buffer with one load, whose driver and final load lay within 12 um of each other: 0.38 and
# 0.39 ns of buffer delay on wires whose own delay is a few picoseconds. They are left from repairs made when
# those cells stood further apart. A repeater of the resizer (rebuffer, place, split or wire buffers; never hold,
# SRAM pin or clock buffers) on a failing path is removed where its input net has it as the only load, its output
# net has one load, and that load lies within 60 um of the input net's driver; the load then joins the input net.
# Each load is disconnected and connected again once incremental global routing is open, so that the joined net
# gets a new route; a chain is taken buffer by buffer, each judged on the nets that the last removal left.
proc single_driver {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  return [list $driver $loads]
}

proc distance {iterm other} {
  lassign [$iterm getAvgXY] found x y
  lassign [$other getAvgXY] found other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

# Every edit of a round is chosen from the paths that fail at its start. In rebuild-6's reduced outline the
# upsizes, timed before legalization, lifted the cfg_out_ready path out of the window, so its nand4_1 on a 105 um
# net was not buffered; legalization then took all three upsizes back and the path stayed at -0.156 ns.
set failing [failing_insts]

set reach [expr {60 * $units}]
set joins {}
foreach name $failing {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^(rebuffer|place|split|wire)[0-9]+$} $name]
      || ![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$in_net getBTerms]] || [llength [$out_net getBTerms]]
      || [$in_net getSigType] ne "SIGNAL" || [$out_net getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [single_driver $in_net] driver in_loads
  lassign [single_driver $out_net] out_driver out_loads
  if {$driver eq "" || [llength $in_loads] != 1 || [llength $out_loads] != 1} {
    continue
  }
  set load [lindex $out_loads 0]
  if {[distance $driver $load] > $reach} {
    continue
  }
  puts [format "ECO resize: repeater %s (%s) removed, %s to %s, %.1f um" $name [[$inst getMaster] getName] \
    [[$driver getInst] getName] [[$load getInst] getName] [expr {[distance $driver $load] / double($units)}]]
  $load disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  $load connect $in_net
  lappend joins [list [[$load getInst] getName] [[$load getMTerm] getName]]
}

# upsizing
# After the ECO the misses are a few paths that its estimate passed. Every drive-1 gate on them takes the
# drive-2 cell of its family, which leaves the placement and every other wire as they are. Registers keep their
# size: in release-3 the scan flop u_sequencer.fresh[0] upsized to sdfrbpq_2 took 0.478 ns from clock to output
# at its 44 fF load, against 0.359 ns as sdfrbpq_1.
set upsized {}
foreach name $failing {
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set cell [get_property [get_cells $name] ref_name]
  if {[regexp {^sg13g2_(.*)_1$} $cell -> family] && ![regexp {^(s?df|dl)} $family]
      && [get_lib_cells -quiet */sg13g2_${family}_2] ne ""} {
    replace_cell $name sg13g2_${family}_2
    lappend upsized $name
    puts "ECO resize: $name $cell to sg13g2_${family}_2"
  }
}

# buffers after weak gates
# Several gates of the library come in drive 1 only. In the reduced outline's first round, the nand3_1 ahead of
# u_sequencer.full_held[10] drove a 146 um net of 46 fF in 0.566 ns. Such a gate on a failing path whose net
# spans more than 60 um gets a buf_4 beside it, which then drives the net. The buffers are made once incremental
# global routing is open, so that both nets get new routes.
set weak {}
foreach name $failing {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set cell [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(.*)_1$} $cell -> family] || [regexp {^(s?df|dl|buf|inv)} $family]
      || [get_lib_cells -quiet */sg13g2_${family}_2] ne ""} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $reach} {
      puts [format "ECO resize: %s (%s) drives %s over %.1f um, buffered" $name $cell [$net getName] \
        [expr {$span / double($units)}]]
      lappend weak [list $name [[$iterm getMTerm] getName]]
    }
  }
}

set changed [expr {[llength $upsized] + [llength $joins] + [llength $weak]}]
if {$changed == 0} {
  error "ECO resize: setup fails and no failing path has a repeater to remove, a gate to upsize or to buffer"
}

# legalization of the resized cells only
# A wider cell that finds no room beside its old place is moved away from its wires: in release-3 one of them went
# 152.6 um. An upsized gate that moves more than 10 um takes its old size and place again.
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
}

proc displacement {inst old} {
  lassign [$inst getLocation] x y
  lassign $old old_x old_y
  return [expr {abs($x - $old_x) + abs($y - $old_y)}]
}

remove_fillers
global_route -start_incremental
set joined [dict create]
foreach join $joins {
  lassign $join name pin
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set load [$inst findITerm $pin]
    set net [$load getNet]
    $load disconnect
    $load connect $net
    dict set joined [$net getName] $net
  }
}
set count 0
foreach driver $weak {
  lassign $driver name pin
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] resize_buffer_${round}_$count]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block resize_buffer_${round}_${count}_net]
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $new_net
  [$buffer findITerm X] connect $net
  incr count
}
legalize_changed master
set limit [expr {10 * $units}]
set reverted {}
foreach name $upsized {
  set inst [$block findInst $name]
  if {[displacement $inst $location($name)] > $limit} {
    puts [format "ECO resize: %s moved %.1f um, kept at %s" $name \
      [expr {[displacement $inst $location($name)] / double($units)}] $master($name)]
    replace_cell $name $master($name)
    $inst setLocation {*}$location($name)
    lappend reverted $name
  }
}
if {[llength $reverted]} {
  array set kept [array get master]
  foreach name $upsized {
    set kept($name) [expr {$name in $reverted ? "" : [[[$block findInst $name] getMaster] getName]}]
  }
  legalize_changed kept
}
check_placement -verbose
puts [format "ECO resize: after the edits, setup WNS %.3f TNS %.3f, hold WNS %.3f" {*}[figures]]

# new wires for the nets of every cell that changed or moved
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
set touched [dict merge $touched $joined]
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO resize: [llength $joins] repeaters removed, [expr {[llength $upsized] - [llength $reverted]}] cells upsized,\
  $count buffers added, [dict size $touched] nets routed again"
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
lappend route_args -output_drc [file join $::env(REPORTS_DIR) 6_eco_resize_${round}_drc.rpt] -verbose 1
detailed_route {*}$route_args

# antennas
for {set repair 1} {$repair <= 3 && [check_antennas] > 0} {incr repair} {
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
  set spef [file join $::env(OBJECTS_DIR) 6_eco_resize_${round}_$corner.spef]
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

# A round that leaves setup worse than it found it, or hold failing, is discarded and its input is kept.
lassign $before setup_before tns_before hold_before
lassign $after setup_after tns_after hold_after
if {$setup_after <= $setup_before || $hold_after < min(0.0, $hold_before)} {
  puts "ECO resize: the round is discarded, $from is kept"
  file copy -force [file join $::env(RESULTS_DIR) $from.odb] $out_odb
} else {
  puts "ECO resize: the round is kept"
}
