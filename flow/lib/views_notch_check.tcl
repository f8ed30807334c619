# Notch check of the ide_tx abstract

set design $::env(DESIGN_NAME)
set lef [file normalize $::env(VIEW_LEF)]
set work_dir [file normalize $::env(VIEW_CHECK_DIR)]
file mkdir $work_dir
cd $work_dir
puts "notch: checking $lef"

# Read the die polygon that the views session wrote
set outline_in [open $::env(VIEW_OUTLINE)]
set outline [string trim [read $outline_in]]
close $outline_in
if {[llength $outline] != 12} {
  error "$::env(VIEW_OUTLINE) holds [llength $outline] numbers, not the 6 corners of a notched outline"
}
set xs [lmap {x y} $outline {set x}]
set ys [lmap {x y} $outline {set y}]
set die_x1 [tcl::mathfunc::max {*}$xs]
set die_y1 [tcl::mathfunc::max {*}$ys]
set notch {}
foreach {x y} $outline {
  if {$x > 0 && $x < $die_x1 && $y > 0 && $y < $die_y1} {
    set notch [list $x $y $die_x1 $die_y1]
  }
}
if {$notch eq ""} {
  error "the outline {$outline} has no notch at its north-east corner"
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
puts [format "notch: %s is %.3f x %.3f um, notch from (%.3f, %.3f) to (%.3f, %.3f)" \
  $design $die_x1 $die_y1 {*}$notch]

# Read the kit and the abstract
read_lef $::env(TECH_LEF)
foreach lef_file $::env(SC_LEF) {
  read_lef $lef_file
}
foreach lef_file $::env(ADDITIONAL_LEFS) {
  read_lef $lef_file
}

# Add the overlap layer
# The ASAP7 technology LEF leaves its OVERLAP layer commented out, so the
# parent must define one before it reads the abstract.
set tech [ord::get_db_tech]
if {[$tech findLayer OVERLAP] eq "NULL"} {
  odb::dbTechLayer_create $tech OVERLAP OVERLAP
  puts "notch: added layer OVERLAP to the technology"
}
read_lef $lef

# Build a parent around the block and one buffer
set probe_cell BUFx2_ASAP7_75t_R
set netlist $work_dir/notch_parent.v
set netlist_out [open $netlist w]
puts $netlist_out "module notch_parent ();\n  $design u_$design ();\n  $probe_cell u_probe ();\n  $probe_cell u_inside ();\nendmodule"
close $netlist_out
read_verilog $netlist
link_design notch_parent

# Size the parent with a margin around the block
set margin 20.0
set parent_x1 [expr {$die_x1 + $margin}]
set parent_y1 [expr {$die_y1 + $margin}]
initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $parent_x1 $parent_y1] \
  -core_area [list 0 0 $parent_x1 $parent_y1]

# Place the block at the origin
place_inst -name u_$design -origin {0 0} -orientation R0 -status FIRM
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set block_inst [$block findInst u_$design]
set overlap_shapes 0
foreach box [[$block_inst getMaster] getObstructions] {
  if {[[$box getTechLayer] getType] eq "OVERLAP"} {
    incr overlap_shapes
  }
}
puts "notch: u_$design at the origin, [expr {[[$block_inst getMaster] getWidth] / double($dbu)}] x [expr {[[$block_inst getMaster] getHeight] / double($dbu)}] um, $overlap_shapes OVERLAP shapes"

# Place a buffer on a site of the row at a point
proc place_on_row {inst x y} {
  global block dbu
  set target_x [expr {round($x * $dbu)}]
  set target_y [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    set row_box [$row getBBox]
    if {$target_y >= [$row_box yMin] && $target_y < [$row_box yMax]} {
      set site_width [[$row getSite] getWidth]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[lindex $origin 0] + (($target_x - [lindex $origin 0]) / $site_width) * $site_width}] [lindex $origin 1]
      $inst setPlacementStatus PLACED
      return [list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}]]
    }
  }
  error "no row at ($x, $y)"
}

# Place one buffer at the middle of the notch
set probe [$block findInst u_probe]
set start [place_on_row $probe [expr {($notch_x0 + $notch_x1) / 2.0}] [expr {($notch_y0 + $notch_y1) / 2.0}]]
puts [format "notch: u_probe (%s) at (%.3f, %.3f) %s" $probe_cell {*}$start [$probe getOrient]]

# Keep the second buffer east of the block for now
set inside [$block findInst u_inside]
place_on_row $inside [expr {$die_x1 + $margin / 2.0}] [expr {$margin / 2.0}]

proc in_notch {inst} {
  global dbu notch_x0 notch_y0 notch_x1 notch_y1
  set box [$inst getBBox]
  return [expr {[$box xMin] >= round($notch_x0 * $dbu) && [$box yMin] >= round($notch_y0 * $dbu)
    && [$box xMax] <= round($notch_x1 * $dbu) && [$box yMax] <= round($notch_y1 * $dbu)}]
}

# Check the placement as it stands
set failures {}
set notch_blocked 0
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement in the notch: $message"
  set notch_blocked 1
  puts "notch: FAIL check_placement with u_probe in the notch"
} else {
  puts "notch: check_placement passes with u_probe in the notch"
}

# Legalize and see where the buffer goes
if {[catch {detailed_placement} message]} {
  lappend failures "detailed_placement: $message"
}
set end [list [expr {[[$probe getBBox] xMin] / double($dbu)}] [expr {[[$probe getBBox] yMin] / double($dbu)}]]
puts [format "notch: detailed_placement put u_probe at (%.3f, %.3f), %.3f um from its start" {*}$end \
  [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]]
if {![in_notch $probe]} {
  lappend failures "detailed_placement moved u_probe out of the notch"
  set notch_blocked 1
  puts "notch: FAIL u_probe is no longer in the notch"
}
if {[catch {check_placement} message]} {
  lappend failures "check_placement after detailed_placement: $message"
}

# Place a second buffer inside the block, just below the notch
# The block's own area must stay blocked, so legalization has to move it out.
set start [place_on_row $inside [expr {($notch_x0 + $notch_x1) / 2.0}] [expr {$notch_y0 - 3.0}]]
if {[catch {detailed_placement} message]} {
  lappend failures "detailed_placement of u_inside: $message"
}
set box [$inside getBBox]
set end [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
puts [format "notch: u_inside placed at (%.3f, %.3f), legalized to (%.3f, %.3f)" {*}$start {*}$end]
set in_block [expr {[$box xMin] < round($die_x1 * $dbu) && [$box yMin] < round($die_y1 * $dbu)
  && ([$box xMin] < round($notch_x0 * $dbu) || [$box yMin] < round($notch_y0 * $dbu))}]
if {$in_block} {
  lappend failures "u_inside stays inside the block, so the abstract does not block the block's own area"
  puts "notch: FAIL u_inside is still inside the block"
}
if {[catch {check_placement} message]} {
  lappend failures "check_placement with u_inside: $message"
}

# Report
if {[llength $failures]} {
  foreach failure $failures {
    puts "notch: $failure"
  }
  if {$notch_blocked} {
    puts "notch: FAIL, $lef blocks the notch"
  } else {
    puts "notch: FAIL, $lef is not the notched outline"
  }
  exit 1
}
puts "notch: PASS, a cell is placed legally in the notch of $lef"
