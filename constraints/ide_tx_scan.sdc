# ide_tx scan modes (ps), read after ide_tx.sdc

# Select the mode
if {[info exists ::SIGNOFF_MODE]} {
  set scan_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set scan_mode $::env(SIGNOFF_MODE)
} else {
  error "ide_tx_scan.sdc: SIGNOFF_MODE must be shift or capture"
}
if {$scan_mode ni {shift capture}} {
  error "ide_tx_scan.sdc: unknown scan mode $scan_mode"
}

# Test clocks
# The tester runs both clocks at 200 MHz in shift and capture.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name clk_csr -period 5000 [get_ports clk_csr]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Test inputs
# Test mode bypasses the reset synchronizers and opens the clock gates in shift.
set_case_analysis 1 [get_ports test_mode]
if {$scan_mode eq "shift"} {
  # Shift moves data along the chains only
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Capture clocks the functional paths once
  set_case_analysis 0 [get_ports scan_en]
}
