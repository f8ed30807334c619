# Physical targets of an ide_tx database
#
# Usage: ODB=db.odb SDC=constraints/ide_tx.sdc openroad -no_init -exit scripts/own/targets.tcl
# Judges the SLVT share of the standard cells (at most 35%) and the hold-buffer
# area (under 8% of the standard-cell area), and the slew at every clock-tree pin
# at SS, TT and FF where the SDC sets set_max_transition -clock_path. Reports the
# starting utilization, which scripts/check_floorplan.tcl holds to 46%. Writes
# the extracted SPEF and clock_slew.txt, every tree pin's slew at each corner,
# to the current folder. CLOCK_SLEW_LIMIT_PS, where set, lowers the clock-path
# limit to that figure if it is under the SDC's. Ends with "targets: PASS" or
# "targets: FAIL" and a non-zero exit.

set slvt_limit_pct 35.0
set hold_limit_pct 8.0
set hold_pattern {^hold[0-9]+$}
set start_time [clock seconds]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "targets: FAIL: $message"
}
proc note {message} {
  puts "targets: $message"
}

# Read the optional clock-path slew limit
set clock_slew_limit ""
if {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] && $::env(CLOCK_SLEW_LIMIT_PS) ne ""} {
  set clock_slew_limit $::env(CLOCK_SLEW_LIMIT_PS)
  if {![string is double -strict $clock_slew_limit] || $clock_slew_limit <= 0} {
    puts "targets: FAIL, CLOCK_SLEW_LIMIT_PS is '$clock_slew_limit', not a slew in ps"
    exit 1
  }
}

# Read the database
foreach name {ODB SDC FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "targets: FAIL, $name is not set"
    exit 1
  }
}
foreach path [concat $::env(ODB) $::env(SDC)] {
  if {![file exists $path]} {
    puts "targets: FAIL, missing $path"
    exit 1
  }
}
note "reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the instances
# Taps, fillers and decaps are physical only and count in no share.
set cell_count 0
set cell_area 0.0
set slvt_count 0
set slvt_area 0.0
set hold_count 0
set hold_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell [$master getName]
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $cell]} {
    incr slvt_count
    set slvt_area [expr {$slvt_area + $area}]
  }
  if {[regexp $hold_pattern [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cell_count == 0} {
  puts "targets: FAIL, no standard cells in $::env(ODB)"
  exit 1
}

# Check the SLVT share
set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
note [format "SLVT %d of %d standard cells (%.2f%%, %.2f%% of their area), limit %.0f%%" \
  $slvt_count $cell_count $slvt_pct [expr {100.0 * $slvt_area / $cell_area}] $slvt_limit_pct]
if {$slvt_pct > $slvt_limit_pct} {
  fail [format "SLVT share %.2f%% is over %.0f%%" $slvt_pct $slvt_limit_pct]
}

# Check the hold-buffer area
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
note [format "hold buffers %d, %.1f um2 of %.1f um2 standard-cell area (%.2f%%), limit under %.0f%%" \
  $hold_count $hold_area $cell_area $hold_pct $hold_limit_pct]
if {$hold_count == 0} {
  note "no instance is named like a hold buffer; the database may be from before hold repair"
}
if {$hold_pct >= $hold_limit_pct} {
  fail [format "hold-buffer area %.2f%% is not under %.0f%%" $hold_pct $hold_limit_pct]
}

# Report the starting utilization
# The notched core is the core polygon's area.
set core_polygon [$block getCoreAreaPolygon]
set points [$core_polygon getPoints]
set twice_area 0.0
set count [$points size]
for {set i 0} {$i < $count} {incr i} {
  set this [$points get $i]
  set next [$points get [expr {($i + 1) % $count}]]
  set twice_area [expr {$twice_area + double([$this x]) * [$next y] - double([$next x]) * [$this y]}]
}
set core_area [expr {abs($twice_area) / 2.0 / ($dbu * $dbu)}]
set property [odb::dbDoubleProperty_find $block ide_tx_synth_cell_area]
if {$property eq "NULL"} {
  fail "the database does not record the synthesized cell area, so the starting utilization is unknown"
} else {
  note [format "starting utilization %.2f%% (synthesized cells %.1f um2, macros %.1f um2, notched core %.1f um2), target 46%%" \
    [expr {100.0 * ([$property getValue] + $macro_area) / $core_area}] [$property getValue] $macro_area $core_area]
}
note [format "present utilization %.2f%% (standard cells %.1f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area]

# Load the slow, typical and fast corners
# The SRAMs have a typical view only, so the same file is read at each corner.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach flavor {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set lib [lindex [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${release}.lib*] 0]
      if {$lib eq ""} {
        puts "targets: FAIL, no $group $flavor $corner library in $lib_dir"
        exit 1
      }
      read_liberty -corner $corner $lib
    }
  }
  foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeram_256x64 fakeram_256x128} {
    if {![file exists $lib_dir/$macro.lib]} {
      puts "targets: FAIL, no $macro library in $lib_dir"
      exit 1
    }
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Record each clock-path transition limit while the SDC is read
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_path_limits
  if {"-clock_path" in $args} {
    lappend clock_path_limits [lindex [lsearch -inline -all -not -regexp $args {^-}] 0]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Estimate or extract the parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    set routed 1
    break
  }
}
# The timer sees no wire that extract_parasitics finds until it is written to a
# SPEF and read back, so the wires go through a SPEF as in the flow's final report.
if {$routed} {
  note "extracting parasitics from the routed wires"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef [file join [pwd] [file rootname [file tail $::env(ODB)]].spef]
  file delete $spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    puts "targets: FAIL, no SPEF written to $spef"
    exit 1
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  note "read $spef at [join $corners {, }]"
} else {
  note "estimating parasitics from placement"
  estimate_parasitics -placement
}

