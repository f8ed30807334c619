# ide_tx C0 clock tree, after the tree is built

# Name the clock port's wire buffers as tree buffers
# The tree builder's long-wire repair buffers the wire from the clk port to
# the tree's root, and names those buffers wire* and load_slew*. A0's SRAM
# hookup below walks the tree by its clkbuf_ names, so these get such names.
set port_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(wire|load_slew)\d+$} [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  $inst rename clkbuf_port_$port_buffers
  incr port_buffers
}
puts "clock: $port_buffers buffers of the tree builder's long-wire repair named clkbuf_port_*"

# Hang the SRAMs on the tree and balance the clock gates as in A0
# Its timing repair waits until the clock wires below are mended.
set ::env(IDE_TX_SKIP_CTS_REPAIR) 1
source [file join [file dirname [info script]] .. ide_tx clock_post.tcl]
unset ::env(IDE_TX_SKIP_CTS_REPAIR)

# Mend the clock wires before any signal repair
# Every clock pin, the tree's root and the SRAM clock inputs included, is
# brought to 72 ps on placement estimates at the slow corner. The 8 ps below
# the tree's 80 ps cover the step to routed wires.
source [file join [file dirname [info script]] clock_mend.tcl]
clock_mend::buffer_ports
detailed_placement
clock_mend::run 72 {estimate_parasitics -placement}
global_connect
estimate_parasitics -placement

# Repair setup and hold against the built tree
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/4_cts_paths.rpt
puts [format "clock_mend: after repair, worst clock pin %.1f ps" [clock_mend::worst]]
