# C0 starting paths on B0's database

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set corner $::env(START_CORNER)
if {$corner ni {SS FF}} {
  error "START_CORNER is '$corner': SS times setup, FF times hold"
}
set b0_build [file normalize [expr {[info exists ::env(B0_BUILD)] ? $::env(B0_BUILD) : "$root/build"}]]
set out_dir [file normalize [expr {[info exists ::env(START_DIR)] ? $::env(START_DIR) : "$root/build/c0_start"}]]
set sdc_files [expr {[info exists ::env(START_SDC)] ? $::env(START_SDC) : "constraints/ide_tx_c0.sdc"}]
set odb_file $b0_build/eco/ide_tx/b0/results/6_final.odb
set signoff_dir $b0_build/signoff/ide_tx_b0
set spef_file $signoff_dir/parasitics/$corner.spef
foreach file [list $odb_file $spef_file] {
  if {![file isfile $file]} { error "missing $file" }
}
file mkdir $out_dir
puts "start_paths: $corner corner, [file tail $odb_file] of $b0_build"

# Read the corner's Liberty as B0's sign-off does
# The sign-off drops the condition on the clock gates' falling arc, which
# otherwise disables the gates' default arc, so its mended SEQ files are read.
set nldm [file normalize $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set mended $signoff_dir/liberty[file normalize $nldm]
set lib_files {}
foreach vt {RVT LVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend lib_files $nldm/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date.lib.gz
  }
  lappend lib_files $mended/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach ram {fakeram7_128x64 fakeregfile_128x64 fakeram_256x64 fakeram_256x128} {
  lappend lib_files $nldm/$ram.lib
}
suppress_message STA 1212
foreach lib_file $lib_files {
  if {![file isfile $lib_file]} { error "missing $lib_file" }
  read_liberty $lib_file
}

# Load the database and its extracted parasitics
read_db $odb_file
read_spef $spef_file
puts "start_paths: read [file tail $spef_file] of the sign-off"

# Apply the functional constraints
# The flow's switch IDE_TX_TEST_INPUTS=free would leave test_mode and scan_en
# open, so it is cleared to keep both held at 0.
unset -nocomplain ::env(IDE_TX_TEST_INPUTS)

# Tell the SDC helper that the tree is built, so that at_mean_arrival
# propagates the clocks and measures the tree before the port delays are set.
set ::clock_tree_built 1
cd $root
foreach sdc_file $sdc_files {
  puts "start_paths: reading $sdc_file"
  source $sdc_file
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again, as the sign-off does
# The arrivals that at_mean_arrival asked for left reduced net models behind,
# which the constraints read after them do not reach.
read_spef $spef_file

# Classify endpoints
set limits {0 50 100 150}
set search_limit [lindex $limits end]

proc unit_of {pin} {
  if {[$pin is_top_level_port]} { return "ports" }
  set name [get_full_name [$pin instance]]
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} { return $unit }
  return "top"
}

proc port_group {port} {
  regexp {^([a-z]+)} [get_full_name $port] -> group
  return $group
}

proc class_of {end} {
  set start [get_property $end startpoint]
  set pin [$end pin]
  if {[$start is_top_level_port]} { return "in from [port_group $start]" }
  if {[$pin is_top_level_port]} { return "out to [port_group $pin]" }
  if {[regexp {/SI$} [get_full_name $pin]]} { return "scan hop" }
  set launch [sta::get_name [get_property $end startpoint_clock]]
  set capture [sta::get_name [get_property $end endpoint_clock]]
  if {$launch ne $capture} { return "clock crossing" }
  if {$launch eq "clk"} { return "reg-to-reg" }
  return "reg-to-reg $launch"
}

proc ends_under {side limit args} {
  find_timing_paths -path_delay $side -slack_max $limit -group_path_count 10000000 -endpoint_path_count 1 {*}$args
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# Tally one row of a table
proc tally {table key end} {
  upvar $table rows
  set slack [ps [$end slack]]
  if {![dict exists $rows $key]} {
    dict set rows $key [dict create counts [lrepeat [llength $::limits] 0] worst $slack where [get_full_name [$end pin]]]
  }
  set counts [dict get $rows $key counts]
  for {set i 0} {$i < [llength $::limits]} {incr i} {
    if {$slack < [lindex $::limits $i]} { lset counts $i [expr {[lindex $counts $i] + 1}] }
  }
  dict set rows $key counts $counts
  if {$slack < [dict get $rows $key worst]} {
    dict set rows $key worst $slack
    dict set rows $key where [get_full_name [$end pin]]
  }
}

proc write_table {channel title rows} {
  puts $channel "# $title"
  puts $channel [join [concat group [lmap limit $::limits { expr {"under $limit"} }] worst_ps worst_endpoint] \t]
  foreach key [lsort [dict keys $rows]] {
    puts $channel [join [concat [list $key] [dict get $rows $key counts] [dict get $rows $key worst] [dict get $rows $key where]] \t]
  }
  puts $channel ""
}

# Time setup at SS and hold at FF
if {$corner eq "SS"} {
  set side max
  set check setup
} else {
  set side min
  set check hold
}
puts "start_paths: worst $check [ps [sta::worst_slack_cmd $side]] ps"

# Count endpoints by unit and class of their worst path
set ends [ends_under $side $search_limit]
set by_unit {}
set by_worst {}
set end_slack {}
set listing [open $out_dir/${check}_endpoints_$corner.tsv w]
puts $listing [join {slack_ps class unit endpoint startpoint role} \t]
foreach end $ends {
  set pin [$end pin]
  tally by_unit [unit_of $pin] $end
  tally by_unit "all endpoints" $end
  tally by_worst [class_of $end] $end
  dict set end_slack [get_full_name $pin] [ps [$end slack]]
  puts $listing [join [list [ps [$end slack]] [class_of $end] [unit_of $pin] [get_full_name $pin] \
    [get_full_name [get_property $end startpoint]] [$end check_role]] \t]
}
close $listing
puts "start_paths: [llength $ends] $check endpoints under $search_limit ps"

# Search each path class on its own
# An endpoint then counts in every class that reaches it under the limit, not
# only in the class of its worst path.
set inputs {}
set outputs {}
foreach port [all_inputs -no_clocks] {
  dict lappend inputs [port_group $port] $port
}
foreach port [all_outputs] {
  dict lappend outputs [port_group $port] $port
}
set searches [list registers [list -from [all_registers]]]
dict for {group ports} $inputs { lappend searches "in from $group" [list -from $ports] }
dict for {group ports} $outputs { lappend searches "out to $group" [list -to $ports] }
set by_class {}
set covered {}
foreach {label options} $searches {
  foreach end [ends_under $side $search_limit {*}$options] {
    if {$label eq "registers" && [[$end pin] is_top_level_port]} continue
    set class [class_of $end]
    if {$label ne "registers" && $class ne $label} {
      error "$label search returned a $class path to [get_full_name [$end pin]]"
    }
    tally by_class $class $end
    set name [get_full_name [$end pin]]
    set slack [ps [$end slack]]
    if {![dict exists $covered $name] || $slack < [dict get $covered $name]} { dict set covered $name $slack }
  }
}

# Check that the classes cover every endpoint
# An endpoint that no class reaches at its own worst slack starts somewhere
# that the classes do not name, such as a clock used as data.
dict for {name slack} $end_slack {
  if {![dict exists $covered $name] || [dict get $covered $name] != $slack} {
    error "endpoint $name at $slack ps falls in no path class"
  }
}
puts "start_paths: every endpoint under $search_limit ps falls in a path class"

# Write the tables
set counts_file $out_dir/${check}_counts_$corner.tsv
set channel [open $counts_file w]
write_table $channel "$check endpoints by unit, $corner" $by_unit
write_table $channel "$check endpoints by class of their worst path, $corner" $by_worst
write_table $channel "$check endpoints by path class searched alone, $corner" $by_class
close $channel
puts "start_paths: wrote $counts_file"
set channel [open $counts_file]
puts [read $channel]
close $channel

# Describe the worst ten paths
# A timing query frees the paths that an earlier one returned, so each path
# is copied out before the clock pins' arrivals are asked for.
proc copy_path {end} {
  set start [get_property $end startpoint]
  set pins [[$end path] pins]
  set clock_pin ""
  if {![$start is_top_level_port]} { set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]] }
  set points [lmap point [get_property $end points] { list [$point pin] [$point arrival] }]
  list [ps [$end slack]] $start [$end pin] $clock_pin $points
}

