# constraints against the built tree
# The scan swap in the floorplan deletes the synchronizer pins that the crossing exceptions name, which leaves
# those exceptions on whole clocks: every path a 7.5 ns maximum delay and no hold check anywhere. They are
# removed before the constraints are read again, now with port budgets from the registers' mean clock arrival.
foreach from [list [get_clocks clk_core] [get_clocks clk_xpol] [all_clocks] [get_ports {rst_core_n rst_xpol_n}]] {
  unset_path_exceptions -from $from
  unset_path_exceptions -hold -from $from
}
set ::clock_tree_built 1
source $::env(DEMOD_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# registers on upper tree nets
# The tree builder hangs a few registers straight on an upper net of the register tree, next to the buffers of the
# next level, so they miss a cell of about 0.12 ns and are the earliest sinks of every layout (skew-1). Each such
# group is moved behind a buffer of its own at the group's centre.
set levelled 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_*_clk_core_regs [$net getName]]
      || [string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] || [[$iterm getInst] isBlock] || [string match sg13g2_slgcp* $master]} {
      continue
    }
    if {[string match sg13g2_buf_* $master]} {
      incr buffers
    } else {
      lappend registers $iterm
    }
  }
  if {![llength $registers] || !$buffers} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set name clock_level_buffer_[incr levelled]
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_16] $name]
  $buffer setLocation [expr {int($sum_x / [llength $registers])}] [expr {int($sum_y / [llength $registers])}]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $branch setSigType CLOCK
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
}
puts "$levelled register groups on upper tree nets behind buffers of their own"
estimate_parasitics -placement

# early SRAM clocks
# An SRAM holds its data inputs 1.05 ns after its clock at the slow corner (0.41 ns at the fast one) and reads in
# 5.15 ns, so its clock runs 1.0 ns ahead of the registers' mean at the slow corner. The register clock-to-output
# delay then covers the hold time without hold buffers, and the read path gains the same 1.0 ns. The inputs'
# setup has several nanoseconds to spare. Each SRAM clock pin gets a buffer beside the tree buffer whose arrival,
# plus about 0.3 ns for two buffers and their wire, comes closest to that target, and a second buffer in front of
# the pin, so that the branch's long wire is driven by a standard cell and the pin sees a short stub. Distance to
# the macro counts 0.05 ns per 100 um, so that the chosen tap lies near the stack.
proc tree_taps {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set taps [list [list $net {} 0.0]]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]
          || [string match sram_clock_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm X]
      if {[$output getNet] eq "NULL"} {
        continue
      }
      set arrival [get_property [get_pins "[$inst getName]/X"] arrival_max_rise]
      lappend taps [list [$output getNet] $inst $arrival]
      lappend nets [$output getNet]
    }
  }
  return $taps
}

proc distance {box iterm} {
  lassign [$iterm getAvgXY] found x y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($units)}]
}

# get_property reads arrivals only from an updated timing graph
report_worst_slack -max
set block [ord::get_db_block]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin clock
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set target [expr {[mean_clock_arrival $clock slow] - 1.0}]
  set best {}
  foreach tap [tree_taps $clock] {
    lassign $tap net driver arrival
    if {$driver eq ""} {
      set far [distance [[lindex [$net getBTerms] 0] getBBox] $iterm]
    } else {
      set far [distance [$driver getBBox] $iterm]
    }
    set cost [expr {abs($arrival + 0.19 + 0.00036 * $far - $target) + 0.0001 * $far}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $driver $arrival]
    }
  }
  lassign $best cost net driver arrival
  if {$driver eq ""} {
    set anchor [$iterm getBBox]
  } else {
    set anchor [$driver getBBox]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "sram_clock_buffer_$index"]
  $buffer setLocation [$anchor xMin] [$anchor yMin]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block "sram_clock_$index"]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch

  # the pin buffer, 8 um in front of the pin edge
  set macro_box [$inst getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set step [expr {[$block getDbUnitsPerMicron] * 8}]
  set front_y [expr {[$inst getOrient] eq "R0" ? [$macro_box yMin] - $step : [$macro_box yMax] + $step}]
  set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "sram_clock_pin_buffer_$index"]
  $pin_buffer setLocation $pin_x $front_y
  $pin_buffer setPlacementStatus PLACED
  set stub [odb::dbNet_create $block "sram_clock_pin_$index"]
  $stub setSigType CLOCK
  [$pin_buffer findITerm A] connect $branch
  [$pin_buffer findITerm X] connect $stub
  $iterm connect $stub
  puts [format "%s/%s on %s, tap arrival %.3f ns, target %.3f ns" $inst_name $pin [$net getName] $arrival $target]
  incr index
}
estimate_parasitics -placement

