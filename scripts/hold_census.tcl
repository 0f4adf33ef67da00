# where the hold repair's delay cells stand, and the clock arrivals at the two ends of what they delay
# Run with DEMOD_ODB set to a database with a clock tree (make hold-census runs it on the final database):
#   DEMOD_ODB=<database> openroad -no_init -threads 1 -exit scripts/hold_census.tcl
# The clock report is sourced first, for the design, the functional constraints, the parasitics beside the database
# and its clock figures. Every delay cell of the hold repair (instances named hold*) is followed forward through
# buffers and delay cells to the pins that it feeds, and back to the cell that starts its path (a register, an SRAM
# named by its wrapper, a port or a gate). For a chain with one load, the load's hold slack is given with the chain's
# own delay taken out, at each corner from the parasitics read. A register-to-register hop is given the late rising
# clock arrival at its launching and capturing clock pins, and every scan hop (a register's scan data input driven
# by a register's output) is counted, with or without delay cells. The figures are the timer's on the one SPEF
# beside the database, read for both corners, or on estimates where there is none.
source [file join [file dirname [info script]] clock_report.tcl]

set block [ord::get_db_block]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# a cell that passes its input on: a buffer or a delay cell
proc passes {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the cell that starts a chain of buffers and delay cells in front of an instance, and the delay cells on the way
proc launch_of {inst} {
  set cells 0
  while {$inst ne "" && [passes $inst]} {
    if {[string match hold* [$inst getName]]} {
      incr cells
    }
    set input [input_of $inst]
    set inst [expr {$input eq "" ? "" : [driver_of [$input getNet]]}]
  }
  return [list $inst $cells]
}

# register clock pins by database instance name
set ::clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  dict set ::clock_pin_of [[sta::sta_to_db_inst [$pin instance]] getName] $pin
}

proc arrival {inst corner} {
  if {![dict exists $::clock_pin_of [$inst getName]]} {
    return ""
  }
  set arrivals [clock_arrivals [dict get $::clock_pin_of [$inst getName]]]
  foreach clock [dict keys $arrivals] {
    if {[dict exists $arrivals $clock $corner]} {
      return [dict get $arrivals $clock $corner]
    }
  }
  return ""
}

# what starts a chain: a register, an SRAM, a port or a gate
proc launch_class {inst} {
  if {$inst eq ""} {
    return port
  }
  if {[$inst isBlock]} {
    return "[lindex [split [$inst getName] .] end-1]"
  }
  if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [string match sg13g2_dl* [[$inst getMaster] getName]]} {
    return register
  }
  return gate
}

proc load_class {iterm} {
  set inst [$iterm getInst]
  if {[$inst isBlock]} {
    return "[lindex [split [$inst getName] .] end-1] [regsub {\[.*} [[$iterm getMTerm] getName] {}]"
  }
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {^sg13g2_s?df} $master] || [string match sg13g2_dl* $master]} {
    return "register $pin"
  }
  return "gate"
}

# The functional constraints hold scan_en low, which leaves the scan links untimed; the hold repair sees them with
# scan_en free, and so does the census. Hold is checked at the same edges in both modes.
# The path iterators below read an updated timing graph only, which the hold report brings about.
unset_case_analysis [get_ports scan_en]
puts ""
puts "with scan_en free:"
report_worst_slack -min -digits 3

# earliest data arrival and least hold slack at a pin, {corner {arrival slack}}, over both edges and every clock
proc data_min {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge min]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [split [$path tag]]
        if {[lrange $tag 5 6] eq {(clock prop)}} {
          continue
        }
        set corner [lindex $tag 1]
        set time [expr {[$path arrival] * 1e9}]
        set slack [expr {[$path slack] * 1e9}]
        if {[dict exists $found $corner]} {
          lassign [dict get $found $corner] old_time old_slack
          set time [expr {min($time, $old_time)}]
          set slack [expr {min($slack, $old_slack)}]
        }
        dict set found $corner [list $time $slack]
      }
      $paths finish
    }
  }
  return $found
}

# the timer's pin of a database pin, found through its net
proc sta_pin {iterm} {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [[$iterm getNet] getName]]] {
    if {[sta::sta_to_db_pin $pin] eq $iterm} {
      return $pin
    }
  }
  return ""
}

# hold slack at a chain's load with the chain's delay taken out, {corner slack}, or {} where a pin has no path
proc slack_without {first load} {
  set start [sta_pin $first]
  set end [sta_pin $load]
  if {$start eq "" || $end eq ""} {
    return {}
  }
  set before [data_min $start]
  set after [data_min $end]
  set found {}
  dict for {corner figures} $after {
    if {![dict exists $before $corner]} {
      continue
    }
    lassign $figures time slack
    dict set found $corner [expr {$slack - ($time - [lindex [dict get $before $corner] 0])}]
  }
  return $found
}

