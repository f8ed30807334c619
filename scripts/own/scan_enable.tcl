# Scan-enable timing of an ide_tx database
#
# Usage: ODB=db.odb SDC="scan.sdc more.sdc" SIGNOFF_MODE=shift|capture CORNER=SS|FF \
#   openroad -no_init -exit scripts/own/scan_enable.tcl
# Times the paths from scan_en to the SE pin of every scan flop and clock gate
# at one corner, setup at SS and hold at FF, each corner in a run of its own.
# Every SE pin must be reached by a timed path from scan_en, and no path may
# have negative slack. Ends with "scan_enable: PASS" or "scan_enable: FAIL" and
# a non-zero exit.

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "scan_enable: FAIL: $message"
}
proc note {message} {
  puts "scan_enable: $message"
}

# Read the settings
foreach name {ODB SDC SIGNOFF_MODE CORNER FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scan_enable: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
if {$corner eq "SS"} {
  set delay max
  set check setup
} elseif {$corner eq "FF"} {
  set delay min
  set check hold
} else {
  puts "scan_enable: FAIL, CORNER is '$corner', not SS or FF"
  exit 1
}
foreach path [concat $::env(ODB) $::env(SDC)] {
  if {![file exists $path]} {
    puts "scan_enable: FAIL, missing $path"
    exit 1
  }
}

# Load the corner's libraries
# The SRAMs have a typical view only.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set lib [lindex [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${release}.lib*] 0]
    if {$lib eq ""} {
      puts "scan_enable: FAIL, no $group $flavor $corner library in $lib_dir"
      exit 1
    }
    read_liberty $lib
  }
}
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# Read the database and the mode's constraints
note "reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
foreach sdc $::env(SDC) {
  note "reading $sdc in $::env(SIGNOFF_MODE)"
  read_sdc $sdc
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# Extract the routed wires, or estimate them from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    set routed 1
    break
  }
}
if {$routed} {
  note "extracting parasitics from the routed wires"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef [file join [pwd] scan_enable_$corner.spef]
  file delete $spef
  write_spef $spef
  read_spef $spef
} else {
  note "estimating parasitics from placement"
  estimate_parasitics -placement
}

# List the scan-enable pins of scan flops and clock gates
set gated_cells 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDF* $cell] || [string match ICG* $cell]} {
    incr gated_cells
  }
}
set enable_pins {}
foreach pin [get_pins */SE] {
  set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {[string match */SDF* $cell] || [string match */ICG* $cell]} {
    lappend enable_pins [get_full_name $pin]
  }
}
if {$gated_cells == 0} {
  fail "no scan flop or clock gate in the database"
}
if {[llength $enable_pins] != $gated_cells} {
  fail "[llength $enable_pins] SE pins found for $gated_cells scan flops and clock gates"
}
note "[llength $enable_pins] SE pins of scan flops and clock gates"

# Time every path from scan_en and match the endpoints to the SE pins
set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set slacks [dict create]
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  dict set slacks $pin [get_property $path slack]
}
set untimed 0
set worst ""
set worst_pin ""
foreach pin $enable_pins {
  if {![dict exists $slacks $pin]} {
    incr untimed
    if {$untimed <= 5} {
      note "no timed path from scan_en to $pin"
    }
    continue
  }
  set slack [dict get $slacks $pin]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin $pin
  }
}
if {$untimed} {
  fail "$untimed of [llength $enable_pins] SE pins have no timed path from scan_en in $::env(SIGNOFF_MODE)"
}
if {$worst ne ""} {
  set worst_ps [expr {double($worst)}]
  note [format "%s %s at %s: worst slack %.1f ps at %s over %d SE pins" \
    $::env(SIGNOFF_MODE) $check $corner $worst_ps $worst_pin [expr {[llength $enable_pins] - $untimed}]]
  if {$worst_ps < 0} {
    fail [format "scan_en %s slack %.1f ps at %s" $check $worst_ps $worst_pin]
  }
  report_checks -from [get_ports scan_en] -to $worst_pin -path_delay $delay -format full_clock_expanded \
    -fields {slew cap} -digits 1
}

if {$failures} {
  puts "scan_enable: FAIL"
  exit 1
}
puts "scan_enable: PASS"
