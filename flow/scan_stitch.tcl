set block [ord::get_db_block]
set db [ord::get_db]

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# scan flops of one clock, through the tap clock gates
# Before the tree a clock net reaches only flops, clock gates and SRAM clock pins, so anything else is a fault.
proc clock_flops {port} {
  set flops {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock]} {
        continue
      } elseif {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      } elseif {[string match sg13g2_slgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        error "$port reaches [$inst getName] ($master/[[$iterm getMTerm] getName]), which scan stitching does not expect"
      }
    }
  }
  return $flops
}

# serpentine order
# Bands of ten rows run from the north edge, alternately west to east and east to west, so that each link
# joins neighbours and a cut anywhere in the order leaves a compact stretch.
proc serpentine {flops band_height} {
  set die_top [microns [[[ord::get_db_block] getDieArea] yMax]]
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set band [expr {int(($die_top - $y) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -index 2 [lsort -real -index 1 [lsort -integer -index 0 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

proc is_sync_first_stage {inst} {
  set name [$inst getName]
  return [expr {[string match *sync_stage1* $name] || [string match *reset_stage1* $name]}]
}

proc place_beside {inst anchor} {
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# the flop's output net, made if the flop drives nothing
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc link {from_inst from_pin to_inst to_pin} {
  set iterm [$to_inst findITerm $to_pin]
  $iterm disconnect
  $iterm connect [output_net $from_inst $from_pin]
}

# domains
set xpol_flops [clock_flops clk_xpol]
set core_flops [clock_flops clk_core]
set scan_total 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
if {[llength $xpol_flops] + [llength $core_flops] != $scan_total} {
  error "[llength $xpol_flops] clk_xpol and [llength $core_flops] clk_core flops of $scan_total scan flops"
}

# chains of another layout
# The reduced outline takes the base outline's chains, so that both layouts have one netlist.
proc read_chains {path chain_count} {
  set chains [lrepeat $chain_count {}]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {![regexp {^(\d+) (\d+) (\S+) (clk_xpol|clk_core)$} $line -> chain position name clock]} {
      error "unreadable scan order line: $line"
    }
    if {$name eq "scan_lockup_xpol"} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "scan order names $name, which the netlist lacks"
    }
    lset chains $chain [concat [lindex $chains $chain] [list $inst]]
  }
  close $file
  return $chains
}

# chain contents
# Chain 0 starts with every clk_xpol flop, so that only one lockup latch is needed. The clk_core flops follow
# the serpentine order from the north-west corner, cut so that all chains differ by one flop at most.
set chain_count 8
set band_height [expr {10 * 3.78}]
if {[info exists ::env(DEMOD_SCAN_ORDER)]} {
  set chains [read_chains $::env(DEMOD_SCAN_ORDER) $chain_count]
  set listed [concat {*}$chains]
  if {[llength $listed] != $scan_total || [llength [lsort -unique $listed]] != $scan_total} {
    error "scan order lists [llength $listed] flops, [llength [lsort -unique $listed]] distinct, of $scan_total"
  }
  set xpol_order [lrange [lindex $chains 0] 0 [expr {[llength $xpol_flops] - 1}]]
  if {[lsort $xpol_order] ne [lsort $xpol_flops]} {
    error "scan order does not start chain 0 with the clk_xpol flops"
  }
} else {
  set xpol_order [serpentine $xpol_flops $band_height]
  set core_order [serpentine $core_flops $band_height]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$scan_total / $chain_count + ($chain < $scan_total % $chain_count)}]
    if {$chain == 0} {
      set length [expr {$length - [llength $xpol_flops]}]
    }
    set members [lrange $core_order $start [expr {$start + $length - 1}]]
    set start [expr {$start + $length}]

    # A chain must not end on a synchronizer's first stage, whose output would then also drive a port.
    set last [expr {[llength $members] - 1}]
    set swap $last
    while {$swap >= 0 && [is_sync_first_stage [lindex $members $swap]]} {
      incr swap -1
    }
    if {$swap < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    if {$swap != $last} {
      set tail [lindex $members $last]
      lset members $last [lindex $members $swap]
      lset members $swap $tail
    }

    if {$chain == 0} {
      set members [concat $xpol_order $members]
    }
    lappend chains $members
  }
}

# lockup latch
# The latch is open while clk_xpol is low, so the last clk_xpol flop's shift data reaches the first clk_core
# flop half a period after the clk_xpol edge and holds across the next clk_core edge.
set lockup {}
set last_xpol {}
if {[llength $xpol_flops]} {
  set last_xpol [lindex $xpol_order end]
  set lockup [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_xpol]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_xpol_tie]
  place_beside $lockup $last_xpol
  place_beside $tie $last_xpol
  [$lockup findITerm GATE_N] connect [[$block findBTerm clk_xpol] getNet]
  [$lockup findITerm RESET_B] connect [output_net $tie L_HI]
  link $last_xpol Q $lockup D
}

# stitching
set enable_net [[$block findBTerm scan_en] getNet]
set order_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set order [open $order_file w]
puts $order "# scan chains in shift order from scan_in\[n\] to scan_out\[n\], written by flow/scan_stitch.tcl"
puts $order "# chain position instance clock"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous {}
  set position 0
  foreach inst $members {
    set scan_input [$inst findITerm SCD]
    if {$previous eq ""} {
      # The port drives its chain through a buffer beside the pin, because the flow buffers ports before the
      # chains exist.
      set port [$block findBTerm "scan_in\[$chain\]"]
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_in_buffer_$chain"]
      place_beside $buffer $port
      [$buffer findITerm A] connect [$port getNet]
      $scan_input disconnect
      $scan_input connect [output_net $buffer X]
    } elseif {$previous eq $last_xpol} {
      link $lockup Q $inst SCD
      puts $order "$chain $position [$lockup getName] clk_xpol"
      incr position
    } else {
      link $previous Q $inst SCD
    }
    if {[[$inst findITerm SCE] getNet] ne $enable_net} {
      error "[$inst getName] has its scan enable off scan_en"
    }
    set clock [expr {$inst in $xpol_flops ? "clk_xpol" : "clk_core"}]
    puts $order "$chain $position [$inst getName] $clock"
    incr position
    set previous $inst
  }

  # The port's tie cell gives way to a buffer, so the port load stays off the functional net.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tielo [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
  place_beside $buffer $previous
  [$buffer findITerm A] connect [output_net $previous Q]
  [$buffer findITerm X] connect $port_net
  lappend lengths [llength $members]
}
close $order

# placeholder net
set tie_net [$block findNet scan_unstitched]
foreach iterm [$tie_net getITerms] {
  set inst [$iterm getInst]
  if {![string match sg13g2_tielo [[$inst getMaster] getName]]} {
    error "[$inst getName] is still on scan_unstitched"
  }
  odb::dbInst_destroy $inst
}
odb::dbNet_destroy $tie_net

puts "scan chains $chain_count, lengths $lengths, clk_xpol flops [llength $xpol_flops] at the head of chain 0"
puts "scan chain order in $order_file"

source [file join [file dirname [info script]] check_place.tcl]
