# signal pin placement of a database as CSV: port, edge, layer, centre x and y in um
read_db $::env(DEMOD_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($units)}]
set die_height [expr {[[$block getDieArea] yMax] / double($units)}]
set out [open $::env(DEMOD_PINS) w]
puts $out "port,edge,layer,x_um,y_um"
set count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    error "port [$bterm getName] has [llength $boxes] pin shapes"
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]

  # the notch edges lie at x = H and y = H/2
  if {abs($y - $die_height) < 1.0} {
    set edge north
  } elseif {abs($x - $die_width) < 1.0} {
    set edge east
  } elseif {abs($y - $die_height / 2.0) < 1.0 && $x < $die_height} {
    set edge notch_north
  } elseif {abs($x - $die_height) < 1.0 && $y < $die_height / 2.0} {
    set edge notch_east
  } else {
    error "port [$bterm getName] lies on no edge"
  }
  puts $out [format "%s,%s,%s,%.3f,%.3f" [$bterm getName] $edge [[$box getTechLayer] getName] $x $y]
  incr count
}
close $out
puts "$count pins written to $::env(DEMOD_PINS)"
