source $::env(SCRIPTS_DIR)/util.tcl
# Placement checks for CI

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

# Load the placed database with every corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
puts "ci: checking $::env(ODB)"

# Make every object query fail loudly when it matches nothing
namespace eval ci {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::ci::COMMAND {*}$args]
    if {![llength $found]} {
      fail "constraint: COMMAND $args matches nothing"
    }
    return $found
  }]
}

# Read the constraints as the flow and the scan modes do
puts "ci: reading $::env(IDE_TX_SDC)"
if {[catch {read_sdc $::env(IDE_TX_SDC)} message]} {
  fail "constraint: $message"
}
estimate_parasitics -placement

# Look for unconstrained endpoints and other gaps
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
  if {[string trim $line] ne ""} {
    fail "timing setup: [string trim $line]"
  }
}
puts "ci: check_setup done"

# Report the placed slack for the record
report_worst_slack -max -digits 1
report_tns -digits 1

# Read the scan constraints in both test modes
set scan_sdc [file join [file dirname $::env(IDE_TX_SDC)] ide_tx_scan.sdc]
foreach mode {shift capture} {
  set ::env(SIGNOFF_MODE) $mode
  puts "ci: reading $scan_sdc in $mode mode"
  if {[catch {read_sdc $scan_sdc} message]} {
    fail "constraint: $mode: $message"
  }
}
unset ::env(SIGNOFF_MODE)

# Macros: placed, fixed, legal orientation, inside the core, on grid, no overlap
proc overlaps {first second} {
  return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
    [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
source [file join [file dirname [info script]] geometry.tcl]
set geometry [outline_geometry $block]
set notch_x [expr {round([dict get $geometry notch_x] * [dict get $geometry dbu])}]
set notch_y [expr {round([dict get $geometry notch_y] * [dict get $geometry dbu])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro: $name has orientation [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro: $name lies outside the core"
  }
  if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    fail "macro: $name reaches into the notch"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro: $name is off the manufacturing grid"
  }
  foreach row [$block getRows] {
    if {[overlaps $box [$row getBBox]]} {
      fail "macro: $name overlaps row [$row getName]"
      break
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    if {[overlaps [$first getBBox] [$second getBBox]]} {
      fail "macro: [$first getName] overlaps [$second getName]"
    }
  }
}
puts "ci: [llength $macros] macros checked"

# Supplies: every supply pin on a supply net, and each net reaching its grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "supply: [expr {$open_pins - 10}] more supply pins unconnected"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "supply: no net $net_name"
    continue
  }
  # The bumps are modeled only in sign-off, so the grid has no terminals here.
  # Cells are not yet on their rows after global placement, so only the grid is traced.
  set error_file [file join $::env(REPORTS_DIR) ci_grid_$net_name.rpt]
  file delete $error_file
  if {[catch {check_power_grid -net $net_name -floorplanning -dont_require_terminals -error_file $error_file} message]} {
    fail "supply: $net_name: $message"
  } elseif {[file exists $error_file] && [file size $error_file] > 0} {
    fail "supply: $net_name has unconnected parts, see $error_file"
  }
}
puts "ci: supplies checked"

if {$failures} {
  puts "ci: $failures failures"
  exit 1
}
puts "ci: pass"
