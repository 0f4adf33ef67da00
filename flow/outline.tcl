# Geometry shared by the floorplan hooks, in microns.
# The die is an L: a bounding box twice as wide as tall, less its south-west quarter.

namespace eval outline {
  variable channel 80.0
  variable back_gap 10.0
  variable stack_x 40.0
  variable south_column 200.0
  variable strip_share 0.07
  variable halo 5.0
}

proc outline::microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc outline::dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc outline::snap {value pitch} {
  return [expr {round(floor($value / $pitch + 1e-6) * $pitch * 1000) / 1000.0}]
}

proc outline::die {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [microns [$box xMax]] [microns [$box yMax]]]
}

# the one SRAM of a master whose instance name matches
proc outline::macro {master_name name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name named $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc outline::macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# the L core, from the full span of each row, since rows are cut at the macros
proc outline::core_area {} {
  set spans [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set key [$box yMin]
    if {[dict exists $spans $key]} {
      lassign [dict get $spans $key] low high height
      dict set spans $key [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}] $height]
    } else {
      dict set spans $key [list [$box xMin] [$box xMax] [$box dy]]
    }
  }
  set area 0.0
  dict for {key span} $spans {
    lassign $span low high height
    set area [expr {$area + [microns [expr {$high - $low}]] * [microns $height]}]
  }
  return $area
}

proc outline::macro_area {} {
  set area 0.0
  foreach inst [macros] {
    set box [$inst getBBox]
    set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
  return $area
}

# width of the east strip that the reduced outline removes
proc outline::strip_width {} {
  variable strip_share
  lassign [die] width height
  set core [[ord::get_db_block] getCoreArea]
  set free [expr {[core_area] - [macro_area]}]
  return [expr {$strip_share * $free / [microns [$core dy]]}]
}

# the two macro stacks, from the top: {instance pattern, master, orientation}
proc outline::stacks {} {
  set two_port RM_IHPSG13_2P_256x32_c2_bm_bist
  set one_port RM_IHPSG13_1P_64x64_c2_bm_bist
  return [list \
    west [list \
      [list *u_align_xp_main* $two_port R0] \
      [list *u_align_xp_div* $two_port MX] \
      [list *u_snap_0* $one_port R0] \
      [list *u_snap_1* $one_port MX]] \
    south [list \
      [list *u_align_cp_main* $two_port R0] \
      [list *u_align_cp_div* $two_port MX] \
      [list *u_snap_2* $one_port R0] \
      [list *u_snap_3* $one_port MX]]]
}
