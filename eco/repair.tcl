# ide_tx repair on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(ECO_THREADS)
set out_dir $::env(ECO_OUT)
set report_dir $::env(ECO_REPORTS)
set prefix $::env(ECO_NAME)
file mkdir $out_dir $report_dir

# Read the platform and the revision A0 database
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
puts "eco: start $::env(ECO_START)"

# Read the start's constraints, then the revision's own limits if it has any
read_sdc $::env(ECO_START_SDC)
if {[info exists ::env(ECO_OVERLAY)] && $::env(ECO_OVERLAY) ne ""} {
  read_sdc $::env(ECO_OVERLAY)
}
puts "eco: $prefix from $::env(ECO_START)"
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Check that the start matches the mode asked for
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed != $::env(ECO_ROUTED)} {
  error "eco: ECO_ROUTED is $::env(ECO_ROUTED), but the start database has routed=$routed"
}
if {!$routed && ![grt::have_routes]} {
  error "eco: the start database has neither detailed nor global routing"
}
puts "eco: detailed routing in the start: $routed"

# Parasitics of the current layout
# A routed start reads the SPEF written beside it, and each corner reads the
# same file, so that fast-corner hold is not taken from the slow corner's
# annotation. Extraction waits until the database is written, because
# extract_parasitics in the session made the detailed router find a million
# violations in a tenth of its first pass. Cells that the ECO adds are
# estimated until they are routed.
# Estimate the nets that the stage changes (ECO_ESTIMATE_EDITS, stage b0)
# With the start's SPEF alone, a split net keeps its whole old annotation and
# a new net has no wire, which hid ten hold misses on run a0_r6_close. Every
# net is estimated, the SPEF replaces the estimate on nets whose pins are as
# at the start, and the resizer then estimates again whatever it changes.
# Swaps by replace_cell need this reading again, or the estimator stops with
# EST-0104.
proc eco_estimate_edits {} {
  return [expr {[info exists ::env(ECO_ESTIMATE_EDITS)] && $::env(ECO_ESTIMATE_EDITS)}]
}

proc eco_changed_nets {} {
  global block start_pins
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {![info exists start_pins] || ![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
      lappend changed $net
    }
  }
  return $changed
}

proc eco_refresh_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_START_SPEF)
  }
  set changed [dict create]
  foreach net [eco_changed_nets] { dict set changed $net 1 }
  set estimated 0
  foreach sta_net [get_nets *] {
    if {![dict exists $changed [sta::sta_to_db_net $sta_net]]} continue
    est::estimate_parasitic_net $sta_net
    incr estimated
  }
  if {$estimated != [dict size $changed]} {
    error "eco: [dict size $changed] changed nets, but $estimated found by the timer"
  }
  puts "eco: start SPEF on the unchanged nets, $estimated changed nets estimated from placement"
}

proc eco_parasitics {stage} {
  global routed out_dir
  if {!$routed} {
    estimate_parasitics -global_routing
    return
  }
  if {$stage eq "start"} {
    set spef $::env(ECO_START_SPEF)
    if {[eco_estimate_edits]} {
      eco_refresh_parasitics
      return
    }
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $out_dir 6_final.spef]
    write_spef $spef
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Collect the endpoints that fail setup
proc failing_setup_endpoints {{slack_max 0}} {
  set text [sta::redirect_string_begin]
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max -format end
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) .*\((VIOLATED|MET)\)\s*$} $line -> pin]} {
      lappend names $pin
    }
  }
  return [lsort -unique $names]
}

# Summarize slew, hold and setup
proc timing_summary {label} {
  global report_dir prefix
  set slew_count [sta::max_slew_violation_count]
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set failing [failing_setup_endpoints]
  set hold_count [sta::endpoint_violation_count min]
  puts [format "eco: %-6s slew violations %d, hold WNS %.1f ps (%d failing), setup WNS %.1f ps (%d failing)" \
    $label $slew_count $hold_wns $hold_count $setup_wns [llength $failing]]
  report_check_types -max_slew -violators -scenes slow > $report_dir/${prefix}_${label}_slew.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $report_dir/${prefix}_${label}_hold.rpt
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $report_dir/${prefix}_${label}_setup.rpt
  return [dict create slew $slew_count hold $hold_wns hold_count $hold_count setup $setup_wns failing $failing]
}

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
puts "eco: $start_count cells in the start, fill and taps aside"

# Record each routed net's pins
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} continue
  dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

eco_parasitics start
set before [timing_summary before]

