# Revision D0's synthesized netlist: the D0 ECO's edits on A0's synthesized netlist

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SYNTH_START)
set block [ord::get_db_block]
puts "synth-eco-d0: start $::env(SYNTH_START)"

# Find the handshake's cells
# The query follows B0's synthesized structure: each pin below must be driven
# as named, else the stage stops, since another database needs its own check.
proc one_inst {pattern} {
  set found [lsearch -all -inline [lmap inst [$::block getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} { error "synth-eco-d0: [llength $found] cells match $pattern, not one" }
  return [$::block findInst [lindex $found 0]]
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { error "synth-eco-d0: [$inst getName] has no pin $name" }
  return $iterm
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "synth-eco-d0: net [$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} { error "synth-eco-d0: [$inst getName] is $master, not $pattern" }
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

set front_req [one_inst {u_csr_front.core_req$_*}]
set sync0 [one_inst {u_csr_regs.u_sync_req.stage_q\\\[0\\\]$_*}]
set sync1 [one_inst {u_csr_regs.u_sync_req.stage_q\\\[1\\\]$_*}]
set ack [one_inst {u_csr_regs.core_ack$_*}]
set core_sync1 [one_inst {u_rst_sync_core.stage_q\\\[1\\\]$_*}]
set csr_sync0 [one_inst {u_rst_sync_csr.stage_q\\\[0\\\]$_*}]

# The request into the core: core_req's QN through an inverter
set core_req_n [[pin $front_req QN] getNet]
set core_req ""
foreach iterm [loads_of $core_req_n] {
  if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
    set core_req [[pin [$iterm getInst] Y] getNet]
  }
}
if {$core_req eq ""} { error "synth-eco-d0: no inverter on core_req's QN" }

# The request synchronizer's clear: an AND with the inverted core reset, and a NOR with it
set sync0_gate [driver_of [[pin $sync0 D] getNet]]
expect_master $sync0_gate AND2*
if {[[pin $sync0_gate A] getNet] ne $core_req} { error "synth-eco-d0: [$sync0_gate getName]/A is not core_req" }
set core_rst_n [[pin $sync0_gate B] getNet]
set sync1_gate [driver_of [[pin $sync1 D] getNet]]
expect_master $sync1_gate NOR2*
if {[[pin $sync1_gate A] getNet] ne [[pin $sync0 QN] getNet]} { error "synth-eco-d0: [$sync1_gate getName]/A is not stage 0's QN" }
set core_rst [[pin $sync1_gate B] getNet]

# ack_q's next state: req_sync AND the inverted core reset
set ack_gate [driver_of [[pin $ack D] getNet]]
expect_master $ack_gate AND2*
if {[[pin $ack_gate B] getNet] ne $core_rst_n} { error "synth-eco-d0: [$ack_gate getName]/B is not the inverted core reset" }
set req_sync [[pin $ack_gate A] getNet]
set req_inverter [driver_of $req_sync]
expect_master $req_inverter INV*
set req_sync_n [[pin $sync1 QN] getNet]
if {[[pin $req_inverter A] getNet] ne $req_sync_n} { error "synth-eco-d0: req_sync is not stage 1's QN inverted" }
set ack_n [[pin $ack QN] getNet]

# The access decode: every other load of req_sync
set access_pins [lmap iterm [loads_of $req_sync] {expr {[$iterm getInst] eq $ack_gate ? [continue] : $iterm}}]
if {[llength $access_pins] != 2} { error "synth-eco-d0: req_sync has [llength $access_pins] access loads, not 2" }
foreach iterm $access_pins {
  expect_master [$iterm getInst] *AND2*
}

# The core reset's own path: the core reset is the AO21 on its stage 1 QN
set core_rst_gate [lindex [lmap iterm [loads_of [[pin $core_sync1 QN] getNet]] {$iterm getInst}] 0]
expect_master $core_rst_gate AO21*
set test_mode_n [[pin $core_rst_gate A2] getNet]
set test_mode_inverter [driver_of $test_mode_n]
expect_master $test_mode_inverter INV*
set test_mode_buffered [[pin $test_mode_inverter A] getNet]
set rst_csr_buffered [[pin $csr_sync0 D] getNet]
set clock_candidates [lsort -unique [lmap inst [list $sync0 $sync1 $ack] {[pin $inst CLK] getNet}]]
foreach {label net} [list core_req $core_req req_sync $req_sync req_sync_n $req_sync_n ack_n $ack_n \
    core_rst $core_rst core_rst_n $core_rst_n test_mode $test_mode_buffered rst_csr_n $rst_csr_buffered] {
  puts [format "synth-eco-d0: %-12s %s" $label [$net getName]]
}
puts "synth-eco-d0: access pins [lmap iterm $access_pins {$iterm getName}]"

# Add the new cells and nets
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "synth-eco-d0: net $name exists" }
  return $net
}

