# ide_tx hand-off views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set view_dir [file normalize $::env(VIEW_DIR)]
set work_dir $view_dir/work
set views [expr {[info exists ::env(VIEW_WHAT)] ? $::env(VIEW_WHAT) : "lib"}]
set parasitics [expr {[info exists ::env(VIEW_PARASITICS)] ? $::env(VIEW_PARASITICS) : "extract"}]
file mkdir $work_dir
cd $work_dir
puts "views: $views of $design at the $corner corner from $::env(VIEW_ODB)"

# Read the corner's Liberty
# Load one corner only. With several corners loaded, write_timing_model gives
# the fast model the slow clock-to-output, which hides hold misses at the top.
switch $corner {
  slow { set lib_files $::env(WC_NLDM_LIB_FILES) }
  typical { set lib_files $::env(TC_NLDM_LIB_FILES) }
  fast { set lib_files $::env(BC_NLDM_LIB_FILES) }
  default { error "VIEW_CORNER is '$corner', not slow, typical or fast" }
}
foreach lib_file [concat $lib_files $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib_file
}

# Read the database
# The database holds the technology, cell and macro LEFs it was built from.
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# Write the timing constraints
if {"sdc" in $views} {
  file copy -force $::env(VIEW_SDC) $view_dir/$design.sdc
  puts "views: wrote $view_dir/$design.sdc"
}

# Drop the input drivers from a copy of the SDC
# write_timing_model adds the driving cell's delay to every arc, clock pins
# included, so the top would read hold from the model too optimistically.
set sdc_in [open $::env(VIEW_SDC)]
set sdc_text [regsub -all {\\\n} [read $sdc_in] " "]
close $sdc_in
set model_sdc $work_dir/${design}_model.sdc
set sdc_out [open $model_sdc w]
set dropped 0
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $sdc_out $line
}
close $sdc_out
puts "views: dropped $dropped set_driving_cell commands into $model_sdc"
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Keep source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Extract parasitics
# A database without detailed routing is estimated from its global routes, and
# only when VIEW_PARASITICS=estimate asks for it. No SPEF is written then, so
# such views are not for hand-off.
if {$parasitics eq "extract"} {
  set routed_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr routed_nets
    }
  }
  if {$routed_nets == 0} {
    error "$::env(VIEW_ODB) has no routed signal nets to extract"
  }
  puts "views: extracting $routed_nets routed nets"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $view_dir/${design}_$corner.spef
  write_spef $spef
  file delete -force $design.totCap
  if {[catch {exec grep -c {^\*D_NET} $spef} spef_nets] || $spef_nets == 0} {
    error "$spef holds no nets"
  }
  read_spef $spef
  report_parasitic_annotation
  puts "views: wrote $spef with $spef_nets nets"
} elseif {$parasitics eq "estimate"} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -global_routing
  puts "views: parasitics estimated from global routing, no SPEF written"
} else {
  error "VIEW_PARASITICS is '$parasitics', not extract or estimate"
}

# Report the block's slack
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model
if {"lib" in $views} {
  set lib $view_dir/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $lib
  puts "views: wrote $lib"
}

# Read the timing model back
if {"lib" in $views} {
  read_liberty $lib
  foreach cell [get_lib_cells ${design}_$corner/$design] {
    if {[sta::liberty_cell_property $cell filename] eq $lib} {
      set model $cell
    }
  }
  set block_ports {}
  set supplies {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supplies [$bterm getName]
    } else {
      lappend block_ports "[$bterm getName] [string tolower [$bterm getIoType]]"
    }
  }
  set model_ports {}
  foreach port [get_lib_pins -of_objects $model] {
    if {![$port is_bus] && [get_name $port] ni $supplies} {
      lappend model_ports "[get_name $port] [get_property $port direction]"
    }
  }
  set missing {}
  foreach port $block_ports {
    if {$port ni $model_ports} {
      lappend missing $port
    }
  }
  set extra {}
  foreach port $model_ports {
    if {$port ni $block_ports} {
      lappend extra $port
    }
  }
  if {[llength $missing] || [llength $extra]} {
    error "$lib lacks ports {[lrange $missing 0 9]} and has extra ports {[lrange $extra 0 9]}"
  }
  set roles [dict create]
  foreach arc_set [$model timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  foreach role {setup hold {Reg Clk to Q}} {
    if {![dict exists $roles $role]} {
      error "$lib has no $role arcs"
    }
  }
  puts "views: $lib reads back with [llength $model_ports] ports and arcs {$roles}"
}

