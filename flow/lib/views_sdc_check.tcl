# Port slacks of a hand-off SDC

namespace eval ::views {
  variable root [file normalize $::env(VIEW_DIR)]
}

# Refuse every file outside the views
# An integrator's timer has neither this checkout nor the sign-off installed,
# so a constraint file that reads one of them must fail here.
proc ::views::inside {file} {
  variable root
  set file [file normalize $file]
  if {![string match $root/* $file]} {
    error "the constraints read $file, which is outside the views in $root"
  }
  return $file
}
rename ::source ::views::source
proc ::source {args} {
  ::views::inside [lindex $args end]
  uplevel 1 [list ::views::source {*}$args]
}
rename ::sta::include_file ::views::include_file
proc ::sta::include_file {file args} {
  ::views::inside $file
  uplevel 1 [list ::views::include_file $file {*}$args]
}

if {[catch {

# Read the corner's libraries and the views
# The kit's Liberty puts timing groups on some output pins, which the timer
# skips with a warning for each.
suppress_msg 1212
foreach file $::env(VIEW_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_DESIGN)
puts "views_sdc_check: read $::env(VIEW_NETLIST)"

# Read the constraints, then the parasitics
source $::env(VIEW_SDC_FILE)
read_spef $::env(VIEW_SPEF)
puts "views_sdc_check: read $::env(VIEW_SDC_FILE) and $::env(VIEW_SPEF)"

# Check recovery, removal and clock gating as the sign-off does
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set out [open $::env(VIEW_SLACKS) w]

# Count the loaded nets that the parasitics miss
# Drivers without a load (dummy clock loads, unused macro outputs, unread
# inputs) have no wire, so they are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {[llength [lsearch -all -regexp $annotation {^Found \d+ (partially )?unannotated drivers\.$}]] != 2} {
  error "cannot read report_parasitic_annotation"
}
set unannotated 0
foreach line $annotation {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "report_parasitic_annotation names $name, which the netlist lacks"
  }
  set net [expr {[$pin is_top_level_port] ? [get_nets -quiet $name] : [$pin net]}]
  if {$net ni {NULL {}} && [llength [sta::net_load_pins $net]]} {
    puts "views_sdc_check: $name drives a net without parasitics"
    incr unannotated
  }
}
puts $out "unannotated\t$unannotated"

# List the ports
foreach port [get_ports *] {
  puts $out [join [list port [get_full_name $port] [get_property $port direction]] \t]
}

# Write the worst path of every endpoint, setup and hold
foreach side {max min} {
  set count 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
    set slack [format %.6f [expr {[$end slack] * 1e9}]]
    puts $out [join [list slack $side [$end check_role] [[$end pin] is_top_level_port] $slack \
      [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] \t]
    incr count
  }
  puts "views_sdc_check: $count endpoints for $side"
}
puts $out end
close $out

} message]} {
  puts "Error: $message"
  exit 1
}
