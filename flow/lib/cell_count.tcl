# Cell count of a database

set odb_file $::env(ODB)
read_db $odb_file
set block [ord::get_db_block]

set counts [dict create cells 0 buffers 0 inverters 0 flops 0 macros 0 slvt 0 lvt 0 rvt 0]
set areas [dict create cells 0.0 buffers 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[string match BUF* $name]} {
    dict incr counts buffers
    dict set areas buffers [expr {[dict get $areas buffers] + $area}]
  }
  if {[string match INV* $name]} { dict incr counts inverters }
  if {[$master isSequential] || [regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
  switch -glob $name {
    *_SL { dict incr counts slvt }
    *_L { dict incr counts lvt }
    *_R { dict incr counts rvt }
  }
}

# Report
set cells [dict get $counts cells]
puts [format "database            %s" $odb_file]
puts [format "standard cells      %d" $cells]
puts [format "  without buffers   %d" [expr {$cells - [dict get $counts buffers]}]]
puts [format "  buffers           %d (%.1f um2)" [dict get $counts buffers] [dict get $areas buffers]]
puts [format "  inverters         %d" [dict get $counts inverters]]
puts [format "  sequential        %d" [dict get $counts flops]]
puts [format "  RVT / LVT / SLVT  %d / %d / %d (SLVT %.1f%%)" [dict get $counts rvt] [dict get $counts lvt] \
  [dict get $counts slvt] [expr {$cells ? 100.0 * [dict get $counts slvt] / $cells : 0}]]
puts [format "standard cell area  %.1f um2" [dict get $areas cells]]
puts [format "macros              %d (%.1f um2)" [dict get $counts macros] [dict get $areas macros]]
