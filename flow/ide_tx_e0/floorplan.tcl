# ide_tx E0 floorplan

source [file join [file dirname [info script]] .. lib geometry.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set geometry [outline_geometry $block]
dict with geometry {}
puts [format "Floorplan: core %.2f x %.2f um, re-entrant corner at (%.2f, %.2f)" \
  [expr {$x1 - $x0}] [expr {$y1 - $y0}] $notch_x $notch_y]

# Snap to the row grid
proc on_row {value} {
  set row 0.27
  return [expr {floor(($value + 1e-6) / $row) * $row}]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "Floorplan: %-40s %-20s at (%.3f, %.3f) %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Channel widths
# A pair channel carries both macros' pins and about five hold buffers on each
# input. The rekey channel between the state band and the notch holds the
# rekey registers that the 265 rekey pins feed.
set pair_channel [expr {[info exists ::env(IDE_TX_E0_PAIR_CHANNEL)] ? $::env(IDE_TX_E0_PAIR_CHANNEL) : 10.0}]
set rekey_channel [expr {[info exists ::env(IDE_TX_E0_REKEY_CHANNEL)] ? $::env(IDE_TX_E0_REKEY_CHANNEL) : 8.0}]
set west_channel 10.0
set pair_gap 2.16

# State macros
# Eight macros form four facing pairs in two rows along the north edge, as
# close to the notch as the rekey channel allows, since the rekey link writes
# them and GHASH beside the re-entrant corner reads them. The left macro of a
# pair is mirrored so that both pin edges face the channel between them.
set state [macros_of $block fakeram7_128x64]
if {[llength $state] != 8} {
  error "Floorplan: expected 8 fakeram7_128x64, found [llength $state]"
}
lassign [master_size [lindex $state 0]] ram_width ram_height
set band_width [expr {4 * $ram_width + 2 * $pair_channel + $pair_gap}]
set band_x1 [expr {$notch_x - $rekey_channel}]
set band_x0 [expr {$band_x1 - $band_width}]
set top_row [on_row [expr {$y1 - $ram_height}]]
set bottom_row [on_row [expr {$top_row - $ram_height - 1.08}]]
set channels {}
foreach {row first} [list $bottom_row 0 $top_row 4] {
  for {set pair 0} {$pair < 2} {incr pair} {
    set left [expr {$band_x0 + $pair * (2 * $ram_width + $pair_channel + $pair_gap)}]
    set right [expr {$left + $ram_width + $pair_channel}]
    place_fixed [lindex $state [expr {$first + 2 * $pair}]] $left $row MY
    place_fixed [lindex $state [expr {$first + 2 * $pair + 1}]] $right $row R0
    lappend channels [list [expr {$left + $ram_width}] $row $right [expr {$row + $ram_height}]]
  }
}

# Logs and counter file
# The tag log sits in the south-west corner with its pins east. The counter log
# and the counter file face it across one channel, west of the framer and the
# allocator that use them.
set tag_log [macros_of $block fakeram_256x128]
set counter_log [macros_of $block fakeram_256x64]
set counter_file [macros_of $block fakeregfile_128x64]
if {[llength $tag_log] != 1 || [llength $counter_log] != 1 || [llength $counter_file] != 1} {
  error "Floorplan: expected one fakeram_256x128, one fakeram_256x64 and one fakeregfile_128x64"
}
lassign [master_size $tag_log] tag_width tag_height
lassign [master_size $counter_log] log_width log_height
set facing_x [expr {$x0 + $tag_width + $west_channel}]
place_fixed $tag_log $x0 $y0 MY
place_fixed $counter_log $facing_x $y0 R0
place_fixed $counter_file $facing_x [on_row [expr {$y0 + $log_height + 1.08 + 0.269}]] R0
lappend channels [list [expr {$x0 + $tag_width}] $y0 $facing_x [expr {$y0 + $tag_height}]]

# Channels
# Soft blockages keep unrelated logic out of the macro channels, which are left
# for the buffers that repair places at the macro pins.
foreach box $channels {
  lassign $box left bottom right top
  create_blockage -region [list [expr {$left + 1.08}] $bottom [expr {$right - 1.08}] $top] -soft
}

# Notch obstructions
# The notch belongs to the AES engine, so no layer may be used over it.
set notch_box [list [expr {round($die_notch_x * $dbu)}] [expr {round($die_notch_y * $dbu)}] \
  [expr {round($die_x1 * $dbu)}] [expr {round($die_y1 * $dbu)}]]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$notch_box
}

# Mask and rekey pins
# The AES engine beside the notch is unchanged, so each of its pins keeps A0's
# layer, size and offset from the re-entrant corner (A0's pin table,
# flow/ide_tx_c0/a0_footprint.txt, written from A0's database).
set a0_table [file join [file dirname [info script]] .. ide_tx_c0 a0_footprint.txt]
set table [open $a0_table]
set a0_corner {}
set notch_pins 0
while {[gets $table line] >= 0} {
  if {[lindex $line 0] eq "outline"} {
    set a0_corner [lrange $line 7 8]
    continue
  }
  if {[lindex $line 0] ne "pin"} continue
  lassign $line - name direction layer left bottom right top
  if {![string match msk_* $name] && ![string match rky_* $name]} continue
  if {$a0_corner eq ""} {
    error "Floorplan: $a0_table gives no outline before its pins"
  }
  lassign $a0_corner a0_x a0_y
  set dx [expr {$die_notch_x - $a0_x}]
  set dy [expr {$die_notch_y - $a0_y}]
  set center [list [expr {($left + $right) / 2 + $dx}] [expr {($bottom + $top) / 2 + $dy}]]
  place_pin -pin_name $name -layer $layer -location $center \
    -pin_size [list [expr {$right - $left}] [expr {$top - $bottom}]]
  incr notch_pins
}
close $table
puts "Floorplan: $notch_pins mask and rekey pins at A0's offsets from the re-entrant corner"

# Pin edges
# Each segment is an edge of the die, given by its fixed coordinate and its
# span. Ingress enters the west edge above the tag log, egress and retry leave
# the east edge below the notch, and the register port, test, clock and reset
# pins use the north edge west of the state band.
set west_start [expr {$y0 + $tag_height + 2.0}]
set segments [dict create \
  west  [list x 0.0 $west_start [expr {$die_y1 - 3.0}] in_x] \
  east  [list x $die_x1 8.0 [expr {$die_notch_y - 4.0}] in_minus_x] \
  north [list y $die_y1 3.0 [expr {$band_x0 - 3.0}] in_minus_y]]
set tracks [dict create M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}]

