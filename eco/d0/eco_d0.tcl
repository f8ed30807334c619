# Revision D0 functional ECO on revision B0's routed database

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(ECO_THREADS)
set out_dir $::env(ECO_OUT)
set report_dir $::env(ECO_REPORTS)
file mkdir $out_dir $report_dir

# Read the platform and B0's database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
read_sdc $::env(ECO_START_SDC)
read_sdc $::env(ECO_OVERLAY)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
puts "eco-d0: start $::env(ECO_START)"

# Record the start
set physical_only [concat [find_physical_only_masters] $::env(FILL_CELLS)]
set start_cells [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $physical_only} continue
  dict set start_cells [$inst getName] $master
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set start_count [dict size $start_cells]
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
puts "eco-d0: $start_count cells in the start, fill and taps aside"

# Summarize timing of the current parasitics
proc failing_setup_endpoints {} {
  set text [sta::redirect_string_begin]
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) .*\(VIOLATED\)\s*$} $line -> pin]} { lappend names $pin }
  }
  return [lsort -unique $names]
}

proc timing_summary {label} {
  global report_dir
  set summary [dict create \
    slew [sta::max_slew_violation_count] \
    setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    hold [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    hold_count [sta::endpoint_violation_count min] \
    failing [failing_setup_endpoints]]
  puts [format "eco-d0: %-6s slew violations %d, hold WNS %.1f ps (%d failing), setup WNS %.1f ps (%d failing)" \
    $label [dict get $summary slew] [dict get $summary hold] [dict get $summary hold_count] \
    [dict get $summary setup] [llength [dict get $summary failing]]]
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} \
    > $report_dir/d0_${label}_setup_paths.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 > $report_dir/d0_${label}_hold_paths.rpt
  report_checks -path_delay max -scenes slow -from [get_cells u_csr_regs.u_sync_req.stage_q*] \
    -group_path_count 3 -endpoint_path_count 3 > $report_dir/d0_${label}_handshake_paths.rpt
  return $summary
}

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

read_parasitics $::env(ECO_START_SPEF)
set before [timing_summary before]

# Find the handshake's cells
# The query follows B0's synthesized structure: each pin below must be driven
# as named, else the stage stops, since another database needs its own check.
proc one_inst {pattern} {
  set found [lsearch -all -inline [lmap inst [$::block getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} { error "eco-d0: [llength $found] cells match $pattern, not one" }
  return [$::block findInst [lindex $found 0]]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { error "eco-d0: [$inst getName] has no pin $name" }
  return $iterm
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "eco-d0: net [$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} { error "eco-d0: [$inst getName] is $master, not $pattern" }
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

set front_req [one_inst {u_csr_front.core_req$_*}]
set sync0 [one_inst {u_csr_regs.u_sync_req.stage_q\\\[0\\\]$_*}]
set sync1 [one_inst {u_csr_regs.u_sync_req.stage_q\\\[1\\\]$_*}]
set ack [one_inst {u_csr_regs.core_ack$_*}]
set core_sync1 [one_inst {u_rst_sync_core.stage_q\\\[1\\\]$_*}]
set csr_sync0 [one_inst {u_rst_sync_csr.stage_q\\\[0\\\]$_*}]

# The request into the core: core_req's QN through an inverter
set core_req_n [[pin $front_req QN] getNet]
set core_req ""
foreach iterm [loads_of $core_req_n] {
  if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
    set core_req [[pin [$iterm getInst] Y] getNet]
  }
}
if {$core_req eq ""} { error "eco-d0: no inverter on core_req's QN" }

# The request synchronizer's clear: an AND with the inverted core reset, and a NOR with it
set sync0_gate [driver_of [[pin $sync0 D] getNet]]
expect_master $sync0_gate AND2*
if {[[pin $sync0_gate A] getNet] ne $core_req} { error "eco-d0: [$sync0_gate getName]/A is not core_req" }
set core_rst_n [[pin $sync0_gate B] getNet]
set sync1_gate [driver_of [[pin $sync1 D] getNet]]
expect_master $sync1_gate NOR2*
if {[[pin $sync1_gate A] getNet] ne [[pin $sync0 QN] getNet]} { error "eco-d0: [$sync1_gate getName]/A is not stage 0's QN" }
set core_rst [[pin $sync1_gate B] getNet]

# ack_q's next state: req_sync AND the inverted core reset
set ack_gate [driver_of [[pin $ack D] getNet]]
expect_master $ack_gate AND2*
if {[[pin $ack_gate B] getNet] ne $core_rst_n} { error "eco-d0: [$ack_gate getName]/B is not the inverted core reset" }
set req_sync [[pin $ack_gate A] getNet]
set req_inverter [driver_of $req_sync]
expect_master $req_inverter INV*
set req_sync_n [[pin $sync1 QN] getNet]
if {[[pin $req_inverter A] getNet] ne $req_sync_n} { error "eco-d0: req_sync is not stage 1's QN inverted" }
set ack_n [[pin $ack QN] getNet]

# The access decode: every other load of req_sync
set access_pins [lmap iterm [loads_of $req_sync] {expr {[$iterm getInst] eq $ack_gate ? [continue] : $iterm}}]
if {[llength $access_pins] != 2} { error "eco-d0: req_sync has [llength $access_pins] access loads, not 2" }
foreach iterm $access_pins {
  expect_master [$iterm getInst] *AND2*
}

# The core reset's own path: the core reset is the AO21 on its stage 1 QN
set core_rst_gate [lindex [lmap iterm [loads_of [[pin $core_sync1 QN] getNet]] {$iterm getInst}] 0]
expect_master $core_rst_gate AO21*
set test_mode_n [[pin $core_rst_gate A2] getNet]
set test_mode_inverter [driver_of $test_mode_n]
expect_master $test_mode_inverter INV*
set test_mode_buffered [[pin $test_mode_inverter A] getNet]
set rst_csr_buffered [[pin $csr_sync0 D] getNet]
set clock_candidates [lsort -unique [lmap inst [list $sync0 $sync1 $ack] {[pin $inst CLK] getNet}]]
foreach {label net} [list core_req $core_req req_sync $req_sync req_sync_n $req_sync_n ack_n $ack_n \
    core_rst $core_rst core_rst_n $core_rst_n test_mode $test_mode_buffered rst_csr_n $rst_csr_buffered] {
  puts [format "eco-d0: %-12s %s" $label [$net getName]]
}
puts "eco-d0: access pins [lmap iterm $access_pins {$iterm getName}]"

# Remove the fill and open the router
remove_fillers
if {![grt::have_routes]} {
  puts "eco-d0: no global routes in the start, routing globally"
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
}
global_route -start_incremental

# Add the new cells and nets
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "eco-d0: net $name exists" }
  return $net
}

