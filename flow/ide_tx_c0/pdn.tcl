# ide_tx C0 power grid

# Build A0's grid
# The M8 and M9 mesh and its bump points must be A0's for the drop-in, and the
# straps below serve C0's 5.5 mW SRAMs within the IR limit as they serve A0's 5 mW.
source [file join [file dirname [info script]] .. ide_tx pdn.tcl]
