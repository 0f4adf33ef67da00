source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_resized.odb 6_1_eco.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set spef_stem [file join $::env(OBJECTS_DIR) 6_eco_close_before]

# The extraction runs in a session of its own, because the router misreads the wires that an extraction in its
# session has reordered (eco-incremental-1). Sign-off scales the capacitance by 1.12 at slow and 0.88 at fast.
if {$::env(DEMOD_CLOSE_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner $::env(CORNERS) factor {1.12 0.88} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef ${spef_stem}_$corner.spef
  }
  exit
}

# Placement estimates come first, so that the nets edited below get estimates and every other net its extraction.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner ${spef_stem}_$corner.spef
}

proc figures {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  sta::max_fanout_check_slack
  return [list \
    [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
    [expr {[sta::worst_slack_scene $fast min] * 1e9}] \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
set before [figures]
puts [format "ECO close: before, setup WNS %.3f, hold WNS %.3f, %d slew and %d capacitance violations" {*}$before]

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master($name) [[$inst getMaster] getName]
  set location($name) [$inst getLocation]
}

proc new_buffer {cell name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# a new cell between a pin and the rest of its net
proc insert_before {iterm cell name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set inst [new_buffer $cell $name [list $x $y]]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType [$net getSigType]
  $iterm disconnect
  $iterm connect $new_net
  foreach inner [$inst getITerms] {
    if {[$inner isInputSignal]} {
      $inner connect $net
    } elseif {[$inner isOutputSignal]} {
      $inner connect $new_net
    }
  }
}

# hold
# The ECO repairs hold on its own estimates of the new wires, and a few endpoints can end just short on the final
# extraction (release-9: one co-polar input register by 0.010 ns at fast). Each endpoint under 0.02 ns at fast
# gets the smallest delay cell in front of its data pin, where its setup slack at slow leaves 1.5 ns for it.
set holds {}
foreach path_end [find_timing_paths -path_delay min -slack_max 0.02 -group_path_count 100 -endpoint_path_count 1] {
  set pin [[$path_end path] pin]
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup < 1.5} {
    puts [format "ECO close: %s misses hold by %.3f ns, but its setup slack of %.3f ns leaves no room" $name \
      [expr {-[$path_end slack] * 1e9}] $setup]
    continue
  }
  lappend holds [sta::sta_to_db_pin $pin]
}

# setup
# The resize stage upsizes drive-1 gates only where legalization keeps them within 10 um of their place, and buffers
# only gates that the library has in drive 1 alone. In release-9's reduced outline that left a path at -0.041 ns
# through buf_1 and buf_2 fanout buffers with 0.8 ns edges and a nand2b_2 driving 214 fF to its register. On every
# path within 0.02 ns of failing at slow, a buffer or inverter of drive 1 or 2 takes drive 4, and another gate
# whose output edge is slower than 0.5 ns takes the drive-4 cell of its family or, without one, a buf_8 behind it.
# A drive-1 register with such an edge takes drive 2: in release-13's reduced outline a MAC weight register drove
# 186 fF with a 1.17 ns edge, and the path through it stayed at -0.17 ns after every other repair.
set upsizes {}
set heavy {}
set registers {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0.02 -group_path_count 50 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set cell [[$inst getMaster] getName]
    if {$inst in $upsizes || $inst in $heavy || $inst in $registers || [regexp {^sg13g2_(dlh|slgcp)} $cell]} {
      continue
    }
    if {[regexp {^sg13g2_(sdf|df)} $cell]} {
      if {[regexp {_1$} $cell] && [get_property $pin slew_max] > 0.5} {
        lappend registers $inst
      }
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_[12]$} $cell]} {
      lappend upsizes $inst
    } elseif {[regexp {_[12]$} $cell] && [get_property $pin slew_max] > 0.5} {
      lappend heavy $inst
    }
  }
}

# clock edges
# The ECO gives the far sinks of a tree net one buffer at their centre. Where they are spread out, the one at the
# far end still sees a slow edge: in release-9 a snapshot register had 0.417 ns at slow (0.384 ns at typical,
# 150 ps allowed). Every register clock pin with more than 0.15 ns at slow gets a buffer of its own beside it.
set sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > 0.15} {
    lappend sinks [sta::sta_to_db_pin $pin]
  }
}

