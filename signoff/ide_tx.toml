include = "signoff/ide_tx.limits.toml"
design = "design.json"
patience = 4

# Revision A0 is the flow's run, closed by the a0 repair stage on its routed
# database (eco/eco.mk). make signoff builds the run ide_tx. layout names the
# folder of the final database under build, e.g. flow/RUN for the flow's own.
[vars]
run = "ide_tx"
layout = "eco/ide_tx/a0"

[files]
synth = "build/flow/$run/results/1_synth.v"
odb = "build/$layout/results/6_final.odb"
gds = "build/$layout/results/6_final.gds"

# Functional mode first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/ide_tx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ide_tx.sdc", "constraints/ide_tx_scan.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ide_tx.sdc", "constraints/ide_tx_scan.sdc"]

# Simulation models of the memories; the platform's models OR a write into the old word
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# The register port addresses 32-bit words, so the byte offset is not decoded
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "the register port decodes only csr_addr[7:2]; registers are 32-bit words (interface, register port)"

# Register port handshake between clk_csr and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_front.core_req", "u_csr_regs.core_ack"]
reason = "four-phase request and acknowledge, each through a two-stage synchronizer (interface, register port)"

# Register port words, held while the handshake is up
[[crossing]]
scheme = "qualified"
from = ["u_csr_front.core_word", "u_csr_front.core_we", "u_csr_front.core_wdata"]
reason = "address, write enable and write data are held from the request until the acknowledge, and clk samples them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_regs.core_rdata"]
reason = "read data is held from the acknowledge until the request falls, and clk_csr samples it only on the synchronized acknowledge"

# Resets in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync_core.stage_q"]
modes = ["func"]
reason = "the core reset is asserted and released through the clk domain's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_csr_n"]
to = ["u_rst_sync_csr.stage_q"]
modes = ["func"]
reason = "the register-port reset is asserted and released through the clk_csr domain's two-stage synchronizer"

