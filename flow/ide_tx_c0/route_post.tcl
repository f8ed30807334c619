# ide_tx C0 after global routing

# Mend the clock wires on global-route estimates
# The tree's pins are held to 76 ps here, which leaves 4 ps of the tree's
# 80 ps for detailed routing and extraction. The changes are made outside an
# incremental routing session, as the flow's own repairs are. The supplies of
# any new buffer are joined by A0's steps below, which also route every
# changed net in their incremental session. A global_connect here, with
# global-route parasitics, makes their repair_design stop with EST-0104.
source [file join [file dirname [info script]] clock_mend.tcl]
clock_mend::run 76 {estimate_parasitics -global_routing}

# Buffer the output ports and repair transitions as in A0
source [file join [file dirname [info script]] .. ide_tx route_post.tcl]
estimate_parasitics -global_routing
puts [format "clock_mend: before detailed routing, worst clock pin %.1f ps" [clock_mend::worst]]
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/5_grt_paths.rpt
