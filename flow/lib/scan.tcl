# Scan insertion by odb: flop swap and chain stitching

namespace eval scan {
  variable scan_master SDFHx1_ASAP7_75t_R
  variable sync_pattern {(^|[./])u_(rst_)?sync_}
  variable chain_count 8
  variable csr_chain 7
}

# True for the flops of a reset or level synchronizer
proc scan::is_sync {name} {
  variable sync_pattern
  return [regexp $sync_pattern $name]
}

# Swap every plain flop but the synchronizers' for the scan flop and tie its enable
proc scan::swap {block} {
  variable scan_master
  set db [ord::get_db]
  set master [$db findMaster $scan_master]
  if {$master eq "NULL"} {
    error "scan: no master $scan_master"
  }
  set enable [[$block findBTerm scan_en] getNet]
  if {$enable eq "NULL"} {
    error "scan: scan_en drives no net"
  }

  # Collect first, because each swap replaces the instance
  set flops {}
  set kept 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [string match ICG* $cell]} continue
    if {[scan::is_sync $name]} {
      incr kept
      continue
    }
    if {![string match DFFHQN* $cell]} {
      error "scan: $name is a $cell, which has no scan version here"
    }
    lappend flops $inst
  }

  # Replace each flop by a scan flop of the same name and connections
  foreach inst $flops {
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable
  }
  set swapped [llength $flops]
  if {$kept == 0} {
    error "scan: no synchronizer flops found"
  }
  puts "scan: $swapped flops swapped to $scan_master, $kept synchronizer flops kept"
}

# Return the clock port that reaches a pin, through buffers, inverters and clock gates
proc scan::clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Order flops along a serpentine through horizontal bins from south to north
# Each chain ends next to the scan_out pins on the north edge, which keeps the
# functional path from the last flop to its port short.
proc scan::serpentine {flops bin} {
  set rows [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend rows [expr {int($y / $bin)}] [list $x $flop]
  }
  set ordered {}
  set forward 1
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lsort -real -index 0 [dict get $rows $key]]
    if {!$forward} { set row [lreverse $row] }
    foreach item $row { lappend ordered [lindex $item 1] }
    set forward [expr {!$forward}]
  }
  return $ordered
}

# Link one chain from its scan_in port through the flops to its scan_out port
proc scan::link {block index flops} {
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$index"]
    [$block findBTerm "scan_in\[$index\]"] connect $in_net
  }
  set previous $in_net
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $previous
    }
  }

  # Move the output port from its tie cell to the last flop
  set out [$block findBTerm "scan_out\[$index\]"]
  set old [$out getNet]
  $out disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
  }
  $out connect $previous
}

# Stitch the scan flops into chains by location
proc scan::stitch {block} {
  variable chain_count
  variable csr_chain
  set core_flops {}
  set csr_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [scan::clock_port [$inst findITerm CLK]]
    switch $port {
      clk     { lappend core_flops $inst }
      clk_csr { lappend csr_flops $inst }
      default { error "scan: [$inst getName] is clocked from '$port', not clk or clk_csr" }
    }
  }
  if {![llength $csr_flops] || ![llength $core_flops]} {
    error "scan: [llength $core_flops] clk and [llength $csr_flops] clk_csr scan flops"
  }

  # Cut the core flops into vertical strips of equal count
  set strips [expr {$chain_count - 1}]
  set by_x [lsort -integer -index 0 [lmap flop $core_flops {list [lindex [$flop getLocation] 0] $flop}]]
  set total [llength $by_x]
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  for {set chain 0} {$chain < $strips} {incr chain} {
    set first [expr {$chain * $total / $strips}]
    set last [expr {($chain + 1) * $total / $strips - 1}]
    set flops [lmap item [lrange $by_x $first $last] {lindex $item 1}]
    scan::link $block $chain [scan::serpentine $flops $bin]
    puts "scan: chain $chain has [llength $flops] clk flops"
  }
  scan::link $block $csr_chain [scan::serpentine $csr_flops $bin]
  puts "scan: chain $csr_chain has [llength $csr_flops] clk_csr flops"
}
