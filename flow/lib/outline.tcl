# Notched outline from the synthesized netlist

# Sum cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the notched core
# The notch takes a third of the width and 40% of the height, and the
# bounding box keeps the aspect of the first estimate (187 x 163 um).
set utilization $::env(IDE_TX_UTILIZATION)
set aspect [expr {187.0 / 163.0}]
set notch_x 0.3333333
set notch_y 0.4
set margin 1.08
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set box_area [expr {$core_area / (1.0 - $notch_x * $notch_y)}]
set height [expr {sqrt($box_area / $aspect)}]
set width [expr {$aspect * $height}]

# Snap to the placement grid
proc snap {value pitch} {
  return [format %.3f [expr {round($value / $pitch) * $pitch}]]
}
set row 0.27
set site 0.054
set core_width [snap $width [expr {$site * 8}]]
set core_height [snap $height [expr {$row * 4}]]
set cut_width [snap [expr {$core_width * $notch_x}] [expr {$site * 8}]]
set cut_height [snap [expr {$core_height * $notch_y}] [expr {$row * 4}]]

# Corner points, counterclockwise from the south-west
set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]
set xn [expr {$x1 - $cut_width}]
set yn [expr {$y1 - $cut_height}]
set core [list $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1]
set die [list 0 0 [expr {$x1 + $margin}] 0 [expr {$x1 + $margin}] [expr {$yn + $margin}] \
  [expr {$xn + $margin}] [expr {$yn + $margin}] [expr {$xn + $margin}] [expr {$y1 + $margin}] \
  0 [expr {$y1 + $margin}]]
set ::env(DIE_AREA) [join [lmap value $die {format %.3f $value}]]
set ::env(CORE_AREA) [join [lmap value $core {format %.3f $value}]]

# Report
set notched [expr {$core_width * $core_height - $cut_width * $cut_height}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, target utilization %.1f%%" \
  $cell_area $macro_area [expr {100 * $utilization}]]
puts [format "Outline: core %.3f x %.3f um, notch %.3f x %.3f um, notched core %.1f um2, utilization %.2f%%" \
  $core_width $core_height $cut_width $cut_height $notched [expr {100 * ($cell_area + $macro_area) / $notched}]]
puts "Outline: die $::env(DIE_AREA)"
puts "Outline: core $::env(CORE_AREA)"

# Record the synthesized cell area for the floorplan check
odb::dbDoubleProperty_create $block ide_tx_synth_cell_area $cell_area
