# ide_tx C0 drop-in check

set root [file normalize [file join [file dirname [info script]] ..]]
set reference_file $root/flow/ide_tx_c0/a0_footprint.txt
set generator $root/flow/ide_tx_c0/footprint_table.tcl
set differences 0

proc differ {message} {
  global differences
  puts "dropin: $message"
  incr differences
}

proc finish {} {
  global differences
  if {$differences} {
    puts "dropin: $differences [expr {$differences == 1 ? "problem" : "problems"}] listed above"
    puts "dropin: FAIL"
    exit 1
  }
  puts "dropin: PASS"
  exit 0
}

# Read a footprint table into its parts
# Every line but a comment must be an outline, pin, strap or bump line with
# numbers where the table has them, or the table is refused.
proc read_table {file} {
  set number {^-?[0-9]+\.[0-9]{3}$}
  set table [dict create outline {} pin {} strap {} bump {}]
  set table_in [open $file]
  set lines [split [read $table_in] \n]
  close $table_in
  set line_number 0
  foreach line $lines {
    incr line_number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [regexp -all -inline {\S+} $line]
    set kind [lindex $fields 0]
    switch -- $kind {
      outline { set values [lrange $fields 1 end]; set good [expr {[llength $values] >= 8 && [llength $values] % 2 == 0}] }
      pin { set values [lrange $fields 4 end]; set good [expr {[llength $fields] == 8}] }
      strap { set values [lrange $fields 3 end]; set good [expr {[llength $fields] == 7}] }
      bump { set values [lrange $fields 3 end]; set good [expr {[llength $fields] == 5}] }
      default { set good 0 }
    }
    if {!$good || [llength [lsearch -all -not -regexp $values $number]]} {
      error "$file line $line_number cannot be read: '$line'"
    }
    dict lappend table $kind [join $fields]
  }
  return $table
}

# Choose the input
# CI stops C0's flow at global placement, so it checks the placed database
# (ODB=build/flow/ide_tx_c0/results/3_3_place_gp.odb). Pins, outline and
# grid are all made in the floorplan and stay as they are to the end. LEF=
# checks an abstract from make views instead, and compares everything but the
# bump points, which an abstract does not give.
if {[info exists ::env(ODB)] == [info exists ::env(LEF)]} {
  differ "name exactly one input, ODB=<database> or LEF=<abstract>"
  finish
}
set kind [expr {[info exists ::env(ODB)] ? "ODB" : "LEF"}]
set input $::env($kind)
if {![file isfile $input] || ![file readable $input]} {
  differ "cannot read $input"
  finish
}
puts "dropin: comparing $input with A0's footprint in $reference_file"

# Read A0's table
if {[catch {read_table $reference_file} reference]} {
  differ $reference
  finish
}
foreach part {outline pin strap bump} {
  if {![llength [dict get $reference $part]]} {
    differ "A0's table has no $part lines"
  }
}
if {$differences} {
  finish
}

# Write the same table from the input
# The table comes from the generator that wrote A0's, run in its own session.
set work_dir [expr {[info exists ::env(DROPIN_DIR)] ? $::env(DROPIN_DIR) : "$root/build/dropin"}]
file mkdir $work_dir
set table_file [file join [file normalize $work_dir] [file tail $input].footprint.txt]
file delete -force $table_file
set ::env(TABLE) $table_file
set status [catch {exec openroad -no_init -no_splash -exit -threads 1 $generator 2>@1} output]
puts [regsub {\n?child process exited abnormally$} $output ""]
if {$status} {
  differ "the table of $input is incomplete or missing"
}
if {![file exists $table_file]} {
  finish
}
if {[catch {read_table $table_file} table]} {
  differ $table
  finish
}

# Compare the outline
set reference_outline [lrange [lindex [dict get $reference outline] 0] 1 end]
set outlines [lmap line [dict get $table outline] {lrange $line 1 end}]
if {![llength $outlines]} {
  differ "outline is missing, A0's is ($reference_outline)"
} elseif {[llength $outlines] > 1} {
  differ "the table has [llength $outlines] outlines"
} elseif {[lindex $outlines 0] ne $reference_outline} {
  differ "outline is ([lindex $outlines 0]), A0's ($reference_outline)"
} else {
  puts "dropin: outline matches A0's ([expr {[llength $reference_outline] / 2}] corners)"
}

# Compare the signal pins by name
set reference_pins [dict create]
foreach line [dict get $reference pin] {
  dict lappend reference_pins [lindex $line 1] [lrange $line 2 end]
}
set pins [dict create]
foreach line [dict get $table pin] {
  dict lappend pins [lindex $line 1] [lrange $line 2 end]
}
set matched 0
foreach name [lsort -dictionary [dict keys $reference_pins]] {
  set expected [lsort [dict get $reference_pins $name]]
  if {![dict exists $pins $name]} {
    differ "pin $name is missing, A0 has [join $expected {, }]"
  } elseif {[lsort [dict get $pins $name]] ne $expected} {
    differ "pin $name is [join [lsort [dict get $pins $name]] {, }], A0's [join $expected {, }]"
  } else {
    incr matched
  }
}
foreach name [lsort -dictionary [dict keys $pins]] {
  if {![dict exists $reference_pins $name]} {
    differ "pin $name is not in A0, at [join [dict get $pins $name] {, }]"
  }
}
puts "dropin: $matched of [dict size $reference_pins] signal pins match A0's, [dict size $pins] in the input"

# Compare the straps and bump points as sets
set parts strap
if {$kind eq "ODB"} {
  lappend parts bump
} else {
  puts "dropin: bump points not compared, since an abstract does not give them"
}
foreach part $parts {
  set expected [dict create]
  foreach line [dict get $reference $part] {
    dict set expected $line 1
  }
  set found [dict create]
  foreach line [dict get $table $part] {
    dict set found $line 1
  }
  set matched 0
  foreach line [dict keys $expected] {
    if {[dict exists $found $line]} {
      incr matched
    } else {
      differ "[lrange $line 1 2] $part at ([lrange $line 3 end]) is missing"
    }
  }
  foreach line [dict keys $found] {
    if {![dict exists $expected $line]} {
      differ "[lrange $line 1 2] $part at ([lrange $line 3 end]) is not in A0"
    }
  }
  set label [dict get {strap straps bump "bump points"} $part]
  puts "dropin: $matched of [dict size $expected] $label match A0's, [dict size $found] in the input"
}

finish
