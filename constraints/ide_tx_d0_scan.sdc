# ide_tx revision D0 scan modes (ps)
#
# A0's scan constraints with scan_en timed: it is not held by case analysis in
# either mode, so that its paths to every scan flop's SE pin and every clock
# gate's test enable are checked against the tester's window below, like every
# other input of the core.

# Select the mode
if {[info exists ::SIGNOFF_MODE]} {
  set scan_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set scan_mode $::env(SIGNOFF_MODE)
} else {
  error "ide_tx_d0_scan.sdc: SIGNOFF_MODE must be shift or capture"
}
if {$scan_mode ni {shift capture}} {
  error "ide_tx_d0_scan.sdc: unknown scan mode $scan_mode"
}

# Test clocks
# The tester cycle is 5 ns. clk_csr rises 1 ns after clk, because with both
# edges together the register-port handshake misses hold by about 220 ps from
# clk_csr, whose tree is about 350 ps shorter, into clk.
create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]
create_clock -name clk_csr -period 5000 -waveform {1000 3500} [get_ports clk_csr]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Test inputs
# Test mode bypasses the reset synchronizers and opens the clock gates in shift.
# scan_en changes between the last shift and the capture and back, so it is
# left free in both modes: shift and capture then both time the chain and the
# functional paths at the tester's 5 ns, and scan_en's own paths with them.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Electrical limits
set_max_transition 120 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take a wider derate.
foreach ram_cell {fakeram7_128x64 fakeregfile_128x64 fakeram_256x64 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$ram_cell]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$ram_cell]
}

# Tester timing
# The tester applies every input 2.5 ns after the rising edge of clk and
# strobes every output 0.5 ns before the next one, each within 0.25 ns, at the
# pins. Ports of the clk_csr domain count the same times from its own edge,
# 1 ns later. Port budgets count from the mean clock arrival at the registers,
# as in the functional constraints, so each pin window is widened by 500 ps on
# the side that the clock's insertion delay shortens: an input's -min and an
# output's -max. The delays below are then at least as strict as the pin
# timing for any insertion delay up to 500 ps.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set csr_edge [at_mean_arrival clk_csr]

set core_inputs [get_ports {ing_tvalid ing_tdata[*] ing_tlast ing_tuser[*] ing_rpl_ready egr_tready rty_valid rty_replay rty_seq[*] msk_req_ready msk_rsp_valid msk_rsp_data[*] rky_valid rky_stream[*] rky_data[*] test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] rst_n}]
set core_outputs [get_ports {ing_tready ing_new_ready ing_rpl_valid ing_rpl_seq[*] egr_tvalid egr_tdata[*] egr_tlast egr_tuser[*] rty_ready msk_req_valid msk_req_stream[*] msk_req_counter[*] msk_rsp_ready rky_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 2750 $core_inputs
set_input_delay {*}$core_edge -min 1750 $core_inputs
set_output_delay {*}$core_edge -max 1250 $core_outputs
set_output_delay {*}$core_edge -min 250 $core_outputs

set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*] scan_in[7] rst_csr_n}]
set csr_outputs [get_ports {csr_ack csr_rdata[*] scan_out[7]}]
set_input_delay {*}$csr_edge -max 1750 $csr_inputs
set_input_delay {*}$csr_edge -min 750 $csr_inputs
set_output_delay {*}$csr_edge -max 2250 $csr_outputs
set_output_delay {*}$csr_edge -min 1250 $csr_outputs

# The tester applies scan_en 2.5 ns after clk, which is after the clk_csr edge at
# 1 ns, so the first clk_csr edge that samples it is the one at 6 ns. Hold stays
# on the edge at 1 ns, which it follows.
set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_clocks clk_csr]
