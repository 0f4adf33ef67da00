set utilization_target 50.0
set utilization_window 4.0
set strip_share 0.07
set channel_height 80.0
set max_routing_layer Metal5
set scan_chains 8

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set faults {}

proc fault {message {item ""}} {
  global faults
  lappend faults [list $message $item]
  puts "FAIL $message"
}

# misses that signoff/pending lists under this check's key, one item to a line
set pending_items {}
set pending_file [file join $project_dir signoff pending]
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^check-floorplan\s+(\S+)} $line -> item]} {
      lappend pending_items $item
    }
  }
  close $handle
}

proc figure {name value} {
  puts [format "FIGURE %s %s" $name $value]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

read_db $::env(DEMOD_ODB)
if {[info exists ::env(DEMOD_CASE)] && $::env(DEMOD_CASE) ne ""} {
  puts "applying [file tail $::env(DEMOD_CASE)]"
  source $::env(DEMOD_CASE)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
# The base outline is twice as wide as tall. The reduced one is narrower by the east strip, with the notch in place.
set base_width [expr {2.0 * $die_height}]
set reduced [expr {$die_width < $base_width - 0.01}]
set corner_x $die_height
set corner_y [expr {$die_height / 2.0}]
figure die_width_um $die_width
figure die_height_um $die_height

# outline
set points {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$vertices size]} {incr index} {
  set point [$vertices get $index]
  set vertex [list [microns [$point getX]] [microns [$point getY]]]
  if {$vertex ni $points} {
    lappend points $vertex
  }
}
figure die_vertices [llength $points]
if {$die_width > $base_width + 0.01} {
  fault "bounding box is $die_width by $die_height um, wider than twice its height"
}
foreach expected [list [list $corner_x 0.0] [list $corner_x $corner_y] [list 0.0 $corner_y]] {
  set found 0
  foreach point $points {
    if {abs([lindex $point 0] - [lindex $expected 0]) < 0.01 && abs([lindex $point 1] - [lindex $expected 1]) < 0.01} {
      set found 1
    }
  }
  if {!$found} {
    fault "die outline has no vertex at $expected, so the south-west quarter is not notched"
  }
}

# areas
# Rows are cut at the macros, so the L core is taken from each row's full span.
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [$box yMin]
  if {[dict exists $spans $key]} {
    lassign [dict get $spans $key] low high height
    dict set spans $key [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}] $height]
  } else {
    dict set spans $key [list [$box xMin] [$box xMax] [$box dy]]
  }
}
set core_area 0.0
dict for {key span} $spans {
  lassign $span low high height
  set core_area [expr {$core_area + [microns [expr {$high - $low}]] * [microns $height]}]
}
set macro_area 0.0
set cell_area 0.0
set cells 0
set macros {}
set in_notch {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  if {[microns [$box xMin]] < $corner_x && [microns [$box yMin]] < $corner_y} {
    lappend in_notch [$inst getName]
  }
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE" && ![string match sg13g2_decap* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {$core_area - $macro_area}]
set core_height [microns [[$block getCoreArea] dy]]
set base_free_area [expr {$free_area + ($base_width - $die_width) * $core_height}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set base_utilization [expr {100.0 * $cell_area / $base_free_area}]
set strip [expr {$strip_share * $base_free_area / $core_height}]
figure core_area_um2 [format %.0f $core_area]
figure macro_area_um2 [format %.0f $macro_area]
figure free_area_um2 [format %.0f $free_area]
figure placed_cells $cells
figure cell_area_um2 [format %.0f $cell_area]
figure utilization_pct [format %.2f $utilization]
figure base_utilization_pct [format %.2f $base_utilization]
figure reduced_utilization_pct [format %.2f [expr {$base_utilization / (1.0 - $strip_share)}]]
figure strip_width_um [format %.2f $strip]
if {abs($base_utilization - $utilization_target) > $utilization_window} {
  fault [format "utilization %.2f%% of the base free area is outside %.0f%% +/- %.0f" $base_utilization \
    $utilization_target $utilization_window] utilization
}
if {$reduced} {
  figure removed_strip_um [format %.2f [expr {$base_width - $die_width}]]
  if {abs($base_width - $die_width - $strip) > 0.48} {
    fault [format "the reduced outline removes %.2f um, not the strip of %.2f um" [expr {$base_width - $die_width}] $strip]
  }
}

# notch
figure cells_in_notch [llength $in_notch]
if {[llength $in_notch]} {
  fault "[llength $in_notch] instances lie in the notch, first [lindex $in_notch 0]"
}

# macros
set plan {
  *u_align_xp_main* {R0 west} *u_align_xp_div* {MX west} *u_snap_0* {R0 west} *u_snap_1* {MX west}
  *u_align_cp_main* {R0 south} *u_align_cp_div* {MX south} *u_snap_2* {R0 south} *u_snap_3* {MX south}
}
figure macros [llength $macros]
if {[llength $macros] != 8} {
  fault "[llength $macros] macros, not 8"
}
set stacks [dict create west {} south {}]
dict for {pattern expected} $plan {
  lassign $expected orientation quarter
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fault "[llength $found] macros match $pattern"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set x_low [microns [$box xMin]]
  set y_low [microns [$box yMin]]
  set x_high [microns [$box xMax]]
  set y_high [microns [$box yMax]]
  puts [format "macro %-40s %s %s at %.2f %.2f" [$inst getName] [$inst getOrient] [$inst getPlacementStatus] $x_low $y_low]
  if {[$inst getOrient] ne $orientation} {
    fault "[$inst getName] is [$inst getOrient], planned $orientation"
  }
  # odb calls DEF's FIXED status FIRM
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fault "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {$quarter eq "west"} {
    set inside [expr {$x_low >= 0 && $x_high <= $corner_x && $y_low >= $corner_y && $y_high <= $die_height}]
  } else {
    set inside [expr {$x_low >= $corner_x && $x_high <= $die_width && $y_low >= 0 && $y_high <= $corner_y}]
  }
  if {!$inside} {
    fault "[$inst getName] lies outside the $quarter stack's quarter"
  }
  if {$x_high > $base_width - $strip} {
    fault "[$inst getName] reaches into the east strip"
  }
  dict lappend stacks $quarter [list $y_low $y_high $x_low $x_high [$inst getName]]
}

# channels
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
set channels 0
set channel_boxes {}
dict for {quarter stack} $stacks {
  set stack [lsort -real -decreasing -index 0 $stack]
  foreach {upper lower} $stack {
    if {$lower eq ""} {
      continue
    }
    set gap [expr {[lindex $upper 0] - [lindex $lower 1]}]
    if {abs($gap - $channel_height) > 0.5} {
      fault [format "channel between %s and %s is %.2f um, planned %.0f" [lindex $upper 4] [lindex $lower 4] $gap $channel_height]
    }
    set covered 0.0
    foreach box $soft {
      lassign $box x_low y_low x_high y_high
      set width [expr {min($x_high, [lindex $upper 3]) - max($x_low, [lindex $upper 2])}]
      set height [expr {min($y_high, [lindex $upper 0]) - max($y_low, [lindex $lower 1])}]
      if {$width > 0 && $height > 0} {
        set covered [expr {$covered + $width * $height}]
      }
    }
    lappend channel_boxes [list [lindex $upper 2] [lindex $lower 1] [lindex $upper 3] [lindex $upper 0]]
    set share [expr {$covered / (([lindex $upper 3] - [lindex $upper 2]) * $gap)}]
    if {$share < 0.5} {
      fault [format "channel under %s is %.0f%% covered by soft blockages" [lindex $upper 4] [expr {100 * $share}]]
    }
    incr channels
  }
}
figure channels $channels
set channel_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach channel $channel_boxes {
    lassign $channel x_low y_low x_high y_high
    if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
      incr channel_cells
    }
  }
}
figure cells_in_channels $channel_cells
if {$channels != 4} {
  fault "$channels channels between facing macros, not 4"
}