# late capture clocks
# In release-13's reduced outline the carry registers of tile 0's MAC were clocked 0.157 ns before the register
# that launches their 36-level paths from first_c, which still failed by 0.149 ns after every gate repair. A
# register that fails setup at slow while its clock arrives more than 0.1 ns before the launching register's gets
# one or two buf_1 in front of its clock pin. On release-14's reduced outline the 33 such buffers took 0.096 to
# 0.162 ns at slow and 0.037 to 0.056 ns at fast, so one buffer at 0.12 ns left carry_q[0] 0.020 ns short. Each
# buffer is taken as 0.095 ns to cover the miss and as 0.12 ns to keep the register clocked no more than 0.1 ns
# after its launching register. The delay also stays within the hold slack at fast of every data, scan and reset
# pin of the register less 0.05 ns, at 0.06 ns a buffer, and within the setup slack of the paths that the register
# launches less 0.1 ns, at 0.15 ns a buffer.
set skews {}
set sink_insts {}
foreach iterm $sinks {
  lappend sink_insts [$iterm getInst]
}
# Path ends are read whole before any property query, which can free them.
set late {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  if {![$path_end is_path_delay]} {
    lappend late [list [[$path_end path] pin] [expr {-[$path_end slack] * 1e9}] \
      [expr {[$path_end target_clk_delay] * 1e9}] [lrange [[$path_end path] pins] 1 end]]
  }
}
foreach candidate $late {
  lassign $candidate end miss capture pins
  set start ""
  foreach pin $pins {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      set start $pin
      break
    }
  }
  if {$start eq "" || ![regexp {^sg13g2_(sdf|df)} [get_property [get_cells -of_objects $start] ref_name]]} {
    continue
  }
  set lead [expr {[get_property $start arrival_max_rise] - $capture}]
  set cell [get_cells -of_objects $end]
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  if {$lead < 0.1 || ![regexp {^sg13g2_(sdf|df)} [get_property $cell ref_name]] || $inst in $sink_insts
      || [dict exists $skews $inst]} {
    continue
  }
  set hold 1e9
  set launch 1e9
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "CLK"} {
      continue
    } elseif {[get_property $pin direction] eq "input"} {
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    } else {
      set launch [expr {min($launch, [get_property $pin slack_max])}]
    }
  }
  set needed [expr {int(ceil($miss / 0.095))}]
  set count [expr {min(2, $needed, int(floor(($lead + 0.1) / 0.12)), int(floor(($hold - 0.05) / 0.06)),
    int(floor(($launch - 0.1) / 0.15)))}]
  if {$count < 1} {
    puts [format "ECO close: %s fails by %.3f ns with its clock %.3f ns early, but hold %.3f or launch %.3f ns\
      leaves no room for a clock delay" $name $miss $lead $hold $launch]
    continue
  }
  puts [format "ECO close: %s fails by %.3f ns with its clock %.3f ns early, %d clock buffers (hold %.3f, launch\
    %.3f ns)" $name $miss $lead $count $hold $launch]
  dict set skews $inst $count
}

# signal edges
# A driver whose load pins see more slew than the Liberty allows takes the four-drive cell of its family when there
# is one, and gets a buf_4 behind it otherwise.
set slow_drivers {}
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
foreach line [split $report \n] {
  if {![regexp {^(\S+/\S+)\s.*VIOLATED} $line -> name]} {
    continue
  }
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst ni $slow_drivers} {
      lappend slow_drivers $inst
    }
  }
}

remove_fillers
global_route -start_incremental
set count 0
foreach iterm $holds {
  insert_before $iterm sg13g2_dlygate4sd1_1 close_hold_$count
  puts "ECO close: delay cell close_hold_$count in front of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  incr count
}
set count 0
foreach iterm $sinks {
  insert_before $iterm sg13g2_buf_8 close_clock_$count
  puts "ECO close: clock buffer close_clock_$count in front of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  incr count
}
set count 0
dict for {inst buffers} $skews {
  set iterm [$inst findITerm CLK]
  for {set buffer 0} {$buffer < $buffers} {incr buffer} {
    insert_before $iterm sg13g2_buf_1 close_skew_$count
    incr count
  }
}
set count 0
foreach inst $slow_drivers {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  set stronger [regsub {_[0-9]+$} $cell _4]
  if {$stronger ne $cell && [[ord::get_db] findMaster $stronger] ne "NULL"} {
    replace_cell $name $stronger
    puts "ECO close: $name from $cell to $stronger"
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        set buffer [new_buffer sg13g2_buf_4 close_slew_$count [$inst getLocation]]
        set new_net [odb::dbNet_create $block close_slew_${count}_net]
        $iterm disconnect
        $iterm connect $new_net
        [$buffer findITerm A] connect $new_net
        [$buffer findITerm X] connect $net
        puts "ECO close: buffer close_slew_$count behind $name ($cell)"
        incr count
      }
    }
  }
}

