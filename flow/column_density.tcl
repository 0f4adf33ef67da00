source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set die_height [lindex [outline::die] 1]
set quarter_height [expr {$die_height / 2.0}]

# column between the notch and the south stack
set stack_west {}
foreach inst [outline::macros] {
  set box [$inst getBBox]
  if {[outline::microns [$box yMin]] < $quarter_height} {
    set x [outline::microns [$box xMin]]
    if {$stack_west eq "" || $x < $stack_west} {
      set stack_west $x
    }
  }
}
if {$stack_west eq ""} {
  error "no macro of the south stack found"
}

# The column is the only placeable area beside the south stack. In the reduced outline the placer filled it to
# 68 % with the whole tap bank of tile 0 (511 of 512 flops), away from its MAC unit, and the tap nets that then
# crossed the column northwards overflowed global routing at the stack's west end. A soft blockage with a
# density limit is read by global placement alone, so the column keeps room for the co-polar input logic and
# the SRAM pin logic, and detailed placement and repair may still place cells there.
set core [$block getCoreArea]
set density $::env(DEMOD_COLUMN_DENSITY)
set blockage [odb::dbBlockage_create $block [outline::dbu $die_height] [$core yMin] \
  [outline::dbu [expr {$stack_west - $outline::halo}]] [outline::dbu $quarter_height]]
$blockage setSoft
$blockage setMaxDensity $density
puts [format "column %.2f %.2f %.2f %.2f at %s %% density" $die_height [outline::microns [$core yMin]] \
  [expr {$stack_west - $outline::halo}] $quarter_height $density]