proc new_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco-d0: no master $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} { error "eco-d0: cell $name exists" }
  lappend ::new_cells $inst
  return $inst
}

proc hook {inst pin_name net} {
  set iterm [pin $inst $pin_name]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

set new_cells {}
set flop_master DFFHQNx1_ASAP7_75t_R

# Synchronize the register-port reset into clk (u_rst_sync_csr_core)
set stage0 [new_cell {u_rst_sync_csr_core.stage_q\[0\]$_DFF_P_} $flop_master]
set stage0_n [new_net eco_d0_csr_core_stage0_n]
set stage0_q [new_net {u_rst_sync_csr_core.stage_q\[0\]}]
set stage1 [new_cell {u_rst_sync_csr_core.stage_q\[1\]$_DFF_P_} $flop_master]
set stage1_n [new_net eco_d0_csr_core_stage1_n]
hook $stage0 D $rst_csr_buffered
hook $stage0 QN $stage0_n
set stage_inverter [new_cell eco_d0_csr_core_stage_inv INVx1_ASAP7_75t_R]
hook $stage_inverter A $stage0_n
hook $stage_inverter Y $stage0_q
hook $stage1 D $stage0_q
hook $stage1 QN $stage1_n

# Bypass the synchronizer in test mode: csr_rst = test_mode ? !rst_csr_n : !stage_q[1]
set test_mode_n_local [new_net eco_d0_test_mode_n]
set test_reset [new_net eco_d0_test_csr_reset]
set csr_rst [new_net eco_d0_csr_rst]
set cell [new_cell eco_d0_test_mode_inv INVx1_ASAP7_75t_R]
hook $cell A $test_mode_buffered
hook $cell Y $test_mode_n_local
set cell [new_cell eco_d0_test_csr_reset NOR2x1_ASAP7_75t_R]
hook $cell A $rst_csr_buffered
hook $cell B $test_mode_n_local
hook $cell Y $test_reset
set cell [new_cell eco_d0_csr_rst AO21x1_ASAP7_75t_R]
hook $cell A1 $stage1_n
hook $cell A2 $test_mode_n_local
hook $cell B $test_reset
hook $cell Y $csr_rst

# Hold the access while either reset acts: req_eff = req_sync & !rst & !csr_rst
set req_eff [new_net eco_d0_req_held]
set cell [new_cell eco_d0_req_held NOR3x1_ASAP7_75t_R]
hook $cell A $req_sync_n
hook $cell B $core_rst
hook $cell C $csr_rst
hook $cell Y $req_eff
foreach iterm $access_pins {
  $iterm disconnect
  $iterm connect $req_eff
}

# Let ack_q rise only outside the resets: ack_q' = req_sync & (ack_q | !(rst | csr_rst))
set ack_keep [new_net eco_d0_ack_keep]
set cell [new_cell eco_d0_ack_keep OAI21x1_ASAP7_75t_R]
hook $cell A1 $core_rst
hook $cell A2 $csr_rst
hook $cell B $ack_n
hook $cell Y $ack_keep
hook $ack_gate B $ack_keep

# Take the core reset off the request synchronizer
# The old clear gates stay in place with their outputs unloaded.
set sync1_d [new_net eco_d0_sync_req_stage0]
set cell [new_cell eco_d0_sync_req_stage_inv INVx1_ASAP7_75t_R]
hook $cell A [[pin $sync0 QN] getNet]
hook $cell Y $sync1_d
hook $sync0 D $core_req
hook $sync1 D $sync1_d
set unloaded [list $sync0_gate $sync1_gate]

# Place each new cell beside its loads, then legalize the new cells alone
# Cells that drive only new cells go beside ack_q, where the handshake is.
# Every start cell is locked, so that only new cells move.
proc loads_centre {inst fallback} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [loads_of [$iterm getNet]] {
      set load_inst [$load getInst]
      if {[lsearch -exact $::new_cells $load_inst] >= 0} continue
      lassign [$load_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return $fallback }
  set count [llength $xs]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double($count))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double($count))}]]
}