# Find the clock network
# Walk from each clock port through buffers, inverters and clock gates. Every
# pin on the way is a clock-tree pin; a register or memory clock pin ends it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set clock_ports [lsort -unique $clock_ports]
set tree_pins {}
set tree_cells 0
set tree_buffers 0
set leaves 0
set tree_drivers $clock_ports
set pending {}
foreach port $clock_ports {
  lappend pending [[$block findBTerm $port] getNet]
}
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [$iterm getMTerm]
    lappend tree_pins "[$inst getName]/[$pin getName]"
    if {![$iterm isInputSignal]} continue
    set output ""
    if {[regexp {^ICG} $cell] && [$pin getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set output [$inst findITerm Y]
      incr tree_buffers
    }
    if {$output eq ""} {
      incr leaves
      continue
    }
    incr tree_cells
    lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
    if {[$output getNet] ne "NULL"} {
      lappend tree_drivers "[$inst getName]/[[$output getMTerm] getName]"
    }
    lappend pending [$output getNet]
  }
}
note "clock ports [join $clock_ports {, }]: [llength [lsort -unique $tree_pins]] tree pins, $tree_cells buffers, inverters and gates, $leaves clock pins"
if {$leaves == 0} {
  fail "no register clock pin found behind [join $clock_ports {, }]"
}
if {$tree_buffers == 0} {
  note "no clock buffers: the database is from before clock tree synthesis, so the slews are those of unbuffered nets"
}

# Check that every tree net has its wires at each corner
# A tree net without parasitics would be timed on its pin loads alone.
if {$routed} {
  foreach corner $corners {
    sta::redirect_string_begin
    set status [catch {report_parasitic_annotation -name $corner -report_unannotated} message]
    set unannotated [sta::redirect_string_end]
    if {$status} {
      fail "$corner corner: no parasitics read ($message)"
      continue
    }
    set bare 0
    foreach line [split $unannotated \n] {
      if {[string trim $line] in $tree_drivers} {
        incr bare
      }
    }
    if {$bare} {
      fail "$corner corner: $bare clock-tree nets have no parasitics"
    } else {
      note "$corner corner: parasitics on all [llength [lsort -unique $tree_drivers]] clock-tree nets"
    }
  }
}

# Read the worst slew at each corner
set_propagated_clock [all_clocks]
set tree_pins [lsort -unique $tree_pins]
set limit ""
if {[llength $clock_path_limits]} {
  set limit [tcl::mathfunc::min {*}$clock_path_limits]
  note "the SDC limits clock-path transitions to $limit ps"
} else {
  note "the SDC sets no set_max_transition -clock_path, so the clock-tree slews below are for information"
}

# Apply the tighter limit
# A revision can hold its tree under the SDC's limit, to leave room for the
# coupling that a later route adds.
if {$clock_slew_limit ne ""} {
  if {$limit eq "" || $clock_slew_limit < $limit} {
    set limit $clock_slew_limit
    note "CLOCK_SLEW_LIMIT_PS holds the clock-tree slews to $limit ps"
  } else {
    note "CLOCK_SLEW_LIMIT_PS is $clock_slew_limit ps, not under the SDC's limit, so $limit ps holds"
  }
}
set slews [dict create]
foreach corner $corners {
  array set keys [list -scenes $corner]
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach name $tree_pins {
    set slew ""
    foreach vertex [[get_pins $name] vertices] {
      foreach edge {rise fall} {
        set value [$vertex slew_scenes_string $edge $scenes max 0 2]
        if {![string is double -strict $value]} {
          fail "unread $edge slew '$value' at $name"
          continue
        }
        if {$slew eq "" || $value > $slew} {
          set slew $value
        }
      }
    }
    if {$slew eq ""} {
      fail "no slew at $name"
      continue
    }
    dict set slews $name $corner $slew
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
    }
  }
  if {$limit eq ""} {
    note [format "%s corner: worst clock-tree slew %.1f ps at %s" $corner $worst $worst_pin]
  } else {
    note [format "%s corner: worst clock-tree slew %.1f ps at %s, %d pins over %s ps" $corner $worst $worst_pin $over $limit]
  }
  if {$over} {
    fail [format "%s corner: %d clock-tree pins over the %s ps clock-path limit, worst %.1f ps at %s" \
      $corner $over $limit $worst $worst_pin]
  }
}

# Write every tree pin's slew, slowest first at SS
set rows {}
dict for {name values} $slews {
  set row [list $name]
  foreach corner $corners {
    lappend row [expr {[dict exists $values $corner] ? [dict get $values $corner] : -1}]
  }
  lappend rows $row
}
set report [open clock_slew.txt w]
puts $report [format "%-72s %7s %7s %7s" pin {*}$corners]
foreach row [lsort -real -decreasing -index 1 $rows] {
  puts $report [format "%-72s %7.2f %7.2f %7.2f" {*}$row]
}
close $report
note "every tree pin's slew is in [file join [pwd] clock_slew.txt]"

note "[expr {[clock seconds] - $start_time}] s"
if {$failures} {
  puts "targets: FAIL, $failures problems"
  exit 1
}
puts "targets: PASS"
