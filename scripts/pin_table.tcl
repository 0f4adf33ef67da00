# signal pin placement of a database as CSV: port, layer, centre x and y in um
read_db $::env(DEMOD_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(DEMOD_PINS) w]
puts $out "port,layer,x_um,y_um"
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
  puts $out [format "%s,%s,%.3f,%.3f" [$bterm getName] [[$box getTechLayer] getName] $x $y]
  incr count
}
close $out
puts "$count pins written to $::env(DEMOD_PINS)"