proc new_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "synth-eco-d0: no master $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} { error "synth-eco-d0: cell $name exists" }
  lappend ::new_cells $inst
  return $inst
}

proc hook {inst pin_name net} {
  set iterm [pin $inst $pin_name]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

set new_cells {}
set flop_master DFFHQNx1_ASAP7_75t_R

# Synchronize the register-port reset into clk (u_rst_sync_csr_core)
set stage0 [new_cell {u_rst_sync_csr_core.stage_q\[0\]$_DFF_P_} $flop_master]
set stage0_n [new_net eco_d0_csr_core_stage0_n]
set stage0_q [new_net {u_rst_sync_csr_core.stage_q\[0\]}]
set stage1 [new_cell {u_rst_sync_csr_core.stage_q\[1\]$_DFF_P_} $flop_master]
set stage1_n [new_net eco_d0_csr_core_stage1_n]
hook $stage0 D $rst_csr_buffered
hook $stage0 QN $stage0_n
set stage_inverter [new_cell eco_d0_csr_core_stage_inv INVx1_ASAP7_75t_R]
hook $stage_inverter A $stage0_n
hook $stage_inverter Y $stage0_q
hook $stage1 D $stage0_q
hook $stage1 QN $stage1_n

# Bypass the synchronizer in test mode: csr_rst = test_mode ? !rst_csr_n : !stage_q[1]
set test_mode_n_local [new_net eco_d0_test_mode_n]
set test_reset [new_net eco_d0_test_csr_reset]
set csr_rst [new_net eco_d0_csr_rst]
set cell [new_cell eco_d0_test_mode_inv INVx1_ASAP7_75t_R]
hook $cell A $test_mode_buffered
hook $cell Y $test_mode_n_local
set cell [new_cell eco_d0_test_csr_reset NOR2x1_ASAP7_75t_R]
hook $cell A $rst_csr_buffered
hook $cell B $test_mode_n_local
hook $cell Y $test_reset
set cell [new_cell eco_d0_csr_rst AO21x1_ASAP7_75t_R]
hook $cell A1 $stage1_n
hook $cell A2 $test_mode_n_local
hook $cell B $test_reset
hook $cell Y $csr_rst

# Hold the access while either reset acts: req_eff = req_sync & !rst & !csr_rst
set req_eff [new_net eco_d0_req_held]
set cell [new_cell eco_d0_req_held NOR3x1_ASAP7_75t_R]
hook $cell A $req_sync_n
hook $cell B $core_rst
hook $cell C $csr_rst
hook $cell Y $req_eff
foreach iterm $access_pins {
  $iterm disconnect
  $iterm connect $req_eff
}

# Let ack_q rise only outside the resets: ack_q' = req_sync & (ack_q | !(rst | csr_rst))
set ack_keep [new_net eco_d0_ack_keep]
set cell [new_cell eco_d0_ack_keep OAI21x1_ASAP7_75t_R]
hook $cell A1 $core_rst
hook $cell A2 $csr_rst
hook $cell B $ack_n
hook $cell Y $ack_keep
hook $ack_gate B $ack_keep

# Take the core reset off the request synchronizer
# The old clear gates stay in place with their outputs unloaded.
set sync1_d [new_net eco_d0_sync_req_stage0]
set cell [new_cell eco_d0_sync_req_stage_inv INVx1_ASAP7_75t_R]
hook $cell A [[pin $sync0 QN] getNet]
hook $cell Y $sync1_d
hook $sync0 D $core_req
hook $sync1 D $sync1_d
set unloaded [list $sync0_gate $sync1_gate]

# Clock both new flops like the handshake's own
foreach flop [list $stage0 $stage1] {
  hook $flop CLK [lindex $clock_candidates 0]
}

# Name the new nets apart from the new cells, as the layout stage does
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match eco_d0_* $name] && [$block findInst $name] ne "NULL"} { $net rename ${name}_y }
}

puts "synth-eco-d0: [llength $new_cells] cells added, [llength $unloaded] left unloaded"
write_verilog $::env(SYNTH_OUT)
