# ide_tx scan flops

source [file join [file dirname [info script]] .. lib scan.tcl]

# Swap the flops before placement sees them
scan::swap [ord::get_db_block]