foreach inst $registers {
  set cell [[$inst getMaster] getName]
  set stronger [regsub {_1$} $cell _2]
  if {[[ord::get_db] findMaster $stronger] ne "NULL"} {
    replace_cell [$inst getName] $stronger
    puts "ECO close: [$inst getName] from $cell to $stronger on a failing path"
  }
}

set count 0
foreach inst $upsizes {
  set cell [[$inst getMaster] getName]
  set stronger [regsub {_[0-9]+$} $cell _4]
  replace_cell [$inst getName] $stronger
  puts "ECO close: [$inst getName] from $cell to $stronger on a failing path"
}
foreach inst $heavy {
  set cell [[$inst getMaster] getName]
  set stronger [regsub {_[0-9]+$} $cell _4]
  if {[[ord::get_db] findMaster $stronger] ne "NULL"} {
    replace_cell [$inst getName] $stronger
    puts "ECO close: [$inst getName] from $cell to $stronger on a failing path"
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      set buffer [new_buffer sg13g2_buf_8 close_drive_$count [$inst getLocation]]
      set new_net [odb::dbNet_create $block close_drive_${count}_net]
      $iterm disconnect
      $iterm connect $new_net
      [$buffer findITerm A] connect $new_net
      [$buffer findITerm X] connect $net
      puts "ECO close: buffer close_drive_$count behind [$inst getName] ($cell) on a failing path"
      incr count
    }
  }
}

# legalization of the new and changed cells only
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

# new wires for the nets of every cell that is new, changed or moved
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

# notches
# Nets named here are routed again, for a Metal2 notch that the router leaves unflagged. Names belong to one
# netlist, so the list is empty until a layout of the current netlist shows such a notch.
set notched [dict create base {} reduced {}]
foreach name [dict get $notched $::env(FLOW_VARIANT)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO close: net $name to route again is not in this netlist"
  }
  dict set touched $name $net
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO close: [llength $holds] delay cells, [llength $sinks] clock buffers, [dict size $skews] late clocks,\
  [llength $slow_drivers] slow drivers,\
  [llength $upsizes] upsized and [llength $heavy] heavy gates and [llength $registers] registers on failing paths,\
  [dict size $touched] nets routed again"
source $::env(FASTROUTE_TCL)
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_eco_close.rpt]

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc [file join $::env(REPORTS_DIR) 6_eco_close_drc.rpt] -verbose 1
detailed_route {*}$route_args

# antennas
for {set repair 1} {$repair <= 3 && [check_antennas] > 0} {incr repair} {
  repair_antennas
  detailed_route {*}$route_args
}
if {[check_antennas] > 0} {
  error "ECO close: antenna violations remain after repair"
}
if {[drt::detailed_route_num_drvs] > 0} {
  error "ECO close: detailed routing left [drt::detailed_route_num_drvs] violations"
}
if {![design_is_routed -verbose]} {
  error "ECO close: the design has unrouted nets"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
file copy -force [file join $::env(RESULTS_DIR) 6_1_eco.sdc] [file join $::env(RESULTS_DIR) 6_1_fill.sdc]

# timing from a new extraction, scaled as sign-off scales it
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(CORNERS) factor {1.12 0.88} {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  set spef [file join $::env(OBJECTS_DIR) 6_eco_close_after_$corner.spef]
  write_spef $spef
  read_spef -corner $corner $spef
}
set after [figures]
puts "ECO close results"
puts [format "%-28s %10s %10s" "" before after]
foreach label {"setup WNS slow (ns)" "hold WNS fast (ns)" "max slew violations" "max capacitance violations"} \
    old $before new $after {
  puts [format "%-28s %10.3f %10.3f" $label $old $new]
}
report_checks -path_delay min -fields {cap slew fanout} -digits 3 -group_path_count 2
