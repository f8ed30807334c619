# Layout and congestion pictures of a database

set odb_file $::env(ODB)
set folder $::env(PICTURE_DIR)
file mkdir $folder
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stem [file rootname [file tail $odb_file]]
puts "pictures: reading $odb_file"

# Write the layout for klayout
write_def $folder/$stem.def

# Estimate routing demand per bin from net bounding boxes (RUDY)
set bin [expr {2 * $dbu}]
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / double($bin)))}]
set rows [expr {int(ceil([$die dy] / double($bin)))}]
set demand [lrepeat [expr {$columns * $rows}] 0.0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} continue
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set width [expr {max($x1 - $x0, $bin)}]
  set height [expr {max($y1 - $y0, $bin)}]
  set density [expr {($width + $height) / double($width * $height) * $bin}]
  for {set column [expr {int($x0 / $bin)}]} {$column <= min($columns - 1, int($x1 / $bin))} {incr column} {
    for {set row [expr {int($y0 / $bin)}]} {$row <= min($rows - 1, int($y1 / $bin))} {incr row} {
      set index [expr {$row * $columns + $column}]
      lset demand $index [expr {[lindex $demand $index] + $density}]
    }
  }
}
set file [open $folder/$stem.rudy w]
puts $file "$columns $rows"
puts $file $demand
close $file
puts "pictures: wrote $folder/$stem.def and $folder/$stem.rudy"
