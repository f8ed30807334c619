# Paths between clk and clk_csr in the scan modes

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set corner $::env(VIEW_CORNER)
set mode $::env(SIGNOFF_MODE)
puts "crossings: $mode mode at the $corner corner from $::env(VIEW_ODB)"

# Read the corner's Liberty, the database and its parasitics
switch $corner {
  slow { set lib_files $::env(WC_NLDM_LIB_FILES) }
  typical { set lib_files $::env(TC_NLDM_LIB_FILES) }
  fast { set lib_files $::env(BC_NLDM_LIB_FILES) }
  default { error "VIEW_CORNER is '$corner', not slow, typical or fast" }
}
foreach lib_file [concat $lib_files $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib_file
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints as the sign-off does
foreach sdc_file $::env(VIEW_MODE_SDC) {
  puts "crossings: reading $sdc_file"
  source $sdc_file
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# Report the worst paths of each direction
set report [open $::env(VIEW_REPORT) w]
puts $report "mode\tcorner\tcheck\tfrom\tto\tendpoints\tslack_ps\tstartpoint\tendpoint"
foreach {from to} {clk_csr clk clk clk_csr} {
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "no $check path from $from to $to in $mode mode"
    }
    set worst [lindex $paths 0]
    set slack [format %.1f [get_property $worst slack]]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts "crossings: $mode $corner $check $from to $to, [llength $paths] endpoints, worst $slack ps, $start to $end"
    puts $report "$mode\t$corner\t$check\t$from\t$to\t[llength $paths]\t$slack\t$start\t$end"
    report_checks -path_delay $side -from [get_clocks $from] -to [get_clocks $to] -format full_clock_expanded -digits 1
  }
}
close $report
