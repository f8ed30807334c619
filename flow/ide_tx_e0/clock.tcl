# ide_tx E0 clock tree, before the tree is built

# Build to 80 ps at the slow corner and hold the SRAM clock pins back, as in A0
source [file join [file dirname [info script]] .. ide_tx clock.tcl]
