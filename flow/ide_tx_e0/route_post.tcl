# ide_tx E0 after global routing

# Mend the clock pins to 76 ps on global-route estimates and buffer the outputs as C0 does
source [file join [file dirname [info script]] .. ide_tx_c0 route_post.tcl]