# pins: edge, layer and window for each group
set pin_plan [list \
  notch_north Metal4 {cp_main_*} \
  notch_east Metal3 {clk_core rst_core_n cp_div_*} \
  north Metal4 {xp_* clk_xpol rst_xpol_n scan_* cfg_* steer_*} \
  east Metal3 {soft_*}]
set counts [dict create north 0 east 0 notch_north 0 notch_east 0]
set soft_y {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  incr pins
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fault "port $name has [llength $bpins] pins"
    continue
  }
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
  if {abs($y - $die_height) < 1.0} {
    set edge north
  } elseif {abs($x - $die_width) < 1.0} {
    set edge east
  } elseif {abs($y - $corner_y) < 1.0 && $x < $corner_x} {
    set edge notch_north
  } elseif {abs($x - $corner_x) < 1.0 && $y < $corner_y} {
    set edge notch_east
  } else {
    set edge none
  }
  set planned ""
  foreach {plan_edge plan_layer patterns} $pin_plan {
    foreach pattern $patterns {
      if {$planned eq "" && [string match $pattern $name]} {
        set planned $plan_edge
        set planned_layer $plan_layer
      }
    }
  }
  if {$planned eq ""} {
    fault "port $name is in no pin group"
    continue
  }
  if {$edge ne $planned} {
    fault [format "port %s lies at %.2f %.2f on edge %s, planned %s" $name $x $y $edge $planned]
    continue
  }
  dict incr counts $edge
  if {$layer ne $planned_layer} {
    fault "port $name is on $layer, planned $planned_layer"
  }
  if {$edge eq "north" && $x > $base_width - $strip - 50.0} {
    fault [format "port %s at x = %.2f lies east of the strip's margin" $name $x]
  }
  if {$edge eq "notch_north" && $x < $corner_x - 150.0} {
    fault [format "port %s at x = %.2f is over 150 um from the inner corner" $name $x]
  }
  if {[regexp {^(xp_|clk_xpol|rst_xpol_n)} $name] && ($x < 865.0 || $x > $corner_x)} {
    fault [format "port %s at x = %.2f lies outside the cross-polar window" $name $x]
  }
  if {$edge eq "east"} {
    lappend soft_y $y
  }
}
figure pins $pins
dict for {edge count} $counts {
  figure pins_$edge $count
}
if {$pins != 183} {
  fault "$pins ports, not 183"
}
if {[llength $soft_y]} {
  set middle [expr {([tcl::mathfunc::min {*}$soft_y] + [tcl::mathfunc::max {*}$soft_y]) / 2.0}]
  figure soft_centre_um [format %.2f $middle]
  if {abs($middle - $corner_y) > 5.0} {
    fault [format "soft symbol pins are centred on y = %.2f, not %.2f" $middle $corner_y]
  }
}