# Write the abstract
# Each layer the block uses is blocked over the whole bounding box, notch included.
if {"lef" in $views} {
  set abstract $work_dir/${design}_abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  puts "views: wrote $abstract"
}

# Record the die outline
if {"lef" in $views} {
  set points [[$block getDieAreaPolygon] getPoints]
  set outline {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend outline [ord::dbu_to_microns [$point x]] [ord::dbu_to_microns [$point y]]
  }
  # Drop the closing point, which repeats the first
  if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
    set outline [lrange $outline 0 end-2]
  }
  set outline_out [open $work_dir/${design}_outline.txt w]
  puts $outline_out $outline
  close $outline_out
  puts "views: die outline {$outline}"
}

# Cut the abstract to the notched outline
# The notch is left free for the AES engine, and an OVERLAP polygon gives the parent the real shape.
if {"lef" in $views} {
  set lef $view_dir/$design.lef
  puts [exec python3 [file join [file dirname [info script]] views_lef_cut.py] \
    --design $design --outline $outline $abstract $lef]
}

# Check the abstract against the database
# The abstract adds a pin for each supply net, which the block has no terminal for.
if {"lef" in $views} {
  set lef_in [open $lef]
  set lef_text [read $lef_in]
  close $lef_in
  set lef_pins [regexp -all -inline -line {^  PIN (\S+)$} $lef_text]
  set lef_pins [lmap {line name} $lef_pins {set name}]
  set block_pins [lmap bterm [$block getBTerms] {$bterm getName}]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [$net getName] ni $block_pins} {
      lappend block_pins [$net getName]
    }
  }
  set block_pins [lsort $block_pins]
  if {[lsort $lef_pins] ne $block_pins} {
    error "$lef has [llength $lef_pins] pins, the block [llength $block_pins]"
  }
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $lef_text -> obstructions]} {
    error "$lef has no obstructions"
  }
  set obstructed [regexp -all -inline {LAYER (\S+) ;} $obstructions]
  set obstructed [lmap {line layer} $obstructed {set layer}]
  if {![regexp {LAYER OVERLAP ;\s+POLYGON ([^;]+);} $obstructions -> polygon]
      || [llength $polygon] != [llength $outline]} {
    error "$lef has no OVERLAP polygon of the outline {$outline}"
  }
  foreach lef_value $polygon die_value $outline {
    if {abs($lef_value - $die_value) > 0.0005} {
      error "$lef has the OVERLAP polygon {$polygon}, the die is {$outline}"
    }
  }
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level
        && [$layer getName] ni $obstructed} {
      error "$lef does not obstruct [$layer getName]"
    }
  }
  set die [$block getDieArea]
  set die_size [format "%g BY %g" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
  if {![regexp "SIZE $die_size ;" $lef_text]} {
    error "$lef is not $die_size"
  }
  puts "views: $lef has [llength $lef_pins] pins, size $die_size, outline {$polygon}, obstructions on {$obstructed}"
}

# Write the netlists
# The plain netlist is for timing and drops tap and fill cells, the one with
# supply pins keeps every cell for LVS.
if {"netlist" in $views} {
  write_verilog -remove_cells [find_physical_only_masters] $view_dir/$design.v
  write_verilog -include_pwr_gnd $view_dir/${design}_pg.v
  puts "views: wrote $view_dir/$design.v and $view_dir/${design}_pg.v"
}
