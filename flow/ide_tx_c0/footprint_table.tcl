# ide_tx footprint table

set flow_lib [file normalize [file join [file dirname [info script]] .. lib]]
set top_layers {M8 M9}
set supplies {VDD VSS}
set problems {}

proc microns {value} {
  return [format %.3f $value]
}

# Start the polygon at its lowest left corner and go counterclockwise
# The floorplan gives the die counterclockwise, but the database and the
# abstract store it clockwise, so every outline is put in one order.
proc normal_outline {values} {
  set points {}
  foreach {x y} $values {
    lappend points [list [microns $x] [microns $y]]
  }
  if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  set area 0.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    set area [expr {$area + $x0 * $y1 - $x1 * $y0}]
  }
  if {$area < 0} {
    set points [lreverse $points]
  }
  set first 0
  for {set i 1} {$i < $count} {incr i} {
    lassign [lindex $points $i] x y
    lassign [lindex $points $first] first_x first_y
    if {$y < $first_y || ($y == $first_y && $x < $first_x)} {
      set first $i
    }
  }
  return [join [concat [lrange $points $first end] [lrange $points 0 [expr {$first - 1}]]]]
}

proc rectangle {x0 y0 x1 y1} {
  return [join [lmap value [list $x0 $y0 $x1 $y1] {microns $value}]]
}

# Check the inputs
if {[info exists ::env(ODB)] == [info exists ::env(LEF)] || ![info exists ::env(TABLE)]} {
  puts "footprint: error: name the table (TABLE=) and exactly one of ODB= and LEF="
  exit 1
}
set command "TABLE=$::env(TABLE)"
if {[info exists ::env(ODB)]} {
  set source $::env(ODB)
  set command "ODB=$source $command"
} else {
  set source $::env(LEF)
  set command "LEF=$source $command"
}
if {![file isfile $source] || ![file readable $source]} {
  puts "footprint: error: cannot read $source"
  exit 1
}
set table_file $::env(TABLE)
file delete -force $table_file
puts "footprint: reading $source"

# Place the bumps with the sign-off's own generator
# bump_sources.tcl reads the database itself, so it runs first, and it sets
# global variables, so the table's lists are started after it. Its error (no
# strap of a rail, no notch) is kept as a problem, and the rest of the table
# is still written.
if {[info exists ::env(ODB)]} {
  set ::env(BUMP_FILE) $table_file.bumps
  file delete -force $::env(BUMP_FILE)
  if {[catch {source [file join $flow_lib bump_sources.tcl]} bump_error]} {
    lappend problems "no bump points: $bump_error"
  }
}
set outline {}
set pins {}
set straps {}
set bumps {}

