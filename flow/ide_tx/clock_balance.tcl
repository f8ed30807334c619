# ide_tx clock gate balancing

# The tree builder gives the clock gates a tree of their own and balances it
# against the register tree on wire estimates, and the SRAMs are hung on the
# register tree's leaves afterwards. Their registers then arrive up to 75 ps
# away from the ungated ones. Each gate and SRAM buffer is therefore moved by
# its measured mean arrival: early ones get buffers in front of their clock
# pin, late ones are hung one level higher up the tree. Gates aim at the 90th
# percentile of the ungated registers. SRAMs aim 10 ps before their mean, so
# that the registers writing into them need little hold repair.

namespace eval clock_balance {
  variable block [ord::get_db_block]
  variable buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  variable count 0
}

# Return the clock gate above a register clock pin, or an empty string
# An SRAM counts as gated by the buffer that drives its clock pin.
proc clock_balance::gate_of {iterm} {
  set net [$iterm getNet]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_macro_* [[$driver getInst] getName]]} { return "" }
    return [$driver getInst]
  }
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Mean slow-corner arrival of the ungated registers and of each gate's registers
proc clock_balance::measure {clock_name} {
  estimate_parasitics -placement
  set free {}
  set gated [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock_name] -filter "is_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set gate [gate_of [sta::sta_to_db_pin $pin]]
    if {$gate eq ""} {
      lappend free $arrival
    } else {
      dict lappend gated [$gate getName] $arrival
    }
  }
  set sorted [lsort -real $free]
  set result [dict create free [mean $free] free_min [lindex $sorted 0] free_max [lindex $sorted end] \
    free_p90 [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]]
  dict for {name arrivals} $gated {
    dict set result gates $name [mean $arrivals]
  }
  return $result
}

proc clock_balance::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Return the clock input of a gate or of an SRAM's clock buffer
proc clock_balance::clock_input {gate} {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    return [$gate findITerm CLK]
  }
  return [$gate findITerm A]
}

# Put one buffer in front of a gate's clock pin
proc clock_balance::delay_gate {gate} {
  variable block
  variable buffer_master
  variable count
  set clock_pin [clock_input $gate]
  set net [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_gate_$count"]
  set new_net [odb::dbNet_create $block "clknet_gate_$count"]
  $new_net setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $clock_pin connect $new_net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  incr count
}

# Hang a gate's clock pin on the input of the buffer that drives it
proc clock_balance::raise_gate {gate} {
  set clock_pin [clock_input $gate]
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} { return 0 }
  set upper [[$buffer findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $upper
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return 1
}

proc clock_balance::report {tag figures} {
  puts [format "clock balance %s: ungated mean %.1f ps (%.1f to %.1f)" $tag \
    [dict get $figures free] [dict get $figures free_min] [dict get $figures free_max]]
  dict for {name arrival} [dict get $figures gates] {
    puts [format "  %-45s %7.1f ps  %+6.1f" $name $arrival [expr {$arrival - [dict get $figures free]}]]
  }
}

# Measure, move each gate, measure again
proc clock_balance::run {clock_name {rounds 4} {step 18.0} {tolerance 10.0}} {
  set figures [measure $clock_name]
  report start $figures
  for {set round 1} {$round <= $rounds} {incr round} {
    set moved 0
    dict for {name arrival} [dict get $figures gates] {
      set gate [[ord::get_db_block] findInst $name]
      if {[string match clkbuf_macro_* $name]} {
        set target [expr {[dict get $figures free] - 10.0}]
      } else {
        set target [dict get $figures free_p90]
      }
      set error [expr {$arrival - $target}]
      if {$error < -$tolerance} {
        set buffers [expr {max(1, min(6, int(round(-$error / $step))))}]
        for {set index 0} {$index < $buffers} {incr index} { delay_gate $gate }
        incr moved $buffers
      } elseif {$error > 2 * $tolerance} {
        incr moved [raise_gate $gate]
      }
    }
    if {!$moved} break
    set figures [measure $clock_name]
    report "round $round ($moved changes)" $figures
  }
  detailed_placement
}

# Put the registers of a buffer that also drives buffers behind one of their own
# Such registers arrive a whole tree level early.
proc clock_balance::split_mixed {clock_name} {
  variable block
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set buffers 0
    set registers {}
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set load_master [[$load getInst] getMaster]
      set load_output [[$load getInst] findITerm Y]
      if {[string match ICG* [$load_master getName]] || ([string match BUF* [$load_master getName]] \
          && $load_output ne "NULL" && [$load_output getNet] ne "NULL")} {
        incr buffers
      } elseif {![$load_master isBlock]} {
        lappend registers $load
      }
    }
    if {!$buffers || ![llength $registers]} continue
    set buffer [odb::dbInst_create $block $master "clkbuf_split_$count"]
    set net [odb::dbNet_create $block "clknet_split_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$output getNet]
    [$buffer findITerm Y] connect $net
    foreach load $registers {
      $load disconnect
      $load connect $net
    }
    $buffer setLocation {*}[[[lindex $registers 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "clock balance: $count register groups moved off buffers that also drive the tree"
  detailed_placement
}
