# ide_tx revision E0 closing stage: eco/repair.tcl, with pending estimates settled
#
# E0's stage runs eco/repair.tcl with ECO_CLOCK_SKEW and ECO_ESTIMATE_EDITS both
# on, as C0's does. Unlike C0's run, E0's start has register clock pins over
# 65 ps at the slow corner, so the script reaches its insert_buffer calls on the
# clock leaves. The held-cell legalization just before them changes every
# instance's placement status, which leaves the estimator with nets marked
# invalid, and insert_buffer then stops with 'EST-0104 inconsistent parasitics
# state' (the first run of this stage on run e0_t1's database).
#
# This file wraps insert_buffer: a call that stops with EST-0104 while the
# stage estimates its edits reads the parasitics again as eco/repair.tcl does
# after its own cell swaps (eco_refresh_parasitics: every net estimated from
# placement, the start's SPEF on the unchanged nets, the changed nets
# estimated), says so in the log, and is made once more. Any other error, or a
# second stop, ends the stage. eco/repair.tcl itself is left as the stages of
# A0, B0 and C0 run it.
# The call is repeated only if the stopped one left the instance and net counts
# as they were, so that a buffer is never inserted twice.
rename insert_buffer eco_stock_insert_buffer
proc eco_object_counts {} {
  set block [ord::get_db_block]
  return [list [llength [$block getInsts]] [llength [$block getNets]]]
}
proc insert_buffer {args} {
  set before [eco_object_counts]
  if {![catch {uplevel 1 [list eco_stock_insert_buffer {*}$args]} result options]} {
    return $result
  }
  if {![string match "*EST-0104*" $result] || ![eco_estimate_edits]} {
    return -options $options $result
  }
  if {[eco_object_counts] ne $before} {
    error "eco: insert_buffer stopped with EST-0104 after changing the netlist ($before, then [eco_object_counts])"
  }
  puts "eco: insert_buffer met estimates pending (EST-0104); parasitics read again and the call repeated"
  eco_refresh_parasitics
  return [uplevel 1 [list eco_stock_insert_buffer {*}$args]]
}

source [file join [file dirname [file normalize [info script]]] .. repair.tcl]