# registers west of the west stack
# The leaf buffers in the strip between the core's west edge and the west stack are driven across the stack, and
# their registers were the latest sinks of both outlines (skew-2). After the tree they are driven by a branch of
# their own instead: a buffer beside the tree net whose arrival, with the branch's delay, comes closest to the
# register mean, and strip buffers of at most eight leaf buffers each, at their leaves' centre.
report_worst_slack -max
set units [$block getDbUnitsPerMicron]
set west_edge ""
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [[$inst getBBox] xMin] < [[$block getDieArea] dy]} {
    set x [[$inst getBBox] xMin]
    set west_edge [expr {$west_edge eq "" ? $x : min($west_edge, $x)}]
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk_core_regs [$inst getName]] || [[$inst getBBox] xMax] > $west_edge} {
    continue
  }
  lassign [[$inst findITerm A] getAvgXY] found x y
  lappend leaves [list $y $inst]
}
if {[llength $leaves]} {
  set sum_x 0
  set sum_y 0
  foreach leaf $leaves {
    lassign [[[lindex $leaf 1] findITerm A] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {int($sum_x / [llength $leaves])}]
  set centre_y [expr {int($sum_y / [llength $leaves])}]
  set target [mean_clock_arrival clk_core slow]
  set best {}
  foreach tap [tree_taps clk_core] {
    lassign $tap net driver arrival
    if {$driver eq ""} {
      continue
    }
    set box [$driver getBBox]
    set far [expr {(abs([$box xMin] - $centre_x) + abs([$box yMin] - $centre_y)) / double($units)}]
    set cost [expr {abs($arrival + 0.31 + 0.00036 * $far - $target) + 0.0001 * $far}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net $driver $arrival]
    }
  }
  lassign $best cost net driver arrival
  set box [$driver getBBox]
  set tap_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_west_strip_tap]
  $tap_buffer setLocation [$box xMin] [$box yMin]
  $tap_buffer setPlacementStatus PLACED
  set trunk [odb::dbNet_create $block clock_west_strip_trunk]
  $trunk setSigType CLOCK
  [$tap_buffer findITerm A] connect $net
  [$tap_buffer findITerm X] connect $trunk
  set leaves [lsort -real -index 0 $leaves]
  set groups [expr {([llength $leaves] + 7) / 8}]
  set size [expr {([llength $leaves] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $leaves [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach leaf $members {
      lassign [[[lindex $leaf 1] findITerm A] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set strip_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clock_west_strip_$group]
    $strip_buffer setLocation [expr {int($sum_x / [llength $members])}] [expr {int($sum_y / [llength $members])}]
    $strip_buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clock_west_strip_${group}_net]
    $branch setSigType CLOCK
    [$strip_buffer findITerm A] connect $trunk
    [$strip_buffer findITerm X] connect $branch
    foreach leaf $members {
      set input [[lindex $leaf 1] findITerm A]
      $input disconnect
      $input connect $branch
    }
  }
  puts [format "%d leaf buffers west of the west stack behind %d strip buffers, tap %s at %.3f ns, target %.3f ns" \
    [llength $leaves] $groups [$net getName] $arrival $target]
  estimate_parasitics -placement
}

# scan enable and shift paths in repair
# The functional constraints hold scan_en low, so placement left its net of some 5,800 loads unbuffered and the
# chain links untimed. Releasing it here buffers that net and lets hold repair cover the links, which the shift
# mode checks at the same edges. Setup is repaired with scan_en held low, because at the functional period its
# buffered net fails on some 4,600 scan enable pins that the shift mode times at 20 ns.
unset_case_analysis [get_ports scan_en]
repair_design_helper

set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# worst slack by group at each corner
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    puts "$check at the $corner corner"
    report_checks -path_delay $delay -scenes $corner -format slack_only
  }
}
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