# delay cells by what they feed
set classes {}
set margins {}
set untimed {}
set hops {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  # the first delay cell of a chain counts it
  set input [input_of $inst]
  set driver [driver_of [$input getNet]]
  if {$driver ne "" && [string match hold* [$driver getName]]} {
    continue
  }
  set cells 0
  set loads {}
  set net ""
  set current $inst
  while {$current ne ""} {
    if {[string match hold* [$current getName]]} {
      incr cells
    }
    set net [[output_of $current] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set current ""
    if {[llength $loads] == 1 && ![llength [$net getBTerms]] && [passes [[lindex $loads 0] getInst]]} {
      set current [[lindex $loads 0] getInst]
    }
  }
  set kinds [lsort -unique [lmap iterm $loads {load_class $iterm}]]
  if {[llength [$net getBTerms]]} {
    lappend kinds port
  }
  set class [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "several loads"}]
  lassign [launch_of $driver] launch
  set path "[launch_class $launch] to $class"
  dict incr classes $path $cells
  if {[llength $loads] == 1} {
    set without [slack_without $input [lindex $loads 0]]
    if {[dict exists $without fast] && [dict exists $without slow]} {
      dict lappend margins $path [expr {min([dict get $without fast], [dict get $without slow])}]
    } else {
      dict incr untimed $path
    }
  } else {
    dict incr untimed $path
  }
  if {[llength $loads] == 1 && [string match "register *" $class] && [launch_class $launch] eq "register"} {
    foreach corner {fast slow} {
      set launched [arrival $launch $corner]
      set captured [arrival [[lindex $loads 0] getInst] $corner]
      if {$launched ne "" && $captured ne ""} {
        dict lappend hops "$class $corner" [expr {$captured - $launched}]
      }
    }
  }
}

puts ""
puts "hold repair delay cells by what starts and what ends their path"
puts [format "%-32s %6s" path cells]
set total 0
foreach class [lsort [dict keys $classes]] {
  puts [format "%-32s %6d" $class [dict get $classes $class]]
  incr total [dict get $classes $class]
}
puts [format "%-32s %6d" total $total]

puts ""
puts "hold slack at the load with the chain's own delay taken out, worse of the two corners, chains with one load"
puts "(met without: chains whose load meets hold without them with 0, 0.05 and 0.10 ns to spare)"
puts [format "%-32s %6s %9s %9s %9s %6s %6s %6s %10s" path chains "min (ns)" "median" "max (ns)" ">= 0" ">= .05" ">= .10" "not timed"]
foreach path [lsort [dict keys $classes]] {
  set values [expr {[dict exists $margins $path] ? [lsort -real [dict get $margins $path]] : {}}]
  set none [expr {[dict exists $untimed $path] ? [dict get $untimed $path] : 0}]
  if {![llength $values]} {
    puts [format "%-32s %6d %9s %9s %9s %6s %6s %6s %10d" $path 0 - - - - - - $none]
    continue
  }
  set met {}
  foreach spare {0 0.05 0.10} {
    lappend met [llength [lmap value $values {expr {$value >= $spare ? 1 : [continue]}}]]
  }
  puts [format "%-32s %6d %9.3f %9.3f %9.3f %6d %6d %6d %10d" $path [llength $values] [lindex $values 0] \
    [lindex $values [expr {[llength $values] / 2}]] [lindex $values end] {*}$met $none]
}

proc summary {values} {
  set sorted [lsort -real $values]
  set n [llength $sorted]
  return [format "%6d %9.3f %9.3f %9.3f" $n [lindex $sorted 0] [lindex $sorted [expr {$n / 2}]] [lindex $sorted end]]
}

puts ""
puts "capture minus launch clock arrival, register-to-register hops with delay cells"
puts [format "%-24s %6s %9s %9s %9s" "feeds, corner" hops "min (ns)" "median" "max (ns)"]
foreach class [lsort [dict keys $hops]] {
  puts [format "%-24s %s" $class [summary [dict get $hops $class]]]
}

# every scan hop
foreach corner {fast slow} {
  set with {}
  set without {}
  foreach inst [$block getInsts] {
    set scan [$inst findITerm SCD]
    if {$scan eq "NULL" || [$scan getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$scan getNet]]
    if {$driver eq ""} {
      continue
    }
    lassign [launch_of $driver] launch cells
    if {[launch_class $launch] ne "register"} {
      continue
    }
    set launched [arrival $launch $corner]
    set captured [arrival $inst $corner]
    if {$launched eq "" || $captured eq ""} {
      continue
    }
    if {$cells} {
      lappend with [expr {$captured - $launched}]
    } else {
      lappend without [expr {$captured - $launched}]
    }
  }
  puts ""
  puts "scan hops, capture minus launch clock arrival at the $corner corner"
  puts [format "%-24s %6s %9s %9s %9s" hops number "min (ns)" "median" "max (ns)"]
  puts [format "%-24s %s" "with delay cells" [summary $with]]
  puts [format "%-24s %s" "without delay cells" [summary $without]]
  foreach limit {0.05 0.10 0.15 0.20} {
    set late_with [llength [lmap value $with {expr {$value > $limit ? 1 : [continue]}}]]
    set late_without [llength [lmap value $without {expr {$value > $limit ? 1 : [continue]}}]]
    puts [format "capture later by over %.2f ns: %5d with delay cells, %5d without" $limit $late_with $late_without]
  }
}
