# deliberate test fault: the wire of one routed signal net is removed after routing
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
    puts "removing the wire of [$net getName]"
    odb::dbWire_destroy [$net getWire]
    break
  }
}
