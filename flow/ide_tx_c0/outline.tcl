# ide_tx C0 outline

# Take A0's notched outline
# C0 drops into A0's slot, so its die and core are A0's exactly (run a0_r8,
# 201.312 x 176.040 um with the notch's corner at 134.784, 106.920) and not
# sized from C0's own netlist.
set ::env(DIE_AREA) "0.000 0.000 201.312 0.000 201.312 106.920 134.784 106.920 134.784 176.040 0.000 176.040"
set ::env(CORE_AREA) "1.080 1.080 200.232 1.080 200.232 105.840 133.704 105.840 133.704 174.960 1.080 174.960"

# Report the utilization that C0's netlist gives in that outline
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
set notched [expr {199.152 * 173.880 - 66.528 * 69.120}]
puts [format "Outline: A0's, cells %.1f um2, macros %.1f um2, utilization %.2f%% of the notched core" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $notched}]]
puts "Outline: die $::env(DIE_AREA)"
puts "Outline: core $::env(CORE_AREA)"
odb::dbDoubleProperty_create $block ide_tx_synth_cell_area $cell_area
