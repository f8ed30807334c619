# ide_tx final report

# Keep the notch's obstructions
# The notch of the outline is held by system-reserved obstructions, which the
# final report's clean-up before writing the DEF cannot delete (ODB-1111). Only
# the other obstructions are deleted.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
  if {[$obstruction isSystemReserved]} return
  odb::dbObstruction_destroy_any $obstruction
}