set handshake [$ack getLocation]
foreach inst $new_cells {
  $inst setLocation {*}[loads_centre $inst $handshake]
  $inst setPlacementStatus PLACED
}
set start_status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0} continue
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
foreach inst $new_cells {
  puts [format "eco-d0: %-40s %-22s at %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}

# Hang both flops on the nearest leaf of the handshake's own clock nets
foreach flop [list $stage0 $stage1] {
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 1e12
  foreach net $clock_candidates {
    lassign [[driver_of $net] getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  hook $flop CLK $best
  puts [format "eco-d0: [$flop getName] clocked by [$best getName], driver [[driver_of $best] getName] %.1f um away" \
    [expr {$best_distance / 1000.0}]]
}

# Stop here on a trial of the edits alone (ECO_EDITS_ONLY=1)
if {[info exists ::env(ECO_EDITS_ONLY)] && $::env(ECO_EDITS_ONLY)} {
  puts "eco-d0: edits done, stopping before the route"
  exit
}

# Drop the wires of the nets whose pins changed
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    lappend touched $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
set touched_file [open $report_dir/d0_touched_nets.txt w]
foreach net $touched { puts $touched_file [$net getName] }
close $touched_file
puts "eco-d0: [llength $touched] nets to route: [lmap net $touched {$net getName}]"

# Route the touched nets
# A kept wire can leave a pin of an untouched net without an access point
# (DRT-1231); that net's wire is dropped too and the route run again.
global_route -end_incremental -congestion_report_file $report_dir/d0_congestion.rpt

# Take the clock tree's non-default rules off the untouched nets while routing
# Read back from the database, the wires of the 89 nets that carry them showed
# about 140 spacing violations on M1 and M2 at their pins, and the detailed
# router rerouted 130 untouched nets, the clock root's wire among them, to
# clear them. With the rules off those wires are taken as they are.
set held_rules [dict create]
foreach net [$block getNets] {
  if {[lsearch -exact $touched $net] >= 0} continue
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  dict set held_rules [$net getName] $rule
  $net setNonDefaultRule NULL
}
puts "eco-d0: non-default rules held off [dict size $held_rules] untouched nets while routing"

# Copy the held nets' wires
# The detailed router writes every net's wire anew under the rule that the net
# has at that moment, so the held nets would come back with every segment
# marked TAPER (default rule). The copies keep B0's rule marks.
set held_wires [dict create]
dict for {name rule} $held_rules {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  set copy [odb::dbWire_create $block]
  $copy append $wire
  dict set held_wires $name $copy
}

# Route in detail
set extra_nets {}
for {set attempt 1} {1} {incr attempt} {
  set arguments [list -output_drc $report_dir/d0_route_drc.rpt -output_maze $out_dir/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  if {![catch {detailed_route {*}$arguments} message]} break
  if {$attempt >= 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $message -> pin_name]} {
    error $message
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  set net [[pin $inst [string range $pin_name [expr {$split + 1}] end]] getNet]
  puts "eco-d0: route stopped at $pin_name, dropping the wire of [$net getName] too"
  lappend extra_nets [$net getName]
  odb::dbWire_destroy [$net getWire]
}
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -output_drc $report_dir/d0_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  incr antenna_rounds
}
check_antennas -report_file $report_dir/d0_antennas.log
if {![design_is_routed]} { error "eco-d0: the design has unrouted nets" }
dict for {name rule} $held_rules {
  [$block findNet $name] setNonDefaultRule $rule
}

# Put the held nets' own wires back where the router kept their shapes
# A held net that the router moved keeps the router's wire, and make d0-wires
# lists it among the nets with a new wire. Its unused copy belongs to no net,
# so dropping it prints ODB-0062.
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      if {[llength $path]} { lappend paths $path }
      set path [list $opcode [[$decoder getLayer] getName]]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
      lappend path [$decoder getPoint]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      lappend path [$decoder getPoint_ext]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      lappend path [[$decoder getVia] getName]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      lappend path [[$decoder getTechVia] getName]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lappend path [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  lappend paths $path
  $decoder -delete
  return [lsort $paths]
}

set wires_back 0
dict for {name copy} $held_wires {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL" && [wire_paths [$net getWire]] eq [wire_paths $copy]} {
    $copy attach $net
    incr wires_back
  } else {
    puts "eco-d0: $name was rerouted and keeps the router's wire"
    odb::dbWire_destroy $copy
  }
}
puts "eco-d0: $wires_back of [dict size $held_wires] held nets have their own wires back, rule marks included"

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Count added, resized, removed and moved cells
set added {}
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $physical_only} continue
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  if {[dict get $start_cells $name] ne $master} { incr resized }
  if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
set removed [llength [lmap name [dict keys $start_cells] {expr {[dict exists $present $name] ? [continue] : $name}}]]
if {[llength $added] > 50} { error "eco-d0: [llength $added] cells added, more than the 50 planned at most" }
if {$moved || $removed} { error "eco-d0: $moved start cells moved and $removed removed" }

# Write the results
write_db $out_dir/6_final.odb
write_sdc -no_timestamp $out_dir/6_final.sdc
foreach obstruction [$block getObstructions] {
  if {![$obstruction isSystemReserved]} { odb::dbObstruction_destroy $obstruction }
}
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v -remove_cells [find_physical_only_masters]

# Compare the timing before and after
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/6_final.spef
read_parasitics $out_dir/6_final.spef
set after [timing_summary after]
set new_failing [lmap name [dict get $after failing] {expr {$name in [dict get $before failing] ? [continue] : $name}}]

# Write the counts and the comparison
set counts [open $report_dir/d0_counts.txt w]
puts $counts [format "start cells            %d" $start_count]
puts $counts [format "cells added            %d" [llength $added]]
foreach name $added { puts $counts "  $name [[[$block findInst $name] getMaster] getName]" }
puts $counts [format "cells resized          %d" $resized]
puts $counts [format "cells removed          %d" $removed]
puts $counts [format "start cells moved      %d" $moved]
puts $counts [format "cells left unloaded    %d" [llength $unloaded]]
foreach inst $unloaded { puts $counts "  [$inst getName] [[$inst getMaster] getName]" }
puts $counts [format "nets routed            %d" [expr {[llength $touched] + [llength $extra_nets]}]]
foreach name $extra_nets { puts $counts "  $name (kept wire stopped the route)" }
puts $counts ""
puts $counts [format "%-22s %10s %10s" "" before after]
foreach {key label} {slew "slew violations" hold_count "hold failing"} {
  puts $counts [format "%-22s %10d %10d" $label [dict get $before $key] [dict get $after $key]]
}
foreach {key label} {hold "hold WNS (ps)" setup "setup WNS (ps)"} {
  puts $counts [format "%-22s %10.1f %10.1f" $label [dict get $before $key] [dict get $after $key]]
}
puts $counts [format "%-22s %10d %10d" "setup failing" [llength [dict get $before failing]] [llength [dict get $after failing]]]
puts $counts ""
puts $counts "new failing setup endpoints: [llength $new_failing]"
foreach name $new_failing { puts $counts "  $name" }
close $counts
puts [exec cat $report_dir/d0_counts.txt]
if {[llength $new_failing] || [dict get $after hold_count] || [dict get $after slew]} {
  error "eco-d0: timing is worse than B0's"
}