# Resets in the scan modes
[[crossing]]
scheme = "other"
from = ["rst_n", "rst_csr_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets directly and holds them static through shift and capture"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[power]
mode = "func"
workload = "test=workload"
# Micro-bump points on the M9 straps, from 'make -f flow/Makefile bumps' (flow/lib/bump_sources.tcl)
sources.VDD = [["M9", 16.080, 18.000], ["M9", 16.080, 42.000], ["M9", 16.080, 46.000], ["M9", 16.080, 50.000], ["M9", 16.080, 54.000], ["M9", 16.080, 58.000], ["M9", 16.080, 82.000], ["M9", 16.080, 86.000], ["M9", 16.080, 90.000], ["M9", 16.080, 94.000], ["M9", 16.080, 98.000], ["M9", 16.080, 122.000], ["M9", 16.080, 126.000], ["M9", 16.080, 130.000], ["M9", 16.080, 134.000], ["M9", 16.080, 138.000], ["M9", 56.080, 18.000], ["M9", 56.080, 42.000], ["M9", 56.080, 46.000], ["M9", 56.080, 50.000], ["M9", 56.080, 54.000], ["M9", 56.080, 58.000], ["M9", 56.080, 82.000], ["M9", 56.080, 86.000], ["M9", 56.080, 90.000], ["M9", 56.080, 94.000], ["M9", 56.080, 98.000], ["M9", 56.080, 122.000], ["M9", 56.080, 126.000], ["M9", 56.080, 130.000], ["M9", 56.080, 134.000], ["M9", 56.080, 138.000], ["M9", 96.080, 18.000], ["M9", 96.080, 42.000], ["M9", 96.080, 46.000], ["M9", 96.080, 50.000], ["M9", 96.080, 54.000], ["M9", 96.080, 58.000], ["M9", 96.080, 82.000], ["M9", 96.080, 86.000], ["M9", 96.080, 90.000], ["M9", 96.080, 94.000], ["M9", 96.080, 98.000], ["M9", 96.080, 122.000], ["M9", 96.080, 126.000], ["M9", 96.080, 130.000], ["M9", 96.080, 134.000], ["M9", 96.080, 138.000], ["M9", 136.080, 18.000], ["M9", 136.080, 42.000], ["M9", 136.080, 46.000], ["M9", 136.080, 50.000], ["M9", 136.080, 54.000], ["M9", 136.080, 58.000], ["M9", 136.080, 82.000], ["M9", 136.080, 86.000], ["M9", 136.080, 90.000], ["M9", 136.080, 94.000], ["M9", 176.080, 18.000], ["M9", 176.080, 42.000], ["M9", 176.080, 46.000], ["M9", 176.080, 50.000], ["M9", 176.080, 54.000], ["M9", 176.080, 58.000], ["M9", 176.080, 82.000], ["M9", 176.080, 86.000], ["M9", 176.080, 90.000], ["M9", 176.080, 94.000]]
sources.VSS = [["M9", 26.080, 22.000], ["M9", 26.080, 26.000], ["M9", 26.080, 30.000], ["M9", 26.080, 34.000], ["M9", 26.080, 38.000], ["M9", 26.080, 62.000], ["M9", 26.080, 66.000], ["M9", 26.080, 70.000], ["M9", 26.080, 74.000], ["M9", 26.080, 78.000], ["M9", 26.080, 102.000], ["M9", 26.080, 106.000], ["M9", 26.080, 110.000], ["M9", 26.080, 114.000], ["M9", 26.080, 118.000], ["M9", 26.080, 142.000], ["M9", 26.080, 146.000], ["M9", 26.080, 150.000], ["M9", 26.080, 154.000], ["M9", 26.080, 158.000], ["M9", 66.080, 22.000], ["M9", 66.080, 26.000], ["M9", 66.080, 30.000], ["M9", 66.080, 34.000], ["M9", 66.080, 38.000], ["M9", 66.080, 62.000], ["M9", 66.080, 66.000], ["M9", 66.080, 70.000], ["M9", 66.080, 74.000], ["M9", 66.080, 78.000], ["M9", 66.080, 102.000], ["M9", 66.080, 106.000], ["M9", 66.080, 110.000], ["M9", 66.080, 114.000], ["M9", 66.080, 118.000], ["M9", 66.080, 142.000], ["M9", 66.080, 146.000], ["M9", 66.080, 150.000], ["M9", 66.080, 154.000], ["M9", 66.080, 158.000], ["M9", 106.080, 22.000], ["M9", 106.080, 26.000], ["M9", 106.080, 30.000], ["M9", 106.080, 34.000], ["M9", 106.080, 38.000], ["M9", 106.080, 62.000], ["M9", 106.080, 66.000], ["M9", 106.080, 70.000], ["M9", 106.080, 74.000], ["M9", 106.080, 78.000], ["M9", 106.080, 102.000], ["M9", 106.080, 106.000], ["M9", 106.080, 110.000], ["M9", 106.080, 114.000], ["M9", 106.080, 118.000], ["M9", 106.080, 142.000], ["M9", 106.080, 146.000], ["M9", 106.080, 150.000], ["M9", 106.080, 154.000], ["M9", 106.080, 158.000], ["M9", 146.080, 22.000], ["M9", 146.080, 26.000], ["M9", 146.080, 30.000], ["M9", 146.080, 34.000], ["M9", 146.080, 38.000], ["M9", 146.080, 62.000], ["M9", 146.080, 66.000], ["M9", 146.080, 70.000], ["M9", 146.080, 74.000], ["M9", 146.080, 78.000], ["M9", 186.080, 22.000], ["M9", 186.080, 26.000], ["M9", 186.080, 30.000], ["M9", 186.080, 34.000], ["M9", 186.080, 38.000], ["M9", 186.080, 62.000], ["M9", 186.080, 66.000], ["M9", 186.080, 70.000], ["M9", 186.080, 74.000], ["M9", 186.080, 78.000]]

# Resets are asynchronous inputs into synchronizers, bounded by set_max_delay
[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Test ports and every port in the scan modes, at the tester's 200 MHz
[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
