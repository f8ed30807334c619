# ide_tx threshold-voltage fixes on a routed database
#
# A full route moves slack by up to 10 ps (run a0_r6_close). The last setup
# and hold misses are mended here by swapping cells between the RVT and LVT
# flavors, which share one footprint and one set of pin shapes, so no wire
# changes and the stage's SPEF still holds. The stage's results are read and
# written again in place.

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(ECO_THREADS)
set out_dir $::env(ECO_OUT)
set report_dir $::env(ECO_REPORTS)
set prefix $::env(ECO_NAME)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $out_dir/6_final.odb
set block [ord::get_db_block]
read_sdc $out_dir/6_final.sdc
if {[info exists ::env(ECO_OVERLAY)] && $::env(ECO_OVERLAY) ne ""} {
  read_sdc $::env(ECO_OVERLAY)
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out_dir/6_final.spef
}
set setup_margin 2.0
set hold_margin 1.0

# Cells of the worst paths under a slack, with their startpoints
proc path_report {side scene slack_max} {
  set text [sta::redirect_string_begin]
  report_checks -path_delay $side -scenes $scene -slack_max $slack_max -group_path_count 200 \
    -endpoint_path_count 1 -digits 2
  return [sta::redirect_string_end]
}

# Reports print names without odb's escapes
proc find_instance {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  error "vt_fix: no instance $name in the database"
}

proc path_cells {text} {
  set cells {}
  foreach line [split $text "\n"] {
    if {![regexp {\s(\S+)/[^/ ]+ \((\S+)\)\s*$} $line -> name master]} continue
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} continue
    set inst [find_instance $name]
    if {$inst ni $cells} { lappend cells $inst }
  }
  return $cells
}

proc startpoints {text} {
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} { lappend names $name }
  }
  return $names
}

# Swap one cell to another flavor when the target exists
proc swap_flavor {inst from to} {
  set master [[$inst getMaster] getName]
  if {![regexp "^(.*)_ASAP7_75t_$from\$" $master -> base]} { return 0 }
  set target ${base}_ASAP7_75t_$to
  if {[[ord::get_db] findMaster $target] eq "NULL" || [get_lib_cells -quiet */$target] eq ""} { return 0 }
  replace_cell [$inst getName] $target
  puts "vt_fix: [$inst getName] $master -> $target"
  return 1
}

proc summary {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set setup_count [sta::endpoint_violation_count max]
  set hold_count [sta::endpoint_violation_count min]
  puts [format "vt_fix: %-6s setup WNS %.1f ps (%d failing), hold WNS %.1f ps (%d failing)" \
    $label $setup $setup_count $hold $hold_count]
  return [list $setup $setup_count $hold $hold_count]
}

set before [summary before]

# Speed up the data paths that miss setup
set setup_swaps 0
for {set round 1} {$round <= 6} {incr round} {
  set changed 0
  foreach inst [path_cells [path_report max slow $setup_margin]] {
    incr changed [swap_flavor $inst R L]
  }
  if {!$changed} break
  incr setup_swaps $changed
}

# Speed up the drivers of edges over the transition limit
# Only the net's driver is swapped, from RVT to LVT, and the swap is kept only
# if its worst load gets faster and no setup or hold endpoint fails that did
# not fail before.
proc slow_edge_drivers {} {
  global block
  set text [sta::redirect_string_begin]
  report_check_types -max_slew -violators -scenes slow
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set name [[$driver getInst] getName]
    if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
      dict set drivers $name $slew
    }
  }
  return $drivers
}

set slew_swaps 0
dict for {name slew} [slow_edge_drivers] {
  set inst [$block findInst $name]
  lassign [summary trial] setup setup_count hold hold_count
  if {![swap_flavor $inst R L]} continue
  lassign [summary swapped] new_setup new_setup_count new_hold new_hold_count
  set now [slow_edge_drivers]
  set new_slew [expr {[dict exists $now $name] ? [dict get $now $name] : 0}]
  if {$new_slew >= $slew || $new_setup_count > $setup_count || $new_hold_count > $hold_count} {
    swap_flavor $inst L R
    puts "vt_fix: [$inst getName] taken back"
    continue
  }
  puts [format "vt_fix: %s edge %.1f -> %.1f ps" $name $slew $new_slew]
  incr slew_swaps
}

# Slow down the data paths that miss hold
# A path whose data cells are all RVT already gets its launching register's
# clock driver as RVT, which is kept only if no setup or hold endpoint fails
# that did not fail before. Only a stage that may change the clock tree does
# this (ECO_CLOCK_SKEW, revision A0): revision B0 keeps its clock buffers, so
# that its frozen table lists only the buffers that its repair resizes.
set clock_swaps [expr {[info exists ::env(ECO_CLOCK_SKEW)] && $::env(ECO_CLOCK_SKEW)}]
set hold_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set text [path_report min fast $hold_margin]
  set changed 0
  foreach inst [path_cells $text] {
    incr changed [swap_flavor $inst L R]
  }
  if {!$changed && $clock_swaps} {
    foreach name [startpoints $text] {
      set flop [find_instance $name]
      set clock_pin [$flop findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
      set driver [[$clock_pin getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set buffer [$driver getInst]
      lassign [summary trial] setup setup_count hold hold_count
      if {![swap_flavor $buffer L R]} continue
      lassign [summary swapped] new_setup new_setup_count new_hold new_hold_count
      if {$new_setup_count > $setup_count || $new_hold_count >= $hold_count} {
        swap_flavor $buffer R L
        puts "vt_fix: [$buffer getName] taken back"
        continue
      }
      incr changed
    }
  }
  if {!$changed} break
  incr hold_swaps $changed
}

set after [summary after]

# Write the results again
if {$setup_swaps || $slew_swaps || $hold_swaps} {
  write_db $out_dir/6_final.odb
  foreach obstruction [$block getObstructions] {
    if {![$obstruction isSystemReserved]} { odb::dbObstruction_destroy $obstruction }
  }
  write_def $out_dir/6_final.def
  write_verilog $out_dir/6_final.v -remove_cells [find_physical_only_masters]
}
set counts [open $report_dir/${prefix}_vt_fix.txt w]
puts $counts [format "flavor swaps for setup  %d" $setup_swaps]
puts $counts [format "flavor swaps for edges  %d" $slew_swaps]
puts $counts [format "flavor swaps for hold   %d" $hold_swaps]
puts $counts [format "%-22s %10s %10s" "" before after]
puts $counts [format "%-22s %10.1f %10.1f" "setup WNS (ps)" [lindex $before 0] [lindex $after 0]]
puts $counts [format "%-22s %10d %10d" "setup failing" [lindex $before 1] [lindex $after 1]]
puts $counts [format "%-22s %10.1f %10.1f" "hold WNS (ps)" [lindex $before 2] [lindex $after 2]]
puts $counts [format "%-22s %10d %10d" "hold failing" [lindex $before 3] [lindex $after 3]]
puts $counts [format "%-22s %10s %10d" "slow-edge drivers" "" [dict size [slow_edge_drivers]]]
close $counts
puts [exec cat $report_dir/${prefix}_vt_fix.txt]