# Remove the fill and open the router
# A routed database that holds no guides is routed globally first, so that the
# incremental router has a start.
remove_fillers
if {![grt::have_routes]} {
  puts "eco: no global routes in the start, routing globally"
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
}
global_route -start_incremental

# Keep registers at their size and the clock network unbuffered
# Every size of each register's family is barred, so that setup repair cannot
# swap a flop. The clock nets are held, so their buffers change only by the
# swaps below. Holding the cells themselves would also stop buffering ahead of
# their data pins.
set register_families {}
foreach cell [all_registers -cells] {
  if {[regexp {^([A-Z]+)x} [get_property $cell ref_name] -> family]} {
    lappend register_families $family
  }
}
set register_families [lsort -unique $register_families]
foreach family $register_families {
  set_dont_use [get_lib_cells */${family}x*]
}
set frozen_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
  lappend frozen_nets $net
  $net setDoNotTouch 1
}
puts "eco: register families $register_families barred from sizing, [llength $frozen_nets] clock nets held"

# Size up drivers whose loads see too slow an edge
# Buffers and inverters are swapped to the next drive of the same function and
# threshold voltage.
proc next_drive {master_name} {
  if {![regexp {^(BUF|INV)x([0-9p]+)(f?)_(ASAP7_75t_[A-Z]+)$} $master_name -> function drive - flavor]} {
    return ""
  }
  set current [string map {p .} $drive]
  set best ""
  set best_drive inf
  foreach lib_cell [get_lib_cells */${function}x*_$flavor] {
    set name [get_name $lib_cell]
    if {![regexp "^${function}x(\[0-9p\]+)(f?)_$flavor\$" $name -> drive]} continue
    if {[get_property $lib_cell dont_use]} continue
    set value [string map {p .} $drive]
    if {$value > $current && $value < $best_drive} {
      set best $name
      set best_drive $value
    }
  }
  return $best
}

proc slew_drivers {kind} {
  global block
  set text [sta::redirect_string_begin]
  report_check_types -max_slew -violators -scenes slow
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} continue
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set bterm [$block findBTerm $pin_name]
      if {$bterm eq "NULL"} continue
      set iterm $bterm
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set name [[$driver getInst] getName]
    if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
      dict set drivers $name $slew
    }
  }
  return $drivers
}

# A swap that gains less than 1 ps at the worst load is taken back, since the
# wire then sets the edge.
proc size_up_drivers {kind} {
  global block
  set count 0
  set done {}
  set worst [slew_drivers $kind]
  for {set pass 1} {$pass <= 6} {incr pass} {
    set swapped [dict create]
    dict for {name slew} $worst {
      if {$name in $done} continue
      set inst [$block findInst $name]
      set old [[$inst getMaster] getName]
      set new [next_drive $old]
      if {$new eq ""} {
        lappend done $name
        continue
      }
      replace_cell $name $new
      dict set swapped $name [list $old $new $slew]
    }
    if {![dict size $swapped]} break
    set worst [slew_drivers $kind]
    dict for {name swap} $swapped {
      lassign $swap old new slew
      set now [expr {[dict exists $worst $name] ? [dict get $worst $name] : 0}]
      if {$now > $slew - 1.0} {
        replace_cell $name $old
        lappend done $name
        continue
      }
      puts [format "eco: %s %s -> %s, worst load %.1f -> %.1f ps" $name $old $new $slew $now]
      incr count
    }
  }
  foreach name $done {
    if {[dict exists $worst $name]} {
      puts [format "eco: %s still drives a %.1f ps edge" $name [dict get $worst $name]]
    }
  }
  return $count
}

# Input pins on clock nets whose slow-corner edge is over a limit
# Each entry is the pin's name, its odb term, its net, its slew in ps and its
# cell. The pins are read one by one, because set_max_transition -clock_path
# did not reach the clock pins in report_check_types here (they showed the
# design's 120 ps). A routed net that the stage has split keeps its old
# annotation until the end, so a count after the edits reads high.
proc clock_pins_over {limit} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} { error "eco: no timing pin for [$iterm getName]" }
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        lappend found [list [get_full_name $pin] $iterm $net $slew [[[$iterm getInst] getMaster] getName]]
      }
    }
  }
  return $found
}

# Mark the nets that the stage's clock buffers drive as clock nets, held like the rest
proc mark_clock_nets {} {
  global block frozen_nets
  foreach net [$block getNets] {
    if {![string match eco_clock_* [$net getName]] || [$net getSigType] eq "CLOCK"} continue
    $net setSigType CLOCK
    $net setDoNotTouch 1
    lappend frozen_nets $net
  }
}

