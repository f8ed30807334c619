# Clock insertion delay at the ports of ide_tx

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)

set corner $::env(VIEW_CORNER)
puts "latency: $::env(DESIGN_NAME) at the $corner corner from $::env(VIEW_ODB)"

# Read the corner's Liberty, the database and its parasitics
switch $corner {
  slow { set lib_files $::env(WC_NLDM_LIB_FILES) }
  typical { set lib_files $::env(TC_NLDM_LIB_FILES) }
  fast { set lib_files $::env(BC_NLDM_LIB_FILES) }
  default { error "VIEW_CORNER is '$corner', not slow, typical or fast" }
}
foreach lib_file [concat $lib_files $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib_file
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# Remove the derates
# The figures are nominal delays, to which the parent applies its own OCV.
unset_timing_derate

# Collect the clock pins of the port registers
# Ports reach their registers through the flow's port buffers, which are followed.
# Test, reset and clock ports are left out, since they do not end at port registers.
proc register_of {pin direction depth} {
  set cell [get_cells -of_objects $pin]
  foreach cell_pin [get_pins -of_objects $cell] {
    if {[get_property $cell_pin is_register_clock]} {
      return [list [get_full_name $cell]]
    }
  }
  set lib_cell [get_property $cell liberty_cell]
  if {$depth == 0 || !([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
    return {}
  }
  set found {}
  foreach cell_pin [get_pins -of_objects $cell] {
    if {[get_property $cell_pin direction] ne $direction} {
      foreach next [get_pins -of_objects [get_nets -of_objects $cell_pin] -filter "direction==$direction"] {
        lappend found {*}[register_of $next $direction [expr {$depth - 1}]]
      }
    }
  }
  return $found
}
set skipped {clk clk_csr rst_n rst_csr_n test_mode scan_en}
set port_cells [dict create]
foreach port [get_ports *] {
  if {[get_name $port] in $skipped} continue
  set net [[[ord::get_db_block] findBTerm [get_name $port]] getNet]
  if {$net eq "NULL"} continue
  set net [get_nets [$net getName]]
  set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  foreach pin [get_pins -of_objects $net -filter "direction==$direction"] {
    foreach cell [register_of $pin $direction 4] {
      dict set port_cells $cell 1
    }
  }
}
puts "latency: [dict size $port_cells] port registers"

proc summary {pins port_arrival} {
  set delays {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend delays [expr {$arrival - $port_arrival}]
    }
  }
  if {![llength $delays]} {
    return {0 - - - -}
  }
  set total 0.0
  foreach delay $delays {
    set total [expr {$total + $delay}]
  }
  set low [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  return [list [llength $delays] [format %.1f $low] [format %.1f [expr {$total / [llength $delays]}]] \
    [format %.1f $high] [format %.1f [expr {$high - $low}]]]
}

# Measure each clock from its edge at the port
# The constraints' BUFx2 drives the port, so its delay is part of the figure.
puts "latency: corner clock group sinks min mean max skew (ps)"
foreach clock {clk clk_csr} {
  set port_arrival 0.0
  set all_pins [all_registers -clock $clock -clock_pins]
  set port_pins {}
  foreach pin $all_pins {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_pins $pin
    }
  }
  puts "latency: $corner $clock ports [summary $port_pins $port_arrival]"
  puts "latency: $corner $clock all [summary $all_pins $port_arrival]"
}
