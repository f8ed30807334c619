# Placed cells by RTL unit, for the unit picture

set odb_file $::env(ODB)
set folder $::env(PICTURE_DIR)
file mkdir $folder
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stem [file rootname [file tail $odb_file]]
puts "unit map: reading $odb_file"

# Name the cells that carry their unit
# Registers, clock gates, macros and tie cells keep the instance path of their
# unit (u_ghash.stage_q[88]$_DFF_P_). Registers of the top level have a plain
# RTL name and form the unit "top". The clock tree is a class of its own,
# found by the names that clock tree synthesis and the repair stages give it.
set unit [dict create]
set clock_cells {}
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } else {
    lappend cells $inst
  }
  if {[regexp {^(clkbuf_|clkload|delaybuf_|eco_clock_)} $name]} {
    dict set unit $name clock
    lappend clock_cells $inst
  } elseif {[regexp {^(u_[a-z0-9_]+)\.} $name -> prefix]} {
    dict set unit $name $prefix
  } elseif {[$master isSequential] && [regexp {^[a-z]} $name]} {
    dict set unit $name top
  }
}
set named [expr {[dict size $unit] - [llength $clock_cells]}]
puts "unit map: [llength $cells] standard cells and [llength $macros] macros, $named named by unit, [llength $clock_cells] in the clock tree"

# Return the cells on the other side of an instance's signal pins
# Direction "in" gives the drivers of its input nets, "out" the loads of its
# output nets. Supply nets are skipped.
proc neighbours {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

# Spread the units over the unnamed cells, one level at a time
# Each unnamed cell takes the unit that most of its nearest named neighbours
# have, ties going to the first in name order. The backward pass follows loads
# to drivers, so a gate belongs to the unit whose registers or macros it feeds
# (a gate between two units goes to the receiving one). The forward pass then
# gives the rest, mostly buffers towards output ports, the unit of their
# drivers. Clock-tree cells neither take nor pass on a unit.
proc spread {direction} {
  upvar unit unit
  global block
  set frontier {}
  dict for {name value} $unit {
    if {$value ne "clock"} { lappend frontier [$block findInst $name] }
  }
  set total 0
  while {[llength $frontier]} {
    set votes [dict create]
    foreach inst $frontier {
      set value [dict get $unit [$inst getName]]
      foreach other [neighbours $inst $direction] {
        set other_name [$other getName]
        if {[dict exists $unit $other_name]} continue
        dict set votes $other_name $value [expr {[dict exists $votes $other_name $value] ? [dict get $votes $other_name $value] + 1 : 1}]
      }
    }
    set frontier {}
    dict for {name tally} $votes {
      set best ""
      foreach value [lsort [dict keys $tally]] {
        if {$best eq "" || [dict get $tally $value] > [dict get $tally $best]} { set best $value }
      }
      dict set unit $name $best
      lappend frontier [$block findInst $name]
    }
    incr total [llength $frontier]
  }
  return $total
}
set by_loads [spread in]
set by_drivers [spread out]
puts "unit map: $by_loads cells placed in a unit by their loads, $by_drivers by their drivers"

# Write the map
set file [open $folder/$stem.units w]
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [expr {[$point x] / double($dbu)}] [expr {[$point y] / double($dbu)}]
}
puts $file "outline $outline"
foreach inst $macros {
  set box [$inst getBBox]
  puts $file [format "macro %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set unassigned 0
set area [dict create]
foreach inst $cells {
  set name [$inst getName]
  if {[dict exists $unit $name]} {
    set value [dict get $unit $name]
  } else {
    set value none
    incr unassigned
  }
  set box [$inst getBBox]
  dict incr area $value [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  puts $file [format "cell %s %.3f %.3f %.3f %.3f" $value \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $file [format "pin %s %.3f %.3f" [$bterm getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
close $file

# Report the area of each unit
set total [tcl::mathfunc::double [tcl::mathop::+ {*}[dict values $area]]]
foreach {value cell_area} [lsort -stride 2 -index 1 -integer -decreasing $area] {
  puts [format "unit map: %-16s %9.1f um2 %5.1f%%" $value [expr {$cell_area / double($dbu * $dbu)}] \
    [expr {100.0 * $cell_area / $total}]]
}
puts "unit map: wrote $folder/$stem.units, $unassigned cells in no unit"
