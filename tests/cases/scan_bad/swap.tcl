# Deliberate test fault for the scan flush: the scan inputs of flop 10 of chain 1 and flop 20 of chain 2
# are swapped, so each of the two chains ends on the other one's output.
proc chain_flop {chain position} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  # the port reaches its chain through a buffer
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "A"} {
      set net [[[$iterm getInst] findITerm X] getNet]
    }
  }
  for {set count 0} {$count <= $position} {incr count} {
    set flop {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set flop [$iterm getInst]
      }
    }
    if {$flop eq ""} {
      error "chain $chain has no flop at position $count"
    }
    set net [[$flop findITerm Q] getNet]
  }
  return $flop
}

set first [[chain_flop 1 10] findITerm SCD]
set second [[chain_flop 2 20] findITerm SCD]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
