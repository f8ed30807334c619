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

# Revision
# Revision E0 keeps A0's notch and notch pins in a smaller die, so it is held to
# its own figures. Without IDE_TX_REVISION the database is held to A0's.
set revision ""
if {[info exists ::env(IDE_TX_REVISION)]} {
  set revision $::env(IDE_TX_REVISION)
}
if {$revision ni {"" e0}} {
  puts "FAIL: revision: IDE_TX_REVISION is '$revision', not e0"
  puts "check: 1 failures"
  exit 1
}
if {$revision eq "e0"} {
  note "holding the database to revision E0's figures"
}
set e0_notch_width 66.528
set e0_notch_height 69.120
set e0_box_goal 30100.0
# D0's logged bits, which E0 carries, add about 350 um2 of cells in the same
# outline, so E0 now starts near 57.1%
set e0_start_low 55.0
set e0_start_high 58.0

# Outline
# The die is a rectangle with its north-east corner notched by a third of the
# width and 40% of the height, or for E0 by A0's notch size.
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
} elseif {$revision eq "e0"} {
  lassign [lindex $notch 0] notch_x notch_y
  set notch_width [expr {$die_width - $notch_x}]
  set notch_height [expr {$die_height - $notch_y}]
  note [format "outline %.3f x %.3f um, notch %.3f x %.3f um at (%.3f, %.3f)" \
    $die_width $die_height $notch_width $notch_height $notch_x $notch_y]
  if {abs($notch_width - $e0_notch_width) > 0.001 || abs($notch_height - $e0_notch_height) > 0.001} {
    fail [format "outline: notch is %.3f x %.3f um, not E0's %.3f x %.3f um" \
      $notch_width $notch_height $e0_notch_width $e0_notch_height]
  }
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

# Check E0's bounding box
if {$revision eq "e0"} {
  set box_area [expr {$die_width * $die_height}]
  note [format "bounding box %.1f um2, goal at most %.0f um2" $box_area $e0_box_goal]
  if {$box_area > $e0_box_goal} {
    fail [format "outline: bounding box %.1f um2 is over E0's %.0f um2" $box_area $e0_box_goal]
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
  # its utilization and only A0's is held to 46%. E0 starts near 56% because
  # its smaller die carries A0's cells and macros.
  if {$revision eq "e0"} {
    if {$start < $e0_start_low || $start > $e0_start_high} {
      fail [format "utilization: starting utilization %.2f%% is outside E0's %.0f to %.0f%%" \
        $start $e0_start_low $e0_start_high]
    }
  } elseif {[info exists ::env(IDE_TX_OUTLINE)] && $::env(IDE_TX_OUTLINE) eq "a0"} {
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

# Notch pins
# E0's AES engine is A0's, so every mask and rekey pin keeps the layer, size,
# direction and offset from the re-entrant corner that A0's pin table gives.
if {$revision eq "e0"} {
  set a0_table [file normalize [file join [file dirname [info script]] .. flow ide_tx_c0 a0_footprint.txt]]
  note "reading A0's pin table $a0_table"
  set a0_pins [dict create]
  set a0_corner {}
  if {[catch {open $a0_table} table]} {
    fail "notch pins: cannot read A0's pin table $a0_table"
  } else {
    while {[gets $table line] >= 0} {
      switch [lindex $line 0] {
        outline {
          set xs {}
          set ys {}
          foreach {x y} [lrange $line 1 end] {
            lappend xs $x
            lappend ys $y
          }
          foreach x $xs y $ys {
            if {$x > [tcl::mathfunc::min {*}$xs] && $x < [tcl::mathfunc::max {*}$xs] &&
                $y > [tcl::mathfunc::min {*}$ys] && $y < [tcl::mathfunc::max {*}$ys]} {
              lappend a0_corner $x $y
            }
          }
        }
        pin {
          lassign $line - name direction layer_name left bottom right top
          if {[string match msk_* $name] || [string match rky_* $name]} {
            dict set a0_pins $name [list $direction $layer_name $left $bottom $right $top]
          }
        }
      }
    }
    close $table
  }
  if {[llength $a0_corner] != 2} {
    fail "notch pins: A0's pin table gives no outline with one re-entrant corner"
  } elseif {[dict size $a0_pins] == 0} {
    fail "notch pins: A0's pin table lists no mask or rekey pin"
  } else {
    lassign $a0_corner a0_x a0_y
    note [format "A0's re-entrant corner at (%.3f, %.3f), the database's at (%.3f, %.3f), %d mask and rekey pins in A0's table" \
      $a0_x $a0_y $notch_x $notch_y [dict size $a0_pins]]
    set matched 0
    dict for {name entry} $a0_pins {
      lassign $entry direction layer_name left bottom right top
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        fail "notch pins: $name of A0's table is missing"
        continue
      }
      set shapes [concat {*}[lmap pin [$bterm getBPins] {$pin getBoxes}]]
      if {[llength $shapes] != 1} {
        fail "notch pins: $name has [llength $shapes] pin shapes, not one"
        continue
      }
      set shape [lindex $shapes 0]
      set problems {}
      if {[string tolower [$bterm getIoType]] ne $direction} {
        lappend problems "is [string tolower [$bterm getIoType]], not $direction"
      }
      if {[[$shape getTechLayer] getName] ne $layer_name} {
        lappend problems "is on [[$shape getTechLayer] getName], not $layer_name"
      }
      set width [um [$shape getDX]]
      set height [um [$shape getDY]]
      if {abs($width - ($right - $left)) > 0.001 || abs($height - ($top - $bottom)) > 0.001} {
        lappend problems [format "is %.3f x %.3f um, not %.3f x %.3f um" \
          $width $height [expr {$right - $left}] [expr {$top - $bottom}]]
      }
      set offset_x [expr {[um [$shape xMin]] - $notch_x}]
      set offset_y [expr {[um [$shape yMin]] - $notch_y}]
      if {abs($offset_x - ($left - $a0_x)) > 0.001 || abs($offset_y - ($bottom - $a0_y)) > 0.001} {
        lappend problems [format "sits at (%.3f, %.3f) from the re-entrant corner, not (%.3f, %.3f)" \
          $offset_x $offset_y [expr {$left - $a0_x}] [expr {$bottom - $a0_y}]]
      }
      if {[llength $problems]} {
        fail "notch pins: $name [join $problems {, }]"
      } else {
        incr matched
      }
    }
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {([string match msk_* $name] || [string match rky_* $name]) && ![dict exists $a0_pins $name]} {
        fail "notch pins: $name is not in A0's table"
      }
    }
    note "$matched of [dict size $a0_pins] mask and rekey pins match A0's table"
  }
}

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
# E0's scan ports lie farther from the ends of their chains than A0's, and
# placement repair splits those wires with up to 17 buffers, so E0's chains
# are followed through up to 32.
set chain_levels [expr {$revision eq "e0" ? 32 : 6}]
proc chain_next {net port} {
  global chain_levels
  set pending [list $net]
  for {set depth 0} {$depth < $chain_levels && [llength $pending]} {incr depth} {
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

# Find whether E0's chains are stitched yet
# The flow stitches the chains after global placement, so E0's floorplan
# database has scan flops and ports but no chain. Once any scan flop is placed
# or has its scan input connected, every chain must be complete.
set stitched 1
if {$revision eq "e0"} {
  set stitched 0
  dict for {name seen} $scan_flops {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ni {NONE UNPLACED} || [[$inst findITerm SI] getNet] ne "NULL"} {
      set stitched 1
      break
    }
  }
  if {$flop_total == 0} {
    fail "scan: no scan flops"
  } elseif {!$stitched} {
    note "scan: $flop_total scan flops, all unplaced and unstitched, so the chains are not traced before global placement"
  }
}

for {set chain 0} {$chain < 8} {incr chain} {
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    fail "scan: chain $chain has no ports"
    continue
  }
  if {!$stitched} continue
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
if {$missing && $stitched} {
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
