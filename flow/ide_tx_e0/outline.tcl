# ide_tx E0 outline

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

# Size the die within the area goal
# The notch is the AES engine's room and keeps A0's size exactly. The mask and
# rekey pins keep A0's offsets from its re-entrant corner, so that corner may
# only move by whole M4 and M6 track pitches (0.192 um) and whole row pairs:
# the die's height is A0's less a multiple of 8.64 um. Only the width is
# chosen, and the height is the tallest such value within the goal.
set margin 1.08
set column [expr {0.054 * 8}]
set height_step 8.64
set a0_height 176.040
set notch_width 66.528
set notch_height 69.120
set goal $::env(IDE_TX_E0_AREA)
set core_width [expr {round(($::env(IDE_TX_E0_WIDTH) - 2 * $margin) / $column) * $column}]
set die_width [expr {$core_width + 2 * $margin}]
set steps [expr {int(ceil(($a0_height - $goal / $die_width) / $height_step - 1e-9))}]
set die_height [expr {$a0_height - $steps * $height_step}]
set core_height [expr {$die_height - 2 * $margin}]

# Corner points, counterclockwise from the south-west
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core [list $margin $margin [expr {$die_width - $margin}] $margin \
  [expr {$die_width - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]
set ::env(DIE_AREA) [join [lmap value $die {format %.3f $value}]]
set ::env(CORE_AREA) [join [lmap value $core {format %.3f $value}]]

# Report
set box [expr {$die_width * $die_height}]
set notched [expr {$core_width * $core_height - $notch_width * $notch_height}]
puts [format "Outline: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Outline: die %.3f x %.3f um, bounding box %.1f um2 (goal %s), notch %.3f x %.3f um at (%.3f, %.3f)" \
  $die_width $die_height $box $goal $notch_width $notch_height $notch_x $notch_y]
puts [format "Outline: notched core %.1f um2, starting utilization %.2f%%" \
  $notched [expr {100 * ($cell_area + $macro_area) / $notched}]]
puts "Outline: die $::env(DIE_AREA)"
puts "Outline: core $::env(CORE_AREA)"
if {$box > $goal + 1e-6} {
  error [format "Outline: bounding box %.1f um2 is over the goal of %s um2" $box $goal]
}

# Record the synthesized cell area for the floorplan check
odb::dbDoubleProperty_create $block ide_tx_synth_cell_area $cell_area
