# ide_tx C0 clock wire repair

namespace eval clock_mend {
  variable block [ord::get_db_block]
  variable count 0
}

# Return the input pins on clock nets whose slow-corner edge is over a limit
# Each entry is the pin's odb term, its net and its slew in ps.
proc clock_mend::pins_over {limit} {
  variable block
  # Bring the slews up to date, which reading a pin's property alone does not
  sta::find_delays
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        lappend found [list $iterm $net $slew]
      }
    }
  }
  return $found
}

proc clock_mend::worst {} {
  set worst 0.0
  foreach entry [pins_over 0] {
    set worst [expr {max($worst, [lindex $entry 2])}]
  }
  return $worst
}

# Insert one clock buffer and mark its new net as a clock net
proc clock_mend::insert {net cell x y args} {
  variable block
  variable count
  set name clkbuf_mend_${count}_
  insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] {*}$args \
    -location [list $x $y] -buffer_name $name -net_name clknet_mend_${count}_
  # insert_buffer may append a number to the name that it is given
  set cells [get_cells -quiet ${name}*]
  if {[llength $cells] != 1} { error "clock_mend: no single buffer named $name" }
  set inst [sta::sta_to_db_inst [lindex $cells 0]]
  $inst setPlacementStatus PLACED
  [[$inst findITerm Y] getNet] setSigType CLOCK
  incr count
}

# Buffer each clock port's wire beside its pin
# The tree's root stands near the block's centre, some 90 um from the north
# edge, and the port's own driver is the SDC's BUFx2.
proc clock_mend::buffer_ports {} {
  variable block
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  foreach name {clk clk_csr} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $dbu) / double($dbu)}]
    insert $net BUFx16f_ASAP7_75t_L $x $y -net [get_nets [$net getName]]
    puts [format "clock_mend: port %s buffered at (%.1f, %.1f)" $name $x $y]
  }
}

# Put a buffer halfway along the wire of each clock pin over the limit
# A pin whose driver is close is left for sizing, since no wire sets its edge.
proc clock_mend::split_slow {limit} {
  variable block
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach entry [pins_over $limit] {
    lassign $entry iterm net slew
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    lassign [[$iterm getInst] getLocation] load_x load_y
    set distance [expr {(abs($driver_x - $load_x) + abs($driver_y - $load_y)) / double($dbu)}]
    if {$distance < 10.0} continue
    insert $net BUFx8_ASAP7_75t_L [expr {($driver_x + $load_x) / (2.0 * $dbu)}] \
      [expr {($driver_y + $load_y) / (2.0 * $dbu)}] -load_pins [get_pins [$iterm getName]]
    puts [format "clock_mend: %s (%.1f ps, %.0f um from its driver) split" [$iterm getName] $slew $distance]
    incr split
  }
  return $split
}

# Size up the tree buffers whose loads still see too slow an edge
proc clock_mend::size_up {limit} {
  set sized 0
  set seen {}
  foreach entry [pins_over $limit] {
    lassign $entry iterm net slew
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst getName] in $seen} continue
    lappend seen [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $master -> drive flavor]} continue
    set next [dict get {2 4 3 4 4 8 5 8 6 8 8 12 10 12 12 16f 16 24 24 24} $drive]
    if {$next eq $drive} continue
    set cell BUFx${next}_ASAP7_75t_$flavor
    if {[get_lib_cells -quiet */$cell] eq ""} continue
    replace_cell [$inst getName] $cell
    incr sized
  }
  return $sized
}

# Mend until every clock pin is under the limit or nothing more helps
proc clock_mend::run {limit estimate} {
  {*}$estimate
  puts [format "clock_mend: worst clock pin %.1f ps, %d pins over %.0f ps" [worst] [llength [pins_over $limit]] $limit]
  for {set round 1} {$round <= 3} {incr round} {
    set split [split_slow $limit]
    if {$split} {
      detailed_placement
      {*}$estimate
    }
    set sized [size_up $limit]
    if {$sized} { {*}$estimate }
    puts [format "clock_mend: round %d, %d wires split, %d buffers sized up, worst %.1f ps, %d pins over %.0f ps" \
      $round $split $sized [worst] [llength [pins_over $limit]] $limit]
    if {!$split && !$sized} break
  }
}
