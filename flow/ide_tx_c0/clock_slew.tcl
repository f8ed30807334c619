# ide_tx C0 clock pin slew after a route

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_OUT)/6_final.odb
read_sdc $::env(ECO_OUT)/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_OUT)/6_final.spef
}

# Read the slow-corner edge at every input pin of every clock net
# The tree is built to 80 ps, and the pins over that are listed.
source [file join [file dirname [info script]] clock_mend.tcl]
set over [clock_mend::pins_over 80]
set report [open $::env(CLOCK_SLEW_REPORT) w]
puts $report [format "clock pins: worst %.1f ps at the slow corner, %d over the tree's 80 ps" \
  [clock_mend::worst] [llength $over]]
foreach entry [lsort -real -decreasing -index 2 $over] {
  lassign $entry iterm net slew
  puts $report [format "  %-60s %6.1f ps" [$iterm getName] $slew]
}
close $report
puts [exec cat $::env(CLOCK_SLEW_REPORT)]
