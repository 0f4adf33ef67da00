# obstructions of the notch
# The database covers the L outline's notch with obstructions of its own, which it refuses to delete, and the
# final report deletes every obstruction before it writes the DEF. Those are kept, since the DEF's notch lies
# outside the die anyway.
rename odb::dbObstruction_destroy ::demod_obstruction_destroy
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    ::demod_obstruction_destroy $obstruction
  }
}
