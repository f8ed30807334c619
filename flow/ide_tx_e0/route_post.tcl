# ide_tx E0 after global routing

# Mend the clock wires on global-route estimates
# The tree's pins are held to 76 ps here, which leaves 4 ps of the tree's 80 ps
# for detailed routing and extraction, as in C0. The buffers that the clock
# tree step added keep their names, so new ones are numbered after them.
source [file join [file dirname [info script]] .. ide_tx_c0 clock_mend.tcl]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clkbuf_mend_(\d+)_} [$inst getName] -> number]} {
    set clock_mend::count [expr {max($clock_mend::count, $number + 1)}]
  }
}
clock_mend::run 76 {estimate_parasitics -global_routing}

# Buffer the output ports and repair transitions as in A0
source [file join [file dirname [info script]] .. ide_tx route_post.tcl]
estimate_parasitics -global_routing
puts [format "clock_mend: before detailed routing, worst clock pin %.1f ps" [clock_mend::worst]]
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/5_grt_paths.rpt