# Mend slow clock wires ahead of revision B0
# Only where the stage allows clock changes (revision A0). B0 lowers the limit
# to 90 ps and may only resize clock buffers, so clock pins are brought under
# 80 ps here. A clock port whose own net is slow gets a buffer beside its pin,
# since the tree's root stands far from the north edge. Any other slow clock
# pin gets a buffer halfway along its wire. In run a0_r6 these were the clock
# port's wire and the inputs of eight SRAM clock buffers, 109 to 201 ps.
set clock_buffers 0
set register_buffers 0
if {[info exists ::env(ECO_CLOCK_SKEW)] && $::env(ECO_CLOCK_SKEW)} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # Start the legalizer with every cell held, which insert_buffer needs
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }

  set slow [clock_pins_over 80]
  puts "eco: [llength $slow] clock pins over 80 ps"
  set done_nets {}
  foreach entry $slow {
    lassign $entry pin_name term net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT" || [$net getName] in $done_nets} continue
      set box [$bterm getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu) / double($dbu)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $dbu) / double($dbu)}]
      $net setDoNotTouch 0
      insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx16f_ASAP7_75t_L] 0] -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name eco_clock_port_buffer -net_name eco_clock_port_net
      $net setDoNotTouch 1
      lappend done_nets [$net getName]
      puts "eco: clock port [$bterm getName] buffered at its pin"
      incr clock_buffers
    }
  }
  mark_clock_nets
  foreach entry $slow {
    lassign $entry pin_name term net slew
    if {[$net getName] in $done_nets} continue
    set load [$term getInst]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [$load getLocation] load_x load_y
    $net setDoNotTouch 0
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx8_ASAP7_75t_L] 0] \
      -load_pins [get_pins [$term getName]] \
      -location [list [expr {($driver_x + $load_x) / (2.0 * $dbu)}] [expr {($driver_y + $load_y) / (2.0 * $dbu)}]] \
      -buffer_name eco_clock_buffer -net_name eco_clock_net
    $net setDoNotTouch 1
    puts [format "eco: %s (%.1f ps) driven through a buffer halfway along its wire" $pin_name $slew]
    incr clock_buffers
  }
  mark_clock_nets

  # Register clock pins over 65 ps at the slow corner
  # Sign-off holds register clock pins to 60 ps at the typical corner, which
  # the stage does not load. On the leaves of run a0_r6 the typical edge was
  # 0.83 to 0.89 of the slow one (64.8 ps typical for 74.3 ps slow), so 65 ps
  # slow keeps the typical edge under 58 ps. These are the far registers of
  # gated leaves that span most of the block's width (10 registers on 4 leaves
  # in run a0_r6). Each such leaf gets one buffer halfway between its driver
  # and the middle of its slow registers, which it then drives; the registers
  # nearer the driver stay on it. Tree buffers keep the 80 ps bound above.
  set groups [dict create]
  foreach entry [clock_pins_over 65] {
    lassign $entry pin_name term net slew master
    if {[regexp {^(BUF|INV)x} $master]} continue
    dict lappend groups [$net getName] [list $pin_name $term]
  }
  dict for {net_name terms} $groups {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach entry $terms {
      lassign $entry pin_name term
      lassign [[$term getInst] getLocation] load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
      lappend pins [get_pins [$term getName]]
    }
    set count [llength $terms]
    set x [expr {($driver_x + $sum_x / $count) / (2.0 * $dbu)}]
    set y [expr {($driver_y + $sum_y / $count) / (2.0 * $dbu)}]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx8_ASAP7_75t_L] 0] -load_pins $pins \
      -location [list $x $y] -buffer_name eco_clock_leaf_buffer -net_name eco_clock_leaf_net
    $net setDoNotTouch 1
    puts [format "eco: %d registers on %s driven through a buffer at (%.1f, %.1f)" $count $net_name $x $y]
    incr clock_buffers
    incr register_buffers
  }
  mark_clock_nets
  puts "eco: $clock_buffers clock buffers added, $register_buffers of them on register leaves"
}

# Clock buffers first, since the ECO changes nothing else on the clock network
set clock_resized [size_up_drivers CLOCK]
if {[eco_estimate_edits]} { eco_refresh_parasitics }
puts "eco: $clock_resized clock buffer swaps"

# Repair slew and capacitance at the revision's limit
# Stage b0 keeps a 10% slew margin in its first round, because the nets of
# its new buffers are estimated from placement until they are routed; its
# second round (eco/eco.mk) reads them routed and keeps 3%.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 0 -verbose

