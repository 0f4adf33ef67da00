source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set die_height [lindex [outline::die] 1]
set quarter_height [expr {$die_height / 2.0}]
set site_width 0.48
set row_height 3.78

# stack height from the LEF sizes
proc stack_height {stack} {
  set height 0.0
  foreach entry $stack {
    lassign $entry pattern master_name
    set master [[ord::get_db] findMaster $master_name]
    set height [expr {$height + [outline::microns [$master getHeight]]}]
  }
  return [expr {$height + 2 * $outline::channel + $outline::back_gap}]
}

# Each stack is two facing pairs, back to back, centred in its quarter with its top on a row boundary.
# The macro heights are multiples of the manufacturing grid, so channels and gaps keep their exact widths.
# R0 puts the bottom pin edge down and MX puts it up, so the upper macro of a pair faces its channel from above and the lower one from below.
set channels {}
set stack_boxes {}
foreach {side stack} [outline::stacks] {
  set height [stack_height $stack]
  set spare [expr {($quarter_height - $height) / 2.0}]
  if {$spare < $outline::halo + $row_height} {
    error "the $side stack of [format %.1f $height] um does not fit a quarter of [format %.1f $quarter_height] um"
  }
  if {$side eq "west"} {
    set x [expr {$outline::stack_x}]
    set top [expr {$die_height - $spare}]
  } else {
    # Only Metal5 crosses the macros, and it runs east to west, so every net from the south stack's channels to the
    # north leaves through the column between the notch and the stack. The column's width follows from those nets.
    # It counts from the base outline's notch edge (x = H), so that the reduced outline keeps the macros in place.
    set x [expr {$die_height + $outline::south_column}]
    set top [expr {$quarter_height - $spare}]
  }
  set x [outline::snap $x $site_width]
  set top [outline::snap $top $row_height]
  set stack_top $top
  set stack_right $x
  set index 0
  foreach entry $stack {
    lassign $entry pattern master_name orientation
    set inst [outline::macro $master_name $pattern]
    set master [$inst getMaster]
    set height [outline::microns [$master getHeight]]
    set stack_right [expr {max($stack_right, $x + [outline::microns [$master getWidth]])}]
    set y [expr {round(($top - $height) * 1000) / 1000.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s %s at %.2f %.2f" [$inst getName] $orientation $x $y]
    if {$index % 2 == 0} {
      set channel_top $y
      set top [expr {$y - $outline::channel}]
    } else {
      set width [outline::microns [$master getWidth]]
      lappend channels [list $x [expr {$y + $height}] [expr {$x + $width}] $channel_top]
      set top [expr {$y - $outline::back_gap}]
    }
    incr index
  }
  lappend stack_boxes [list $side $x [expr {$top + $outline::back_gap}] $stack_right $stack_top]
}

# legality
# Every macro must lie inside the L core, clear of the notch and of every other macro, halos included.
set core [$block getCoreArea]
set notch_x [outline::dbu $die_height]
set notch_y [outline::dbu $quarter_height]
set halo [outline::dbu $outline::halo]
set placed [outline::macros]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "[$inst getName] is not placed by the floorplan"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] < $notch_x && [$box yMin] < $notch_y} {
    error "[$inst getName] lies in the notch"
  }
  foreach other $placed {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] + 2 * $halo && [$other_box xMin] < [$box xMax] + 2 * $halo &&
        [$box yMin] < [$other_box yMax] + 2 * $halo && [$other_box yMin] < [$box yMax] + 2 * $halo} {
      error "[$inst getName] and [$other getName] overlap, halos included"
    }
  }
}

# halos
foreach inst [outline::macros] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# channels
# The placer would fill the channels with unrelated logic and choke their mouths, so each carries a soft blockage.
# Only the registers and pointers of its own pair are placed there, by their connections to the macro pins.
foreach channel $channels {
  lassign $channel x_low y_low x_high y_high
  set blockage [odb::dbBlockage_create $block [outline::dbu $x_low] [outline::dbu [expr {$y_low + $outline::halo}]] \
    [outline::dbu $x_high] [outline::dbu [expr {$y_high - $outline::halo}]]]
  $blockage setSoft
  puts [format "channel %.2f %.2f %.2f %.2f" $x_low $y_low $x_high $y_high]
}

