# Floorplan and scan check of an ide_tx database

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}
proc note {message} {
  puts "check: $message"
}

set odb_file $::env(ODB)
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
note "reading $odb_file"

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Outline
# The die is a rectangle with its north-east corner notched by a third of the
# width and 40% of the height.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set points [[$block getDieAreaPolygon] getPoints]
set notch {}
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  set x [um [$point x]]
  set y [um [$point y]]
  if {[list $x $y] ni $corners} { lappend corners [list $x $y] }
  if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} {
    lappend notch [list $x $y]
  }
}
if {[llength $corners] != 6 || [llength $notch] != 1} {
  fail "outline: the die has [llength $corners] corners and [llength $notch] re-entrant corners, not 6 and 1"
  set notch_x $die_width
  set notch_y $die_height
} else {
  lassign [lindex $notch 0] notch_x notch_y
  set cut_x [expr {($die_width - $notch_x) / $die_width}]
  set cut_y [expr {($die_height - $notch_y) / $die_height}]
  note [format "outline %.2f x %.2f um, notch %.1f%% of the width and %.1f%% of the height" \
    $die_width $die_height [expr {100 * $cut_x}] [expr {100 * $cut_y}]]
  if {abs($cut_x - 1 / 3.0) > 0.01 || abs($cut_y - 0.4) > 0.01} {
    fail "outline: notch is not a third of the width by 40% of the height"
  }
}

# Utilization
# The starting utilization counts the synthesized cells and the macros over the
# notched core. The flow stores the synthesized cell area in the database.
set core [$block getCoreArea]
set core_area 0.0
foreach row [$block getRows] {
  set core_area [expr {$core_area + [um [[$row getBBox] dx]] * [um [[$row getBBox] dy]]}]
}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set notched_core [expr {[um [$core dx]] * [um [$core dy]] - ([um [$core xMax]] - ($notch_x - [um [$core xMin]])) * ([um [$core yMax]] - ($notch_y - [um [$core yMin]]))}]
set property [odb::dbDoubleProperty_find $block ide_tx_synth_cell_area]
if {$property eq "NULL"} {
  fail "utilization: the database does not record the synthesized cell area"
} else {
  set start [expr {100 * ([$property getValue] + $macro_area) / $notched_core}]
  note [format "starting utilization %.2f%% (cells %.1f um2, macros %.1f um2, notched core %.1f um2)" \
    $start [$property getValue] $macro_area $notched_core]
  # Revision C0 takes A0's outline for its drop-in, so its own netlist sets
  # its utilization and only A0's is held to 46%.
  if {[info exists ::env(IDE_TX_OUTLINE)] && $::env(IDE_TX_OUTLINE) eq "a0"} {
    note "utilization: the outline is A0's, so the 46% start is not held"
  } elseif {abs($start - 46.0) > 0.5} {
    fail [format "utilization: starting utilization %.2f%% is not 46%%" $start]
  }
}
note [format "present utilization %.2f%% of the notched core" [expr {100 * ($cell_area + $macro_area) / $notched_core}]]

# Macros
# Only R0, MY, MX and R180 keep the pin edge upright. R0 and MX put the pins west.
proc pins_east {inst} {
  return [expr {[$inst getOrient] in {MY R180}}]
}
set by_master [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict lappend by_master [[$inst getMaster] getName] $inst
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro: [$inst getName] has orientation [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro: [$inst getName] is not fixed"
  }
}
foreach {master count} {fakeram7_128x64 8 fakeram_256x128 1 fakeram_256x64 1 fakeregfile_128x64 1} {
  if {![dict exists $by_master $master] || [llength [dict get $by_master $master]] != $count} {
    fail "macro: expected $count $master"
    dict set by_master $master {}
  }
}

# Tag log in the south-west corner with its pins east
foreach tag_log [dict get $by_master fakeram_256x128] {
  set box [$tag_log getBBox]
  if {abs([$box xMin] - [$core xMin]) > 0.1 * $dbu || abs([$box yMin] - [$core yMin]) > 0.1 * $dbu} {
    fail "macro: tag log is not flush with the west and south core edges"
  }
  if {![pins_east $tag_log]} {
    fail "macro: tag log pins do not face east"
  }
  set channel_west [$box xMax]
  set tag_top [$box yMax]
}

