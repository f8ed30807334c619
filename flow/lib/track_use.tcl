# Global-route track use by layer

set odb_file $::env(ODB)
set output $::env(TRACK_FILE)
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "track use: reading $odb_file"

source [file join [file dirname [info script]] geometry.tcl]
set geometry [outline_geometry $block]
set die [$block getDieArea]
set bin [expr {round(10.8 * $dbu)}]
set columns [expr {int(ceil([$die dx] / double($bin)))}]
set rows [expr {int(ceil([$die dy] / double($bin)))}]

# Sum each layer's guides in each bin, in tracks
# A guide uses one track along its layer's direction over its length, so its
# share of a bin is the length it runs there over the bin's length.
set layers {M2 M3 M4 M5 M6 M7}
foreach name $layers {
  set usage($name) [lrepeat [expr {$columns * $rows}] 0.0]
  set layer [$tech findLayer $name]
  set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set capacity($name) [expr {$bin / double([$layer getPitch])}]
}
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {![info exists horizontal($name)]} continue
    set box [$guide getBox]
    if {$horizontal($name)} {
      set along_min [$box xMin]; set along_max [$box xMax]
      set across [expr {([$box yMin] + [$box yMax]) / 2}]
      set row [expr {min($rows - 1, $across / $bin)}]
      for {set column [expr {[$box xMin] / $bin}]} {$column <= min($columns - 1, ([$box xMax] - 1) / $bin)} {incr column} {
        set length [expr {min($along_max, ($column + 1) * $bin) - max($along_min, $column * $bin)}]
        set index [expr {$row * $columns + $column}]
        lset usage($name) $index [expr {[lindex $usage($name) $index] + $length / double($bin)}]
      }
    } else {
      set along_min [$box yMin]; set along_max [$box yMax]
      set across [expr {([$box xMin] + [$box xMax]) / 2}]
      set column [expr {min($columns - 1, $across / $bin)}]
      for {set row [expr {[$box yMin] / $bin}]} {$row <= min($rows - 1, ([$box yMax] - 1) / $bin)} {incr row} {
        set length [expr {min($along_max, ($row + 1) * $bin) - max($along_min, $row * $bin)}]
        set index [expr {$row * $columns + $column}]
        lset usage($name) $index [expr {[lindex $usage($name) $index] + $length / double($bin)}]
      }
    }
    incr guides
  }
}

# Keep the bins wholly inside the notched outline
set inside {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x1 [expr {($column + 1) * $bin}]
    set y1 [expr {($row + 1) * $bin}]
    if {$x1 > [$die xMax] || $y1 > [$die yMax]} continue
    if {$column * $bin >= round([dict get $geometry die_notch_x] * $dbu) &&
        $row * $bin >= round([dict get $geometry die_notch_y] * $dbu)} continue
    if {$x1 > round([dict get $geometry die_notch_x] * $dbu) &&
        $y1 > round([dict get $geometry die_notch_y] * $dbu)} continue
    lappend inside [expr {$row * $columns + $column}]
  }
}

# Report the median and peak share of each layer's tracks
set file [open $output w]
puts $file [format "# Global-route track use of %s, bins of %.1f um wholly inside the outline (%d), share of each layer's tracks" \
  [file tail $odb_file] [expr {$bin / double($dbu)}] [llength $inside]]
puts $file [format "%-6s %8s %8s %8s" layer median p99 peak]
foreach name $layers {
  set shares [lsort -real [lmap index $inside {expr {[lindex $usage($name) $index] / $capacity($name)}}]]
  set count [llength $shares]
  puts $file [format "%-6s %7.1f%% %7.1f%% %7.1f%%" $name [expr {100 * [lindex $shares [expr {$count / 2}]]}] \
    [expr {100 * [lindex $shares [expr {int(0.99 * ($count - 1))}]]}] [expr {100 * [lindex $shares end]}]]
}
close $file
if {$guides == 0} {
  error "track use: $odb_file has no global-route guides"
}
puts [exec cat $output]
