# ide_tx C0 floorplan

# Place macros and pins as in A0
# The outline is A0's, so A0's floorplan script puts every macro and every
# signal pin where A0 has it. scripts/c0_dropin.tcl compares the result with
# A0's pins.
source [file join [file dirname [info script]] .. ide_tx floorplan.tcl]
