# ide_tx E0 power grid

# Build A0's grid
# Every strap is set by pitch and offset from the core's origin, so A0's grid
# script fills E0's outline unchanged: M1 and M2 rails, M5 and M6 straps, M7
# joining M6 to the M8 and M9 mesh, and macro grids on the SRAMs' M4 pins.
# The bump points on the mesh come from E0's own outline (make bumps).
source [file join [file dirname [info script]] .. ide_tx pdn.tcl]
