# Clock arrivals for the hand-off constraints

namespace eval ::views {
  variable requests [dict create]
  variable work [pwd]
}

# Answer each arrival request as the helper does, and note the register it names
proc ::views::arrival {key clock} {
  variable requests
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "$clock has no clock tree here, so at_mean_arrival names no register"
  }
  set pin [get_full_name [lindex $words $at+1]]
  if {[dict exists $requests $key] && [dict get $requests $key pin] ne $pin} {
    error "request $key named [dict get $requests $key pin] and then $pin"
  }
  dict set requests $key [dict create clock $clock pin $pin]
  return $words
}

if {[catch {

# Read the corner's libraries and the routed block
suppress_message STA 1212
foreach file $::env(VIEW_LIBERTY) {
  read_liberty $file
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
puts "views_sdc: read $::env(VIEW_ODB) and $::env(VIEW_SPEF)"

# Read the constraints as the sign-off reads them
# The helper measures the tree only when it is told that the tree is built.
set ::clock_tree_built 1
foreach {name value} $::env(VIEW_SDC_VARS) {
  set ::$name $value
  set ::env($name) $value
}
cd $::env(VIEW_ROOT)
foreach file $::env(VIEW_SDC_PROBES) {
  puts "views_sdc: reading $file"
  source $file
}
cd $::views::work

# Time the block as the sign-off does
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(VIEW_SPEF)

# Write each request's register with its early and late arrival
set out [open $::env(VIEW_SDC_ARRIVALS) w]
puts $out "unit\t[sta::unit_scale_abbreviation time][sta::unit_suffix time]"
dict for {key request} $::views::requests {
  set clock [dict get $request clock]
  set pin [get_pins [dict get $request pin]]
  set reaching [lmap found [get_property $pin clocks] { get_name $found }]
  if {$reaching ne [list $clock]} {
    error "[dict get $request pin] is reached by {$reaching}, not by $clock alone"
  }
  set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
  set early [expr {[get_property $pin arrival_min_rise] - $edge}]
  set late [expr {[get_property $pin arrival_max_rise] - $edge}]
  set mean [mean_clock_arrival $clock]
  puts $out [join [list arrival $key $clock [dict get $request pin] $early $late $mean] \t]
  puts "views_sdc: $key $clock at [dict get $request pin]: early $early, late $late, mean of the registers $mean"
}
puts $out end
close $out

} message]} {
  puts "Error: $message"
  exit 1
}
