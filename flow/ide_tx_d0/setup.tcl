# ide_tx D0 parasitics and shared settings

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

# Keep each cell's flavor when it is sized
# Only the repair's flavor swaps on failing paths may then turn a cell SLVT,
# which keeps the SLVT share to the cones that need it.
set_opt_config -keep_sizing_vt true

# Test inputs
# The flow leaves scan_en and test_mode free; the sign-off times them in the
# scan modes against the tester (specification, Port budgets in shift and
# capture). The tester applies them 2.5 ns after a clk edge, within 0.25 ns,
# and the next edge comes 5 ns after the first, so they have 2.25 ns from
# their latest arrival. From the functional input delay of 400 ps, two core
# cycles leave 1.6 ns, inside that window, and hold keeps its own edge.
set_multicycle_path 2 -setup -from [get_ports {scan_en test_mode}]
set_multicycle_path 1 -hold -from [get_ports {scan_en test_mode}]

# The one-cycle bound on clk to clk_csr crossings overrides a multicycle path,
# and the port's delay counts from the core registers' clock arrival, so paths
# from the test inputs into the clk_csr registers get the same 2 ns here.
set_max_delay 2000 -from [get_ports {scan_en test_mode}] -to [get_clocks clk_csr]