# routing layers
set config [read [open [file join $project_dir flow config.mk]]]
if {![regexp -line {^export MAX_ROUTING_LAYER = (\S+)$} $config -> layer] || $layer ne $max_routing_layer} {
  fault "flow settings do not hold signal routing to $max_routing_layer"
}
set top_level [[[[ord::get_db] getTech] findLayer $max_routing_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
          incr above
        }
      }
    }
  }
}
figure signal_shapes_above_top_layer $above
if {$above} {
  fault "$above signal shapes lie above $max_routing_layer"
}

# scan
set scan_settings [read [open [file join $project_dir flow scan.tcl]]]
if {![regexp {set_dft_config[^\n]*-max_chains (\d+)} $scan_settings -> declared] || $declared != $scan_chains} {
  fault "the scan settings do not declare $scan_chains chains"
} else {
  figure scan_chains_declared $declared
}
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s?dfr} $master] || [regexp {^sg13g2_s?dfbb} $master]} {
    incr flops
    if {[string match sg13g2_sdf* $master]} {
      incr scan_flops
    }
  }
}
figure flops $flops
figure scan_flops $scan_flops
if {$flops == 0 || $scan_flops != $flops} {
  fault "$scan_flops of $flops flops are scan flops"
}

# A fault that signoff/pending lists stays open, and any other fails the check.
set open 0
foreach entry $faults {
  lassign $entry message item
  if {$item ne "" && $item in $pending_items} {
    puts "OPEN $item: listed in signoff/pending"
    incr open
  }
}
if {[llength $faults] > $open} {
  puts "FLOORPLAN CHECK FAILED: [llength $faults] faults, $open of them listed in signoff/pending"
  exit 1
}
if {$open} {
  puts "FLOORPLAN CHECK OPEN: $open faults listed in signoff/pending"
  exit 0
}
puts "FLOORPLAN CHECK PASSED"
