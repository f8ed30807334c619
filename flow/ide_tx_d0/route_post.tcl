# ide_tx D0 after global routing

# Mend the clock wires on global-route estimates, as C0 does
# D0's tree stage already added mend buffers, so the numbering goes on after
# theirs, where C0's starts again at 0 and would repeat a name.
source [file join [file dirname [info script]] .. ide_tx_c0 clock_mend.tcl]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clkbuf_mend_([0-9]+)_} [$inst getName] -> number]} {
    set clock_mend::count [expr {max($clock_mend::count, $number + 1)}]
  }
}
puts "clock_mend: new buffers numbered from $clock_mend::count"
clock_mend::run 76 {estimate_parasitics -global_routing}

# Buffer the output ports and repair transitions as in A0
source [file join [file dirname [info script]] .. ide_tx route_post.tcl]
estimate_parasitics -global_routing
puts [format "clock_mend: before detailed routing, worst clock pin %.1f ps" [clock_mend::worst]]
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/5_grt_paths.rpt
