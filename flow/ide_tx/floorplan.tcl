# ide_tx floorplan

source [file join [file dirname [info script]] .. lib geometry.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set geometry [outline_geometry $block]
dict with geometry {}
puts [format "Floorplan: core %.2f x %.2f um, re-entrant corner at (%.2f, %.2f), plan scale %.3f x %.3f" \
  [expr {$x1 - $x0}] [expr {$y1 - $y0}] $notch_x $notch_y $scale_x $scale_y]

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

# State macros
# Eight macros form four facing pairs in two rows north of the centre. The left
# macro of a pair is mirrored so that both pin edges face the channel between them.
set state [macros_of $block fakeram7_128x64]
if {[llength $state] != 8} {
  error "Floorplan: expected 8 fakeram7_128x64, found [llength $state]"
}
set master [[lindex $state 0] getMaster]
set ram_width [expr {[$master getWidth] / double($dbu)}]
set ram_height [expr {[$master getHeight] / double($dbu)}]
set band_x0 [plan_x $geometry 34]
set band_x1 [expr {min([plan_x $geometry 117], $notch_x - 8.0)}]
set pair_gap 2.16
set channel [expr {max(8.0, ($band_x1 - $band_x0 - 4 * $ram_width - $pair_gap) / 2.0)}]
set channel [expr {min($channel, 12.0)}]
set band_width [expr {4 * $ram_width + 2 * $channel + $pair_gap}]
if {$band_x0 + $band_width > $band_x1 + 1e-6} {
  error [format "Floorplan: state band needs %.2f um, has %.2f um" $band_width [expr {$band_x1 - $band_x0}]]
}
set band_x0 [expr {$band_x1 - $band_width}]
set top_row [on_row [expr {$y1 - $ram_height}]]
set bottom_row [on_row [expr {$top_row - $ram_height - 1.08}]]
set channels {}
foreach {row first} [list $bottom_row 0 $top_row 4] {
  for {set pair 0} {$pair < 2} {incr pair} {
    set left [expr {$band_x0 + $pair * (2 * $ram_width + $channel + $pair_gap)}]
    set right [expr {$left + $ram_width + $channel}]
    place_fixed [lindex $state [expr {$first + 2 * $pair}]] $left $row MY
    place_fixed [lindex $state [expr {$first + 2 * $pair + 1}]] $right $row R0
    lappend channels [list [expr {$left + $ram_width}] $row $right [expr {$row + $ram_height}]]
  }
}

# Logs and counter file
# The tag log sits in the south-west corner with its pins east. The counter log
# and the counter file face it across one channel.
set tag_log [macros_of $block fakeram_256x128]
set counter_log [macros_of $block fakeram_256x64]
set counter_file [macros_of $block fakeregfile_128x64]
if {[llength $tag_log] != 1 || [llength $counter_log] != 1 || [llength $counter_file] != 1} {
  error "Floorplan: expected one fakeram_256x128, one fakeram_256x64 and one fakeregfile_128x64"
}
set tag_master [$tag_log getMaster]
set log_master [$counter_log getMaster]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
set log_height [expr {[$log_master getHeight] / double($dbu)}]
set west_channel 10.0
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

# Pin edges
# Each segment is an edge of the die, given by its fixed coordinate and its span.
# The notch edges are used to 1.5 um from their ends, because the 265 rekey
# pins there made the densest routing of run a0_r4.
set segments [dict create \
  west        [list x 0.0 [plan_y $geometry 90] [expr {min([plan_y $geometry 160], $die_y1 - 3.0)}] in_x] \
  east        [list x $die_x1 [plan_y $geometry 8] [expr {$die_notch_y - 4.0}] in_minus_x] \
  notch_south [list y $die_notch_y [expr {$die_notch_x + 1.5}] [expr {$die_x1 - 1.5}] in_minus_y] \
  notch_west  [list x $die_notch_x [expr {$die_notch_y + 1.5}] [expr {$die_y1 - 1.5}] in_minus_x] \
  north       [list y $die_y1 3.0 [expr {$band_x0 - 3.0}] in_minus_y]]
set tracks [dict create M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}]

# Sort the ports onto their edges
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
    dict lappend side_ports $side [list $name $layers]
    lappend placed $name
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