# Cell delay runs from the launching clock pin, so it holds the clock-to-output
# delay, and a port's path starts at the port without its external delay.
proc describe {path} {
  lassign $path slack start end clock_pin points
  lassign [lindex $points 0] previous_pin previous_time
  set cell 0.0
  set wire 0.0
  set levels 0
  set buffers 0
  set fanout 0
  if {$clock_pin ne ""} {
    set cell [expr {$previous_time - [get_property $clock_pin arrival_max_rise] * 1e-12}]
  }
  foreach point [lrange $points 1 end] {
    lassign $point pin time
    set delay [expr {$time - $previous_time}]
    if {![$pin is_top_level_port] && ![$previous_pin is_top_level_port] && [$pin instance] eq [$previous_pin instance]} {
      set cell [expr {$cell + $delay}]
      incr levels
      set view [[$pin instance] liberty_cell]
      if {[$view is_buffer] || [$view is_inverter]} { incr buffers }
    } else {
      set wire [expr {$wire + $delay}]
      set net [expr {[$previous_pin is_top_level_port] ? [[$previous_pin term] net] : [$previous_pin net]}]
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
      set fanout [expr {max($fanout, $loads)}]
    }
    set previous_pin $pin
    set previous_time $time
  }
  list $slack [get_full_name $start] [get_full_name $end] $levels $buffers $fanout [ps $cell] [ps $wire]
}

if {$corner eq "SS"} {
  set worst [lmap end [lrange [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9] {
    copy_path $end
  }]
  set worst_file $out_dir/worst_setup_$corner.tsv
  set channel [open $worst_file w]
  puts $channel [join {slack_ps startpoint endpoint levels buffers_inverters largest_fanout cell_ps wire_ps} \t]
  foreach path $worst {
    set row [describe $path]
    puts $channel [join $row \t]
    puts "start_paths: [join $row { }]"
  }
  close $channel
  set report $out_dir/worst_setup_$corner.rpt
  file delete $report
  foreach path $worst {
    report_checks -path_delay max -to [lindex $path 2] -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 1 >> $report
  }
  puts "start_paths: wrote $worst_file and $report"

  # Count transition violators
  report_check_types -max_slew -digits 1 > $out_dir/max_slew_$corner.rpt
  report_check_types -max_slew -violators -max_count 100000 -digits 1 >> $out_dir/max_slew_$corner.rpt
  puts "start_paths: [sta::max_slew_violation_count] max-transition violators at $corner"
} else {
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew input_pins} -digits 1 > $out_dir/worst_hold_$corner.rpt
  puts "start_paths: wrote $out_dir/worst_hold_$corner.rpt"
}
puts "start_paths: $corner done"