# Split the wires to outputs that are still too slow
# repair_design leaves the long nets from the last buffer to an output port, so
# a buffer goes halfway along each, and the legalizer finds it a site.
set dbu [$block getDbUnitsPerMicron]
set text [sta::redirect_string_begin]
report_check_types -max_slew -violators -scenes slow
set text [sta::redirect_string_end]
set port_buffers 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set bterm [$block findBTerm $pin_name]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set box [[$driver getInst] getBBox]
  set pin_box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax] + [$pin_box xMin] + [$pin_box xMax]) / (4.0 * $dbu)}]
  set y [expr {([$box yMin] + [$box yMax] + [$pin_box yMin] + [$pin_box yMax]) / (4.0 * $dbu)}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_ports $pin_name] -location [list $x $y] \
    -buffer_name eco_port_buffer -net_name eco_port_net
  incr port_buffers
}
puts "eco: $port_buffers output wires split"

# Size up the drivers of signals that are still too slow
set port_resized [size_up_drivers SIGNAL]
if {[eco_estimate_edits]} { eco_refresh_parasitics }
puts "eco: $port_resized further driver swaps"

# Delay the clock of gates whose enable misses setup
# Only where the stage allows clock changes (revision A0). A clock gate's clock
# pin arrives a gate and a subtree ahead of its registers, so an enable that
# comes straight from an input port can miss by a few picoseconds. A buffer
# ahead of the gate's clock pin moves the gate and its registers later by
# about 30 ps, and hold repair below pays for their input paths. Gates within
# 5 ps of failing are taken too, because sign-off's extraction read the second
# ingress gate 1.7 ps short where this one read it as met.
set gate_skews 0
if {[info exists ::env(ECO_CLOCK_SKEW)] && $::env(ECO_CLOCK_SKEW)} {
  foreach pin_name [failing_setup_endpoints 5] {
    if {![regexp {^(.*)/ENA$} $pin_name -> gate]} continue
    set escaped [string map {\[ \\\[ \] \\\]} $gate]
    set clock_pin [get_pins -quiet $escaped/CLK]
    if {$clock_pin eq ""} continue
    set clock_iterm [sta::sta_to_db_pin $clock_pin]
    set clock_net [$clock_iterm getNet]
    $clock_net setDoNotTouch 0
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $clock_pin \
      -buffer_name clkbuf_gate_skew -net_name clknet_gate_skew
    $clock_net setDoNotTouch 1
    set new_net [$clock_iterm getNet]
    $new_net setSigType CLOCK
    $new_net setDoNotTouch 1
    lappend frozen_nets $new_net
    puts "eco: $gate clocked through a buffer on [$new_net getName]"
    incr gate_skews
  }
}
puts "eco: $gate_skews clock gates delayed"

# Repair hold at the fast corner
# The margin is 5 ps and not the flow's 10, because the flow's margin alone
# took two thirds of the cells that the ECO may add. Hold buffers stop where
# the 3% allowance would run out, with 100 cells kept back for setup.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set added_so_far 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} continue
  if {![dict exists $start_cells [$inst getName]]} { incr added_so_far }
}
set hold_budget [expr {int(0.03 * $start_count) - $added_so_far - 100}]
# A second round of stage b0 starts from the first round's result and is
# given what is left of the 3% allowance (ECO_HOLD_BUDGET)
if {[info exists ::env(ECO_HOLD_BUDGET)] && $::env(ECO_HOLD_BUDGET) ne ""} {
  set hold_budget [expr {min($hold_budget, $::env(ECO_HOLD_BUDGET))}]
}
set hold_percent [expr {max(0.0, 100.0 * $hold_budget / [llength [$block getInsts]])}]
puts [format "eco: hold margin %s ps, at most %d hold buffers" $hold_margin $hold_budget]
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -max_buffer_percent $hold_percent -verbose

# Repair setup, with no buffer removal or cloning
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -repair_tns 100 -verbose