# Counter log and counter file east of it, pins west, across one channel
foreach master {fakeram_256x64 fakeregfile_128x64} {
  foreach inst [dict get $by_master $master] {
    set box [$inst getBBox]
    if {[pins_east $inst]} {
      fail "macro: [$inst getName] pins do not face west"
    }
    if {[info exists channel_west]} {
      set channel [um [expr {[$box xMin] - $channel_west}]]
      if {$channel < 8.0} {
        fail [format "macro: channel west of %s is %.2f um, under 8 um" [$inst getName] $channel]
      }
      if {[$box yMax] > $tag_top} {
        fail "macro: [$inst getName] reaches above the tag log"
      }
    }
  }
}

# State macros: four facing pairs in two rows north of the centre
set state [dict get $by_master fakeram7_128x64]
set rows [dict create]
foreach inst $state {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] $inst
  if {[$box yMin] < [$core yMin] + [$core dy] / 2} {
    fail "macro: [$inst getName] lies south of the core centre"
  }
  if {[$box xMax] > round($notch_x * $dbu) - round(7.0 * $dbu)} {
    fail "macro: [$inst getName] leaves under 7 um to the notch edge"
  }
}
if {[llength $state] == 8 && [dict size $rows] != 2} {
  fail "macro: state macros stand in [dict size $rows] rows, not 2"
}
dict for {row members} $rows {
  set ordered [lsort -integer -index 0 [lmap inst $members {list [[$inst getBBox] xMin] $inst}]]
  foreach {left right} [lmap item $ordered {lindex $item 1}] {
    if {$right eq ""} {
      fail "macro: [$left getName] has no partner"
      continue
    }
    if {![pins_east $left] || [pins_east $right]} {
      fail "macro: [$left getName] and [$right getName] do not face each other"
    }
    set channel [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {$channel < 8.0} {
      fail [format "macro: channel between %s and %s is %.2f um, under 8 um" [$left getName] [$right getName] $channel]
    }
  }
}
note "[llength $state] state macros in [dict size $rows] rows"

# Keep-outs
# No row comes within 1 um of a macro, and each macro channel has a soft blockage.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set keep_out [expr {round(1.0 * $dbu)}]
foreach box $macro_boxes {
  set x0 [expr {[$box xMin] - $keep_out}]
  set y0 [expr {[$box yMin] - $keep_out}]
  set x1 [expr {[$box xMax] + $keep_out}]
  set y1 [expr {[$box yMax] + $keep_out}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      fail "keep-out: row [$row getName] comes within 1 um of a macro"
      break
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
if {$soft < 5} {
  fail "keep-out: $soft soft blockages, expected one in each of the 5 macro channels"
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[um [$box xMin]] <= $notch_x + 0.001 && [um [$box yMin]] <= $notch_y + 0.001 &&
      [um [$box xMax]] >= $die_width - 0.001 && [um [$box yMax]] >= $die_height - 0.001} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer_name ni $obstructed} {
    fail "keep-out: the notch has no $layer_name obstruction"
  }
}

# Pin sides
set sides {
  {ing_*     west}
  {egr_*     east}
  {rty_*     east}
  {msk_*     notch_south}
  {rky_*     notch_west}
  {csr_*     north}
  {test_mode north}
  {scan_*    north}
  {clk*      north}
  {rst_*     north}
}
set state_west inf
foreach inst $state {
  set state_west [expr {min($state_west, [um [[$inst getBBox] xMin]])}]
}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach entry $sides {
    if {[string match [lindex $entry 0] $name]} {
      set side [lindex $entry 1]
      break
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || [llength $pins] != 1} {
    fail "pins: $name has no side or [llength $pins] pins"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
  set layer_name [$layer getName]
  switch $side {
    west        { set ok [expr {$x0 == 0 && $y0 >= $die_height / 2 && $layer_name in {M4 M6}}] }
    east        { set ok [expr {abs($x1 - $die_width) < 0.001 && $y1 <= $notch_y && $layer_name in {M4 M6}}] }
    notch_south { set ok [expr {abs($y1 - $notch_y) < 0.001 && $x0 >= $notch_x && $layer_name in {M5 M7}}] }
    notch_west  { set ok [expr {abs($x1 - $notch_x) < 0.001 && $y0 >= $notch_y && $layer_name in {M4 M6}}] }
    north       { set ok [expr {abs($y1 - $die_height) < 0.001 && $x1 <= $state_west && $layer_name in {M5 M7}}] }
  }
  if {!$ok} {
    fail [format "pins: %s on %s at (%.3f, %.3f) is not on the %s edge" $name $layer_name $x0 $y0 $side]
  }
  incr pin_count
}
note "$pin_count pins checked"

# Routing layers
# Signal routing stays on M1 to M7.
set top_signal [[$tech findLayer M7] getRoutingLevel]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  foreach shape [$wire getGeometry] {
    set layer [$shape getTechLayer]
    if {[$layer getRoutingLevel] > $top_signal} {
      fail "routing: [$net getName] has a wire on [$layer getName]"
      break
    }
  }
}
if {[info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "routing: the flow routes up to $::env(MAX_ROUTING_LAYER), not M7"
}
note "$routed routed signal nets checked"

# Scan
# Every flop but the synchronizers' is an SDFHx1, and each of the eight chains
# runs from scan_in to scan_out. Chain 7 holds the clk_csr flops.
proc clock_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[[$inst getMaster] isSequential]} {
      return ""
    } else {
      set iterm [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    }
  }
  return ""
}

