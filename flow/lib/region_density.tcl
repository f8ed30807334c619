# Cell density in the plan's regions

source [file join [file dirname [info script]] geometry.tcl]
read_db $::env(ODB)
set block [ord::get_db_block]
set geometry [outline_geometry $block]
set dbu [dict get $geometry dbu]
set notch_y [dict get $geometry notch_y]
set notch_x [dict get $geometry notch_x]

# Plan regions as x0 y0 x1 y1 in plan coordinates
set corner [expr {($notch_y - [dict get $geometry y0]) / [dict get $geometry scale_y]}]
set regions [dict create \
  centre_lower [list 47 15 150 $corner] \
  centre_upper [list 47 $corner 124 116] \
  south_strip  [list 47 0 187 15] \
  east         [list 150 15 187 $corner] \
  west_band    [list 0 0 47 118]]

dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  set x0 [expr {round([plan_x $geometry $x0] * $dbu)}]
  set x1 [expr {round([plan_x $geometry $x1] * $dbu)}]
  set y0 [expr {round([plan_y $geometry $y0] * $dbu)}]
  set y1 [expr {round([plan_y $geometry $y1] * $dbu)}]
  set cells 0.0
  set blocked 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} continue
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {[[$inst getMaster] isBlock]} {
      set blocked [expr {$blocked + $area}]
    } elseif {[[$inst getMaster] getType] eq "CORE"} {
      set cells [expr {$cells + $area}]
    }
  }
  set total [expr {double($x1 - $x0) * ($y1 - $y0)}]
  puts [format "region %-13s %7.0f um2, cells %7.0f um2, density %.1f%%" $name \
    [expr {$total / $dbu / $dbu}] [expr {$cells / $dbu / $dbu}] [expr {100 * $cells / ($total - $blocked)}]]
}
