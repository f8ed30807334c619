# ide_tx E0 clock tree, after the tree is built

# Buffer the clock port's wire, hang the SRAMs on the tree and mend every clock pin as C0 does
# The tree's pins, root and SRAM clock inputs included, are brought to 72 ps
# on placement estimates at the slow corner before signal repair.
source [file join [file dirname [info script]] .. ide_tx_c0 clock_post.tcl]
