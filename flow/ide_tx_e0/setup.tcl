# ide_tx E0 parasitics and shared settings

# Take A0's layer values, clock wires and test-input exceptions
source [file join [file dirname [info script]] .. ide_tx setup.tcl]

# Keep each cell's flavor when it is sized
# Only the repair's flavor swaps on failing paths may then turn a cell SLVT,
# which keeps the SLVT share to the cones that need it.
set_opt_config -keep_sizing_vt true