# Legalize the new and resized cells around the unchanged ones
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  if {[dict get $start_cells $name] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Release the clock nets
foreach net $frozen_nets { $net setDoNotTouch 0 }

# Drop the wires of nets whose pins changed or whose cells moved or changed size
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  set place [list {*}[$inst getLocation] [$inst getOrient]]
  if {[dict get $start_cells $name] ne [[$inst getMaster] getName] || [dict get $start_places $name] ne $place} {
    lappend changed_cells $inst
  }
}
set stale {}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend stale $net }
  }
}
dict for {name pins} $start_pins {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[lsort [lmap iterm [$net getITerms] {$iterm getName}]] ne $pins} { lappend stale $net }
}
# Drop the wires that could stop an incremental route (ECO_DROP_NETS)
# The list comes from eco/access_risk.py. A round that changed nothing keeps
# every wire and skips the route.
set risk_nets 0
set any_new 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} continue
  if {![dict exists $start_cells [$inst getName]]} { set any_new 1; break }
}
if {[info exists ::env(ECO_DROP_NETS)] && $::env(ECO_DROP_NETS) ne "" && ($any_new || [llength $stale])} {
  set list_file [open $::env(ECO_DROP_NETS)]
  foreach name [split [string trim [read $list_file]] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: $::env(ECO_DROP_NETS) names $name, which is not in the database" }
    lappend stale $net
    incr risk_nets
  }
  close $list_file
  puts "eco: $risk_nets nets listed in $::env(ECO_DROP_NETS)"
}
set rewired 0
foreach net [lsort -unique $stale] {
  if {[$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rewired
}
puts "eco: [llength $changed_cells] start cells changed, wires of $rewired nets removed"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $report_dir/${prefix}_congestion.rpt

# Route in detail, then repair antennas
# On run a0_r6 the incremental route stopped four times with DRT-1231 on M2
# pins of scan flops that the stage had not touched (see eco/access_risk.py).
# After such a stop every signal and clock wire is dropped and the block is
# routed again from its guides, which ECO_FULL_ROUTE=1 does from the start.
# That costs slack: it moved untouched long wires of B0 from 73 to 102 ps.
proc drop_all_wires {} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "eco: wires of all $count routed nets dropped, routing the block from its guides"
}

proc eco_detailed_route {{full 0}} {
  global block report_dir out_dir prefix
  set arguments [list -output_drc $report_dir/${prefix}_route_drc.rpt -output_maze $out_dir/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  if {$full} { drop_all_wires }
  if {![catch {detailed_route {*}$arguments} message]} return
  if {$full || ![string match {*DRT-1231*} $message]} { error $message }
  puts "eco: incremental route stopped: $message"
  drop_all_wires
  detailed_route {*}$arguments
}

# Skip the detailed route when the repairs left every wire in place
set new_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_only} continue
  if {![dict exists $start_cells [$inst getName]]} { incr new_cells }
}
puts "eco: $new_cells new cells"
if {$routed && ($new_cells || $rewired)} {
  eco_detailed_route [expr {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE)}]
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    eco_detailed_route
    incr antenna_rounds
  }
  check_antennas -report_file $report_dir/${prefix}_antennas.log
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
}

# Fill and connect supplies
if {$routed} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

# Count added, resized, removed and moved cells
set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $physical_only} continue
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  if {[dict get $start_cells $name] ne $master} { incr resized }
  if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
set removed 0
foreach name [dict keys $start_cells] {
  if {![dict exists $present $name]} { incr removed }
}
set added_pct [expr {100.0 * $added / $start_count}]

if {$added_pct > 3.0} {
  error [format "eco: %d cells added, %.2f%% of the start, over the 3%% allowed" $added $added_pct]
}

# Write the results
# The notch's obstructions are system reserved and stay in the DEF.
if {$routed} {
  write_db $out_dir/6_final.odb
  write_sdc -no_timestamp $out_dir/6_final.sdc
  foreach obstruction [$block getObstructions] {
    if {![$obstruction isSystemReserved]} { odb::dbObstruction_destroy $obstruction }
  }
  write_def $out_dir/6_final.def
  write_verilog $out_dir/6_final.v -remove_cells [find_physical_only_masters]
} else {
  write_db $out_dir/5_eco_grt.odb
  write_sdc -no_timestamp $out_dir/5_eco_grt.sdc
  write_verilog $out_dir/5_eco_grt.v -remove_cells [find_physical_only_masters]
  puts "eco: no detailed routing in the start, so the ECO stops after global routing"
}

# Compare the timing before and after
eco_parasitics final
set after [timing_summary after]
set new_failing {}
foreach pin [dict get $after failing] {
  if {$pin ni [dict get $before failing]} { lappend new_failing $pin }
}

# Write the counts and the comparison
set counts [open $report_dir/${prefix}_counts.txt w]
puts $counts [format "start cells            %d" $start_count]
puts $counts [format "cells added            %d (%.2f%%)" $added $added_pct]
puts $counts [format "cells resized          %d (%d clock buffers)" $resized $clock_resized]
puts $counts [format "cells removed          %d" $removed]
puts $counts [format "start cells moved      %d" $moved]
puts $counts [format "nets rewired           %d" $rewired]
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
foreach pin $new_failing { puts $counts "  $pin" }
close $counts
puts [exec cat $report_dir/${prefix}_counts.txt]

