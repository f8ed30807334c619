# Cell density, macros, pins and routing use of a database, for the pictures

set odb_file $::env(ODB)
set folder $::env(PICTURE_DIR)
file mkdir $folder
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set stem [file rootname [file tail $odb_file]]
puts "layout map: reading $odb_file"

source [file join [file dirname [info script]] geometry.tcl]
set geometry [outline_geometry $block]
set die [$block getDieArea]
set bin [expr {round(2.16 * $dbu)}]
set columns [expr {int(ceil([$die dx] / double($bin)))}]
set rows [expr {int(ceil([$die dy] / double($bin)))}]

# Add the overlap of a box with each bin to a grid
proc spread {name x0 y0 x1 y1 weight} {
  upvar $name grid
  global bin columns rows
  for {set column [expr {max(0, $x0 / $bin)}]} {$column <= min($columns - 1, ($x1 - 1) / $bin)} {incr column} {
    set width [expr {min($x1, ($column + 1) * $bin) - max($x0, $column * $bin)}]
    for {set row [expr {max(0, $y0 / $bin)}]} {$row <= min($rows - 1, ($y1 - 1) / $bin)} {incr row} {
      set height [expr {min($y1, ($row + 1) * $bin) - max($y0, $row * $bin)}]
      set index [expr {$row * $columns + $column}]
      lset grid $index [expr {[lindex $grid $index] + $weight * $width * $height}]
    }
  }
}

# Standard-cell area in each bin, fill and taps left out
set density [lrepeat [expr {$columns * $rows}] 0.0]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  spread density [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {1.0 / ($bin * $bin)}]
}

# Global-route guides in each bin, as a share of the tracks on M2 to M7
# A guide uses one track along its layer's direction over its length.
set usage [lrepeat [expr {$columns * $rows}] 0.0]
set capacity 0.0
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set capacity [expr {$capacity + $bin / double([$layer getPitch])}]
  set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
}
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {![info exists horizontal($name)]} continue
    set box [$guide getBox]
    if {$horizontal($name)} {
      set weight [expr {1.0 / ([$box dy] * $bin)}]
    } else {
      set weight [expr {1.0 / ([$box dx] * $bin)}]
    }
    spread usage [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {$weight / $capacity}]
    incr guides
  }
}

# Write the map
set file [open $folder/$stem.map w]
puts $file "die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]"
puts $file "notch [dict get $geometry die_notch_x] [dict get $geometry die_notch_y]"
puts $file "grid $columns $rows [expr {$bin / double($dbu)}]"
puts $file "density $density"
puts $file "usage $usage"
foreach box $macros {
  puts $file "macro [lmap value $box {expr {$value / double($dbu)}}]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $file "pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]"
  }
}
close $file
puts "layout map: wrote $folder/$stem.map ($guides guides)"
