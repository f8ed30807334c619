# ide_tx after global routing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set core [$block getCoreArea]

# Drive each output port from a buffer beside its pin
# Timing repair replaces the port buffers that the flow puts at the pins, and
# run a0_r4 ended with egress outputs driven from 150 um away (204 ps at SS).
# The new nets are routed with the repairs below.
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) < 10 * $dbu} continue

  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$port_master getWidth]) / double($dbu)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$port_master getHeight]) / double($dbu)}]
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0] \
    -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name port_buffer_$port_count -net_name port_net_$port_count
  incr port_count
}
puts "route_post: $port_count output ports given a buffer beside their pin"
global_connect

# Repair transitions after the last timing repair
# The margin covers the step from global-route estimates to extracted wires at
# the slow corner.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

# Report what the router takes over
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
