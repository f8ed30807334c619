# ide_tx revision D0 functional constraints (ps, fF)

# Clocks
# The clocks and port budgets are A0's, the hold uncertainty and transition limits B0's.
# The flow of D0's layout reads this file; its sign-off reads A0's constraints with B0's limits.
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name clk_csr -period 4000 [get_ports clk_csr]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test inputs
# Hold test_mode and scan_en low for functional timing. The flow sets
# IDE_TX_TEST_INPUTS=free and leaves both open, so that shift paths also get hold repair.
if {![info exists ::env(IDE_TX_TEST_INPUTS)] || $::env(IDE_TX_TEST_INPUTS) ne "free"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Electrical limits
set_max_transition 90 [current_design]
set_max_transition 90 -clock_path [all_clocks]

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set csr_edge [at_mean_arrival clk_csr]

# Ingress and replay request
set_input_delay {*}$core_edge -max 550 [get_ports {ing_tvalid ing_tdata[*] ing_tlast ing_tuser[*] ing_rpl_ready}]
set_input_delay {*}$core_edge -min 0 [get_ports {ing_tvalid ing_tdata[*] ing_tlast ing_tuser[*] ing_rpl_ready}]
set_output_delay {*}$core_edge -max 550 [get_ports {ing_tready ing_new_ready ing_rpl_valid ing_rpl_seq[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {ing_tready ing_new_ready ing_rpl_valid ing_rpl_seq[*]}]

# Egress
set_input_delay {*}$core_edge -max 400 [get_ports egr_tready]
set_input_delay {*}$core_edge -min 0 [get_ports egr_tready]
set_output_delay {*}$core_edge -max 400 [get_ports {egr_tvalid egr_tdata[*] egr_tlast egr_tuser[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {egr_tvalid egr_tdata[*] egr_tlast egr_tuser[*]}]

# Retry
set_input_delay {*}$core_edge -max 400 [get_ports {rty_valid rty_replay rty_seq[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {rty_valid rty_replay rty_seq[*]}]
set_output_delay {*}$core_edge -max 400 [get_ports rty_ready]
set_output_delay {*}$core_edge -min 0 [get_ports rty_ready]

# Mask link
set_input_delay {*}$core_edge -max 350 [get_ports {msk_req_ready msk_rsp_valid msk_rsp_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {msk_req_ready msk_rsp_valid msk_rsp_data[*]}]
set_output_delay {*}$core_edge -max 350 [get_ports {msk_req_valid msk_req_stream[*] msk_req_counter[*] msk_rsp_ready}]
set_output_delay {*}$core_edge -min 0 [get_ports {msk_req_valid msk_req_stream[*] msk_req_counter[*] msk_rsp_ready}]

# Rekey link
set_input_delay {*}$core_edge -max 350 [get_ports {rky_valid rky_stream[*] rky_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {rky_valid rky_stream[*] rky_data[*]}]
set_output_delay {*}$core_edge -max 350 [get_ports rky_ready]
set_output_delay {*}$core_edge -min 0 [get_ports rky_ready]

# Register port
set_input_delay {*}$csr_edge -max 1800 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$csr_edge -min 0 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$csr_edge -max 1800 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$csr_edge -min 0 [get_ports {csr_ack csr_rdata[*]}]

# Test ports
# Chain 7 holds the clk_csr registers, so its ends are timed on clk_csr.
set_input_delay {*}$core_edge -max 400 [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -min 0 [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$csr_edge -max 400 [get_ports scan_in[7]]
set_input_delay {*}$csr_edge -min 0 [get_ports scan_in[7]]
set_output_delay {*}$core_edge -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$csr_edge -max 400 [get_ports scan_out[7]]
set_output_delay {*}$csr_edge -min 0 [get_ports scan_out[7]]

# Resets
# rst_n and rst_csr_n are asynchronous and enter two-stage synchronizers. Bound
# their delay to one core cycle and drop the hold check, which has no meaning for them.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock clk_csr [get_ports rst_csr_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n rst_csr_n}]
set_false_path -hold -from [get_ports {rst_n rst_csr_n}]

# Clock crossings
# Every clk and clk_csr crossing passes the register-port handshake, whose
# synchronizers let the data settle for several cycles. Bound each direction to
# one core cycle so that the transfer stays short, and drop hold across it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_csr] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_csr]
set_false_path -hold -from [get_clocks clk_csr] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_csr]