# Return the flop whose SI the net reaches through repair buffers, or END at the port
proc chain_next {net port} {
  set pending [list $net]
  for {set depth 0} {$depth < 6 && [llength $pending]} {incr depth} {
    set buffers {}
    foreach current $pending {
      if {$current eq "NULL"} continue
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $port} { return END }
      }
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend buffers [[$inst findITerm Y] getNet]
        }
      }
    }
    set pending $buffers
  }
  return ""
}

set scan_flops [dict create]
set sync_first {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock] || ![regexp {^(DFF|SDF|DHL|DLL)} $cell]} continue
  set name [$inst getName]
  if {[regexp {(^|[./])u_(rst_)?sync_} $name]} {
    if {[string match SDF* $cell]} {
      fail "scan: synchronizer flop $name is a scan flop"
    }
    if {[regexp {stage_q\\?\[0\\?\]} $name]} { lappend sync_first $inst }
    continue
  }
  if {$cell ne "SDFHx1_ASAP7_75t_R"} {
    fail "scan: $name is a $cell, not SDFHx1_ASAP7_75t_R"
    continue
  }
  dict set scan_flops $name 0
}
set flop_total [dict size $scan_flops]
for {set chain 0} {$chain < 8} {incr chain} {
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    fail "scan: chain $chain has no ports"
    continue
  }
  set net [$in_bterm getNet]
  set length 0
  set clocks {}
  while {1} {
    set next [chain_next $net "scan_out\[$chain\]"]
    if {$next eq "" || $next eq "END"} {
      set net $next
      break
    }
    set name [$next getName]
    if {![dict exists $scan_flops $name]} {
      fail "scan: chain $chain passes $name, which is no scan flop"
      break
    }
    if {[dict get $scan_flops $name]} {
      fail "scan: $name is on two chains"
      break
    }
    dict set scan_flops $name 1
    lappend clocks [clock_of [$next findITerm CLK]]
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$net ne "END"} {
    fail "scan: chain $chain does not reach scan_out\[$chain\] (after $length flops)"
  }
  set clocks [lsort -unique $clocks]
  set expected [expr {$chain == 7 ? "clk_csr" : "clk"}]
  if {$clocks ne $expected} {
    fail "scan: chain $chain is clocked by {$clocks}, not $expected"
  }
  note "chain $chain: $length flops on $clocks"
}
set missing 0
dict for {name seen} $scan_flops {
  if {!$seen} { incr missing }
}
if {$missing} {
  fail "scan: $missing of $flop_total scan flops are on no chain"
}
if {![llength $sync_first]} {
  fail "scan: no synchronizer first stages found"
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: pass"
