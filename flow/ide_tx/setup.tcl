# ide_tx parasitics and shared settings

# Platform layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Upper grid layers
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# Clock wires
# The clock tree is routed from M4 up, so its wires are estimated as M5 and not at
# the platform's mean of 51 ohm/um.
set_wire_rc -clock -layer M5

# Test inputs
# The flow leaves scan_en and test_mode free (sign-off holds them by case
# analysis). They only change at the 200 MHz test rate, so their paths get five
# core cycles here instead of one.
set_multicycle_path 5 -setup -from [get_ports {scan_en test_mode}]
set_multicycle_path 4 -hold -from [get_ports {scan_en test_mode}]

# The one-cycle bound on clk to clk_csr crossings overrides a multicycle path,
# and the port's delay counts from the core registers' clock arrival, so paths
# from the test inputs into the clk_csr registers get their five cycles here.
set_max_delay 5000 -from [get_ports {scan_en test_mode}] -to [get_clocks clk_csr]