# Sort the other ports onto their edges
set side_ports [dict create]
set placed {}
foreach entry [pin_plan] {
  lassign $entry pattern side layers
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && $name ni $placed} {
      lappend names $name
    }
  }
  foreach name [lsort -dictionary $names] {
    lappend placed $name
    if {$side in {notch_south notch_west}} continue
    dict lappend side_ports $side [list $name $layers]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "Floorplan: port [$bterm getName] has no edge"
  }
}

# Place the pins evenly along each edge, on the layer's tracks
set pin_depth 0.3
dict for {side ports} $side_ports {
  lassign [dict get $segments $side] axis fixed start end inward
  set count [llength $ports]
  set pitch [expr {($end - $start) / $count}]
  if {$pitch < 0.2} {
    error [format "Floorplan: %d pins do not fit the %s edge (%.2f um)" $count $side [expr {$end - $start}]]
  }
  set index 0
  foreach port $ports {
    lassign $port name layers
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    lassign [dict get $tracks $layer] offset track
    set along [expr {$start + ($index + 0.5) * $pitch}]
    set along [expr {$offset + round(($along - $offset) / $track) * $track}]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    switch $inward {
      in_x       { set depth [expr {$fixed + $pin_depth / 2}] }
      in_minus_x { set depth [expr {$fixed - $pin_depth / 2}] }
      in_minus_y { set depth [expr {$fixed - $pin_depth / 2}] }
    }
    if {$axis eq "x"} {
      place_pin -pin_name $name -layer $layer -location [list $depth $along] -pin_size [list $pin_depth $width]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $along $depth] -pin_size [list $width $pin_depth]
    }
    incr index
  }
  puts [format "Floorplan: %3d pins on the %s edge, pitch %.3f um" $count $side $pitch]
}