# strips between the stacks and the core's edges
# A cell there could reach the rest of the block only along the strip, so the strips are left to routing.
# The south stack's upper side faces the open north-east quarter and keeps its rows.
foreach stack_box $stack_boxes {
  lassign $stack_box side x_low y_low x_high y_high
  set x_low [expr {$x_low - $outline::halo}]
  set x_high [expr {$x_high + $outline::halo}]
  set floor [expr {$side eq "west" ? $quarter_height : 0.0}]
  odb::dbBlockage_create $block [outline::dbu $x_low] [outline::dbu $floor] [outline::dbu $x_high] [outline::dbu $y_low]
  if {$side eq "west"} {
    odb::dbBlockage_create $block [outline::dbu $x_low] [outline::dbu $y_high] [outline::dbu $x_high] [outline::dbu $die_height]
  }
  puts [format "stack %s %.2f %.2f %.2f %.2f" $side $x_low $y_low $x_high $y_high]
}

# tie cells beside the macro pins
# The fanout repair gives each of the 2,008 tied SRAM inputs its own tie cell, which the soft blockage pushes out
# to the channel ends. Up to eight neighbouring pins of one level (the library's fanout limit) share one tie cell
# instead, fixed in the first row beyond the halo.
set tie_pins [dict create sg13g2_tielo L_LO sg13g2_tiehi L_HI]
set db [ord::get_db]
set tie_count 0
set tied_count 0
foreach inst [outline::macros] {
  set box [$inst getBBox]
  set pins_down [expr {[$inst getOrient] eq "R0"}]
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![dict exists $tie_pins [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    dict lappend groups [[$driver getMaster] getName] [list $pin_x $iterm]
    $iterm disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    incr tied_count
  }

  # the row next to the pin edge
  set row {}
  foreach candidate [$block getRows] {
    set row_box [$candidate getBBox]
    if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} {
      continue
    }
    if {$pins_down && [$row_box yMax] <= [$box yMin] - $halo} {
      if {$row eq "" || [$row_box yMax] > [[$row getBBox] yMax]} {
        set row $candidate
      }
    } elseif {!$pins_down && [$row_box yMin] >= [$box yMax] + $halo} {
      if {$row eq "" || [$row_box yMin] < [[$row getBBox] yMin]} {
        set row $candidate
      }
    }
  }
  if {$row eq ""} {
    error "no row beside the pins of [$inst getName]"
  }
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]

  # A group also ends where the next pin lies over 50 um away, so that no tie net runs along the channel.
  set reach [outline::dbu 50.0]
  set chunks {}
  dict for {master_name pins} $groups {
    set chunk {}
    foreach pin [concat [lsort -real -index 0 $pins] {{}}] {
      if {[llength $chunk] && ($pin eq "" || [llength $chunk] == 8 || [lindex $pin 0] - [lindex $chunk 0 0] > $reach)} {
        lappend chunks [list [expr {([lindex $chunk 0 0] + [lindex $chunk end 0]) / 2}] $master_name $chunk]
        set chunk {}
      }
      if {$pin ne ""} {
        lappend chunk $pin
      }
    }
  }
  set cursor [$row_box xMin]
  foreach chunk [lsort -real -index 0 $chunks] {
    lassign $chunk centre master_name pins
    set master [$db findMaster $master_name]
    set width [$master getWidth]
    set x [expr {[$row_box xMin] + int(($centre - $width / 2 - [$row_box xMin]) / $site) * $site}]
    set x [expr {max($x, $cursor)}]
    set cursor [expr {$x + $width}]
    set tie [odb::dbInst_create $block $master "sram_tie_$tie_count"]
    # The net takes a name of its own, because a SPEF node "sram_tie_N:1" would name a pin of an instance of the
    # same name.
    set net [odb::dbNet_create $block "sram_tie_net_$tie_count"]
    $tie setOrient [$row getOrient]
    $tie setLocation $x [$row_box yMin]
    $tie setPlacementStatus FIRM
    [$tie findITerm [dict get $tie_pins $master_name]] connect $net
    foreach pin $pins {
      [lindex $pin 1] connect $net
    }
    incr tie_count
  }
  if {$cursor > [$box xMax] + $halo} {
    error "tie cells of [$inst getName] run past the macro"
  }
}
puts "$tied_count tied SRAM pins on $tie_count tie cells"
