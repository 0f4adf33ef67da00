# setup repair of the placed netlist, with ideal clocks
# The placer's fanout buffers are its smallest, and on the sequencer's paths they cost over half a nanosecond.
# Sizing them, with a few new buffers, closes setup before the clock tree is built.
repair_timing -setup -setup_margin 0 -repair_tns 100
report_worst_slack -max
report_tns


# cells in the notch
# Repair can put a buffer of a long wire deep inside the notch, where the detailed placer finds no free row within
# its reach (DPL-0036 on one sg13g2_buf_4 290 um inside it). Cells in the notch's blockage, which holds the die's
# lower left corner, are moved to its nearer side inside the core, and the detailed placer legalizes them from there.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || [$box xMin] > [$die xMin] || [$box yMin] > [$die yMin]} {
    continue
  }
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || $x >= [$box xMax] || $y >= [$box yMax]} {
      continue
    }
    set up [expr {[$box yMax] - $y}]
    set right [expr {[$box xMax] - $x}]
    if {$up <= $right} {
      $inst setLocation $x [$box yMax]
    } else {
      $inst setLocation [$box xMax] $y
    }
    puts [format "moved %s out of the notch by %.1f um" [$inst getName] [expr {min($up, $right) / double([$block getDbUnitsPerMicron])}]]
  }
}
