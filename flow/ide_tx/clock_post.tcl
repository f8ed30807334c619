# ide_tx clock tree, after the tree is built

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the clock buffers that the tree built below a net
proc tree_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} continue
      lappend found $inst
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pending $output }
    }
  }
  return $found
}

# Give each SRAM clock pin a buffer of its own beside the nearest leaf
# The new buffer hangs on the same net as that leaf buffer, so the macro sees
# the registers' latency, and it is placed next to the pin to keep the slew low.
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm net_name
  set macro [$iterm getInst]
  set original [$block findNet $net_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  # Only leaf buffers of the pin's own clock that drive registers qualify
  # The leaves of the clock gates' own tree arrive a gate and a subtree early.
  set leaves {}
  foreach inst [tree_buffers $original] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set loads [lmap load [[[$inst findITerm Y] getNet] getITerms] {[[$load getInst] getMaster] getName}]
    if {[llength [lsearch -all -glob $loads ICG*]]} continue
    lappend leaves [$inst getName]
  }
  if {![llength $leaves]} {
    $iterm connect $original
    puts "clock: [$macro getName]/[[$iterm getMTerm] getName] back on $net_name, which has no tree"
    continue
  }
  set nearest ""
  set best inf
  foreach name $leaves {
    set leaf [$block findInst $name]
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set master [$nearest getMaster]
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Put the buffer just outside the pin edge of the macro
  set box [$macro getBBox]
  if {[$macro getOrient] in {MY R180}} {
    set x [expr {[$box xMax] + round(1.5 * $dbu)}]
  } else {
    set x [expr {[$box xMin] - round(1.5 * $dbu) - [$master getWidth]}]
  }
  $buffer setLocation $x [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s/%s on %s beside %s (%.1f um)" [$macro getName] [[$iterm getMTerm] getName] \
    [$buffer getName] [$nearest getName] [expr {$best / double($dbu)}]]
  incr index
}

# Balance the clock gates and SRAMs against the ungated registers
# Registers hung on a buffer that also drives the tree arrive a level early,
# so they get a buffer of their own first.
detailed_placement
global_connect
source [file join [file dirname [info script]] clock_balance.tcl]
clock_balance::split_mixed clk
clock_balance::run clk
global_connect
estimate_parasitics -placement

# Read the constraints again with the tree built
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(IDE_TX_SDC)
set_max_transition 80 -clock_path [all_clocks]

# Repair setup and hold against the built tree
if {![info exists ::env(IDE_TX_SKIP_CTS_REPAIR)]} {
  repair_timing_helper
  detailed_placement
  check_placement -verbose
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
