# clock skew and insertion delay at every register and SRAM clock pin, each clock at each corner
# Run on its own with DEMOD_ODB set (parasitics from the extracted SPEF beside it, else estimated from global
# routes or placement), or sourced in a flow session that already holds the design and its constraints.
if {[info exists ::env(DEMOD_ODB)]} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  define_corners slow fast
  read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty -corner slow $srams/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $srams/${macro}_fast_1p32V_m55C.lib
  }
  read_db $::env(DEMOD_ODB)
  set ::clock_tree_built 1
  read_sdc constraints/demod_func.sdc
  source $platform/setRC.tcl
  # a routed database is read with the parasitics that the final report extracted beside it
  set spef [file rootname $::env(DEMOD_ODB)].spef
  if {[file exists $spef]} {
    read_spef $spef
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
set_propagated_clock [all_clocks]

# late arrival of the rising clock edge at a pin, {clock {corner ns}}
# The corner and the clock are the second and fourth words of a path's tag.
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [split [$path tag]]
    if {[lrange $tag 5 6] ne {(clock prop)}} {
      continue
    }
    set corner [lindex $tag 1]
    set clock [lindex $tag 3]
    set time [expr {[$path arrival] * 1e9}]
    if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
      dict set found $clock $corner $time
    }
  }
  $paths finish
  return $found
}

# registers and SRAM clock pins
# Clock gates are part of the tree, not its sinks, so they are left out.
set registers {}
set srams {}
report_worst_slack -max -digits 3
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  set cell [get_name [$inst cell]]
  if {[string match sg13g2_slgcp* $cell]} {
    continue
  }
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  if {$db_inst ne "NULL" && [$db_inst isBlock]} {
    if {[string match *BIST* [get_name $pin]]} {
      continue
    }
    lappend srams $pin
  } else {
    lappend registers $pin
  }
}
set times {}
foreach pin $registers {
  dict for {clock corners} [clock_arrivals $pin] {
    dict for {corner time} $corners {
      dict lappend times [list $clock $corner] $time
    }
  }
}

puts ""
puts [format "%-9s %-6s %7s %9s %9s %9s %9s" clock corner sinks "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]
set means {}
foreach key [lsort -index 0 [lsort -decreasing -index 1 [dict keys $times]]] {
  lassign $key clock corner
  set values [dict get $times $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $corner $mean
  puts [format "%-9s %-6s %7d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
}

puts ""
puts [format "%-40s %-9s %-6s %9s %13s" "SRAM clock pin" clock corner "late (ns)" "to mean (ns)"]
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $srams] {
  set arrivals [clock_arrivals $pin]
  if {![dict size $arrivals]} {
    puts [format "%-40s no clock" [get_full_name $pin]]
    continue
  }
  dict for {clock corners} $arrivals {
    foreach corner [lsort -decreasing [dict keys $corners]] {
      set time [dict get $corners $corner]
      puts [format "%-40s %-9s %-6s %9.3f %13.3f" [get_full_name $pin] $clock $corner $time \
        [expr {$time - [dict get $means $clock $corner]}]]
    }
  }
}
