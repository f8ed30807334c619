# ide_tx flavor swaps taken back

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(ECO_THREADS)
set out_dir $::env(ECO_OUT)
set report_dir $::env(ECO_REPORTS)
set prefix $::env(ECO_NAME)
file mkdir $out_dir $report_dir

# Read the platform and the swapped database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(UNDO_START)
set block [ord::get_db_block]
puts "vt_undo: start $::env(UNDO_START)"

# Read the swaps that eco/vt_fix.tcl kept
# Its log prints every swap, and a swap taken back appears a second time with
# the two masters exchanged, so each cell returns to the master of its first
# swap.
set first [dict create]
set last [dict create]
set log [open $::env(UNDO_LOG)]
foreach line [split [read $log] "\n"] {
  if {![regexp {^vt_fix: (\S+) (\S+) -> (\S+)$} $line -> name from to]} continue
  if {![dict exists $first $name]} { dict set first $name $from }
  dict set last $name $to
}
close $log
set undone 0
dict for {name from} $first {
  set to [dict get $last $name]
  if {$from eq $to} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "vt_undo: no instance $name in the database" }
  set master [[$inst getMaster] getName]
  if {$master ne $to} { error "vt_undo: $name is $master, but the log leaves it as $to" }
  if {![$inst swapMaster [[ord::get_db] findMaster $from]]} { error "vt_undo: $name cannot return to $from" }
  puts "vt_undo: $name $to -> $from"
  incr undone
}
puts "vt_undo: $undone swaps taken back"

# Time the result with the stage's limits and its own SPEF
read_sdc $::env(ECO_START_SDC)
if {[info exists ::env(ECO_OVERLAY)] && $::env(ECO_OVERLAY) ne ""} {
  read_sdc $::env(ECO_OVERLAY)
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
report_check_types -max_slew -violators -scenes slow > $report_dir/${prefix}_slew.rpt
puts [exec cat $report_dir/${prefix}_slew.rpt]
puts [format "vt_undo: slew violations %d, hold WNS %.1f ps (%d failing), setup WNS %.1f ps (%d failing)" \
  [sta::max_slew_violation_count] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::endpoint_violation_count min] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::endpoint_violation_count max]]

# Write the results, with the SDC and SPEF of the start beside them
write_db $out_dir/6_final.odb
foreach obstruction [$block getObstructions] {
  if {![$obstruction isSystemReserved]} { odb::dbObstruction_destroy $obstruction }
}
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v -remove_cells [find_physical_only_masters]
file copy -force $::env(ECO_START_SDC) $out_dir/6_final.sdc
file copy -force $::env(ECO_START_SPEF) $out_dir/6_final.spef
