set flow_dir [file dirname [info script]]
source [file join $flow_dir outline.tcl]
set block [ord::get_db_block]
set die_height [lindex [outline::die] 1]

# notch
# The die is drawn as an L, which leaves the notch without rows. The obstructions keep routing and the grid out of it too.
set notch [list 0 0 [outline::dbu $die_height] [outline::dbu [expr {$die_height / 2.0}]]]
odb::dbBlockage_create $block {*}$notch
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

source [file join $flow_dir macros.tcl]
source [file join $flow_dir scan.tcl]
# SRAM pin flops held through global placement, where the flow settings ask for it
if {[info exists ::env(DEMOD_HOLD_SRAM_FLOPS)] && $::env(DEMOD_HOLD_SRAM_FLOPS)} {
  source [file join $flow_dir held_cells.tcl]
}
