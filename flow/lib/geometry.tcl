# Outline geometry shared by the floorplan and its checks

# Return a dict of the core box, the notch corner and the plan scale, in um.
# Plan coordinates refer to the first estimate's 187 x 163 um core.
proc outline_geometry {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set y1 [expr {[$core yMax] / double($dbu)}]
  set die_x1 [expr {[$die xMax] / double($dbu)}]
  set die_y1 [expr {[$die yMax] / double($dbu)}]

  # Find the re-entrant corner of the die polygon
  set points [[$block getDieAreaPolygon] getPoints]
  set corner {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set x [expr {[$point x] / double($dbu)}]
    set y [expr {[$point y] / double($dbu)}]
    if {$x > 0 && $x < $die_x1 && $y > 0 && $y < $die_y1} {
      set corner [list $x $y]
    }
  }
  if {$corner eq ""} {
    error "outline_geometry: the die has no notch"
  }
  lassign $corner notch_x notch_y
  set margin [expr {$x0 - [$die xMin] / double($dbu)}]

  return [dict create dbu $dbu x0 $x0 y0 $y0 x1 $x1 y1 $y1 \
    die_x1 $die_x1 die_y1 $die_y1 margin $margin \
    die_notch_x $notch_x die_notch_y $notch_y \
    notch_x [expr {$notch_x - $margin}] notch_y [expr {$notch_y - $margin}] \
    scale_x [expr {($x1 - $x0) / 187.0}] scale_y [expr {($y1 - $y0) / 163.0}]]
}

# Map a plan x or y coordinate to the core
proc plan_x {geometry x} {
  return [expr {[dict get $geometry x0] + $x * [dict get $geometry scale_x]}]
}
proc plan_y {geometry y} {
  return [expr {[dict get $geometry y0] + $y * [dict get $geometry scale_y]}]
}

# Return the block instances of one master, sorted by name
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# Pin sides: each entry is a port pattern, the edge and its layers
proc pin_plan {} {
  return {
    {ing_*       west  {M4}}
    {egr_*       east  {M4}}
    {rty_*       east  {M4}}
    {msk_*       notch_south {M5}}
    {rky_*       notch_west  {M4 M6}}
    {csr_*       north {M5}}
    {test_mode   north {M5}}
    {scan_*      north {M5}}
    {clk         north {M5}}
    {clk_csr     north {M5}}
    {rst_n       north {M5}}
    {rst_csr_n   north {M5}}
  }
}