if {[info exists ::env(ODB)]} {
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    puts "footprint: error: cannot read $source ($bump_error)"
    exit 1
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Read the bump points back
  if {[file exists $::env(BUMP_FILE)]} {
    set bump_in [open $::env(BUMP_FILE)]
    foreach line [split [read $bump_in] \n] {
      if {[regexp {^sources\.(\S+) = \[(.*)\]$} $line -> net_name points]} {
        foreach {-> layer_name x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $points] {
          lappend bumps "bump $net_name $layer_name [microns $x] [microns $y]"
        }
      }
    }
    close $bump_in
    file delete $::env(BUMP_FILE)
  }

  # Read the die polygon
  set points [[$block getDieAreaPolygon] getPoints]
  set values {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend values [expr {[$point x] / $dbu}] [expr {[$point y] / $dbu}]
  }
  set outline [normal_outline $values]

  # Collect the signal pins
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set direction [string tolower [$bterm getIoType]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins "pin [$bterm getName] $direction [[$box getTechLayer] getName] [rectangle \
          [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]"
      }
    }
  }

  # Collect the supply straps on the top layers
  foreach net_name $supplies {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      lappend problems "no net $net_name"
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer_name [[$box getTechLayer] getName]
        if {$layer_name ni $top_layers} continue
        lappend straps "strap $net_name $layer_name [rectangle \
          [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]"
      }
    }
  }
} else {
  # Read the abstract
  # Only the shapes that the table holds are read. Obstructions other than
  # the OVERLAP outline and vias of the supply pins are skipped, and any
  # other statement in a pin stops the script, since it could hide a shape.
  set lef_in [open $source]
  set lines [split [read $lef_in] \n]
  close $lef_in
  set macros [lsearch -all -regexp $lines {^MACRO\s}]
  if {[llength $macros] != 1} {
    puts "footprint: error: $source has [llength $macros] macros, not one"
    exit 1
  }
  set section ""
  set finished 0
  set pin_shapes {}
  set number {^[-+]?[0-9]*\.?[0-9]+$}
  foreach line [lrange $lines [lindex $macros 0] end] {
    set fields [regexp -all -inline {\S+} $line]
    set keyword [lindex $fields 0]
    if {$section eq "pin"} {
      switch -- $keyword {
        DIRECTION { set direction [string tolower [lindex $fields 1]] }
        USE { set use [lindex $fields 1] }
        SHAPE - PORT {}
        LAYER { set layer_name [lindex $fields 1] }
        RECT {
          set values [lrange $fields 1 end-1]
          if {[lindex $values 0] eq "MASK"} {
            set values [lrange $values 2 end]
          }
          if {[lindex $fields end] ne ";" || [llength $values] != 4
              || [llength [lsearch -all -not -regexp $values $number]]} {
            puts "footprint: error: cannot read '[string trim $line]' in pin $pin_name"
            exit 1
          }
          lappend pin_shapes [list $layer_name [rectangle {*}$values]]
        }
        VIA {
          if {$use ni {POWER GROUND}} {
            puts "footprint: error: signal pin $pin_name has a via, which the table cannot compare"
            exit 1
          }
        }
        END {
          if {[llength $fields] == 1} continue
          if {[lindex $fields 1] ne $pin_name} {
            puts "footprint: error: '[string trim $line]' ends pin $pin_name"
            exit 1
          }
          foreach shape $pin_shapes {
            lassign $shape layer_name box
            if {$use in {POWER GROUND}} {
              if {$pin_name in $supplies && $layer_name in $top_layers} {
                lappend straps "strap $pin_name $layer_name $box"
              }
            } else {
              lappend pins "pin $pin_name $direction $layer_name $box"
            }
          }
          set section ""
        }
        default {
          puts "footprint: error: cannot read '[string trim $line]' in pin $pin_name"
          exit 1
        }
      }
    } elseif {$section eq "obs"} {
      if {$keyword eq "LAYER"} {
        set layer_name [lindex $fields 1]
      } elseif {$keyword eq "POLYGON" && $layer_name eq "OVERLAP"} {
        if {[lindex $fields end] ne ";"} {
          puts "footprint: error: the OVERLAP polygon of $source is not on one line"
          exit 1
        }
        set outline [normal_outline [lrange $fields 1 end-1]]
      } elseif {$keyword eq "END"} {
        set section ""
      }
    } elseif {$keyword eq "PIN"} {
      set section pin
      set pin_name [lindex $fields 1]
      set direction ""
      set use SIGNAL
      set layer_name ""
      set pin_shapes {}
    } elseif {$keyword eq "OBS"} {
      set section obs
      set layer_name ""
    } elseif {$keyword eq "END" && [llength $fields] == 2} {
      set finished 1
      break
    }
  }
  if {!$finished} {
    puts "footprint: error: $source ends inside its macro"
    exit 1
  }
  puts "footprint: an abstract gives no bump points, which follow from the outline and the straps"
}

# Report each part
set pin_names [lsort -unique [lmap line $pins {lindex $line 1}]]
puts "footprint: outline {$outline}"
puts "footprint: [llength $pin_names] signal pins with [llength $pins] shapes"
foreach net_name $supplies {
  foreach layer_name $top_layers {
    set count [llength [lsearch -all -glob $straps "strap $net_name $layer_name *"]]
    puts "footprint: $count $net_name straps on $layer_name"
    if {$count == 0} {
      lappend problems "no $net_name straps on $layer_name"
    }
  }
  if {[info exists ::env(ODB)]} {
    set count [llength [lsearch -all -glob $bumps "bump $net_name *"]]
    puts "footprint: $count $net_name bump points"
    if {$count == 0} {
      lappend problems "no $net_name bump points"
    }
  }
}
if {$outline eq ""} {
  lappend problems "no die outline"
}
if {![llength $pins]} {
  lappend problems "no signal pins"
}

# Write the table
# The table is written even when a part is missing, so that the drop-in check
# can list every difference. The script then exits with status 1.
set table_out [open $table_file w]
puts $table_out "# ide_tx footprint, written by flow/ide_tx_c0/footprint_table.tcl (do not edit)"
puts $table_out "# $command openroad -no_init -no_splash -exit -threads 1 flow/ide_tx_c0/footprint_table.tcl"
puts $table_out "# Lengths in um. A pin line gives name, direction, layer and rectangle, a strap"
puts $table_out "# line net, layer and rectangle, and a bump line net, layer and point."
if {$outline ne ""} {
  puts $table_out "outline $outline"
}
foreach line [concat [lsort -dictionary $pins] [lsort -dictionary $straps] [lsort -dictionary $bumps]] {
  puts $table_out $line
}
close $table_out
puts "footprint: wrote $table_file"

foreach problem $problems {
  puts "footprint: $problem"
}
if {[llength $problems]} {
  exit 1
}
