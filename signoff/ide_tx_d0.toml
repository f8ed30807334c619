include = "signoff/ide_tx_d0.limits.toml"
design = "design_d0.json"
patience = 4

# D0 is laid out from its own RTL by flow/d0.mk in B0's slot, then closed by
# its own stage (eco/d0_close.mk)
[vars]
run = "ide_tx_d0"
layout = "eco/ide_tx_d0/d0"

[files]
synth = "build/flow/$run/results/1_synth.v"
odb = "build/$layout/results/6_final.odb"
gds = "build/$layout/results/6_final.gds"

# Functional mode first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/ide_tx.sdc", "eco/ide_tx_b0.sdc"]

# The scan modes time scan_en against the tester
[[mode]]
name = "shift"
sdc = ["constraints/ide_tx_d0_scan.sdc", "eco/ide_tx_b0.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ide_tx_d0_scan.sdc", "eco/ide_tx_b0.sdc"]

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
to = ["u_rst_sync_csr.stage_q", "u_rst_sync_csr_core.stage_q"]
modes = ["func"]
reason = "the register-port reset is asserted and released through a two-stage synchronizer in the clk_csr domain and, for the core side of the register handshake, another in the clk domain"

# Resets in the scan modes
[[crossing]]
scheme = "other"
from = ["rst_n", "rst_csr_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets directly, as inputs timed to its cycle like every other port"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[power]
mode = "func"
workload = "test=workload"
# Micro-bump points at the M8 and M9 strap crossings under each pad, from
# 'make -f flow/Makefile bumps' (flow/lib/bump_sources.tcl)
sources.VDD = [["M9", 17.580, 17.580], ["M9", 17.580, 11.580], ["M9", 17.580, 5.580], ["M9", 11.580, 17.580], ["M9", 11.580, 11.580], ["M9", 11.580, 5.580], ["M9", 5.580, 17.580], ["M9", 5.580, 11.580], ["M9", 5.580, 5.580], ["M9", 17.580, 53.580], ["M9", 17.580, 47.580], ["M9", 11.580, 53.580], ["M9", 11.580, 47.580], ["M9", 5.580, 53.580], ["M9", 5.580, 47.580], ["M9", 17.580, 95.580], ["M9", 17.580, 89.580], ["M9", 17.580, 83.580], ["M9", 11.580, 95.580], ["M9", 11.580, 89.580], ["M9", 11.580, 83.580], ["M9", 5.580, 95.580], ["M9", 5.580, 89.580], ["M9", 5.580, 83.580], ["M9", 17.580, 137.580], ["M9", 17.580, 131.580], ["M9", 17.580, 125.580], ["M9", 11.580, 137.580], ["M9", 11.580, 131.580], ["M9", 11.580, 125.580], ["M9", 5.580, 137.580], ["M9", 5.580, 131.580], ["M9", 5.580, 125.580], ["M9", 53.580, 17.580], ["M9", 53.580, 11.580], ["M9", 53.580, 5.580], ["M9", 47.580, 17.580], ["M9", 47.580, 11.580], ["M9", 47.580, 5.580], ["M9", 53.580, 53.580], ["M9", 53.580, 47.580], ["M9", 47.580, 53.580], ["M9", 47.580, 47.580], ["M9", 53.580, 95.580], ["M9", 53.580, 89.580], ["M9", 53.580, 83.580], ["M9", 47.580, 95.580], ["M9", 47.580, 89.580], ["M9", 47.580, 83.580], ["M9", 53.580, 137.580], ["M9", 53.580, 131.580], ["M9", 53.580, 125.580], ["M9", 47.580, 137.580], ["M9", 47.580, 131.580], ["M9", 47.580, 125.580], ["M9", 95.580, 17.580], ["M9", 95.580, 11.580], ["M9", 95.580, 5.580], ["M9", 89.580, 17.580], ["M9", 89.580, 11.580], ["M9", 89.580, 5.580], ["M9", 83.580, 17.580], ["M9", 83.580, 11.580], ["M9", 83.580, 5.580], ["M9", 95.580, 53.580], ["M9", 95.580, 47.580], ["M9", 89.580, 53.580], ["M9", 89.580, 47.580], ["M9", 83.580, 53.580], ["M9", 83.580, 47.580], ["M9", 95.580, 95.580], ["M9", 95.580, 89.580], ["M9", 95.580, 83.580], ["M9", 89.580, 95.580], ["M9", 89.580, 89.580], ["M9", 89.580, 83.580], ["M9", 83.580, 95.580], ["M9", 83.580, 89.580], ["M9", 83.580, 83.580], ["M9", 95.580, 137.580], ["M9", 95.580, 131.580], ["M9", 95.580, 125.580], ["M9", 89.580, 137.580], ["M9", 89.580, 131.580], ["M9", 89.580, 125.580], ["M9", 83.580, 137.580], ["M9", 83.580, 131.580], ["M9", 83.580, 125.580], ["M9", 137.580, 17.580], ["M9", 137.580, 11.580], ["M9", 137.580, 5.580], ["M9", 131.580, 17.580], ["M9", 131.580, 11.580], ["M9", 131.580, 5.580], ["M9", 125.580, 17.580], ["M9", 125.580, 11.580], ["M9", 125.580, 5.580], ["M9", 137.580, 53.580], ["M9", 137.580, 47.580], ["M9", 131.580, 53.580], ["M9", 131.580, 47.580], ["M9", 125.580, 53.580], ["M9", 125.580, 47.580], ["M9", 137.580, 95.580], ["M9", 137.580, 89.580], ["M9", 137.580, 83.580], ["M9", 131.580, 95.580], ["M9", 131.580, 89.580], ["M9", 131.580, 83.580], ["M9", 125.580, 95.580], ["M9", 125.580, 89.580], ["M9", 125.580, 83.580], ["M9", 173.580, 17.580], ["M9", 173.580, 11.580], ["M9", 173.580, 5.580], ["M9", 167.580, 17.580], ["M9", 167.580, 11.580], ["M9", 167.580, 5.580], ["M9", 173.580, 53.580], ["M9", 173.580, 47.580], ["M9", 167.580, 53.580], ["M9", 167.580, 47.580], ["M9", 173.580, 95.580], ["M9", 173.580, 89.580], ["M9", 173.580, 83.580], ["M9", 167.580, 95.580], ["M9", 167.580, 89.580], ["M9", 167.580, 83.580]]
sources.VSS = [["M9", 32.580, 32.580], ["M9", 32.580, 26.580], ["M9", 26.580, 32.580], ["M9", 26.580, 26.580], ["M9", 32.580, 74.580], ["M9", 32.580, 68.580], ["M9", 32.580, 62.580], ["M9", 26.580, 74.580], ["M9", 26.580, 68.580], ["M9", 26.580, 62.580], ["M9", 32.580, 116.580], ["M9", 32.580, 110.580], ["M9", 32.580, 104.580], ["M9", 26.580, 116.580], ["M9", 26.580, 110.580], ["M9", 26.580, 104.580], ["M9", 32.580, 152.580], ["M9", 32.580, 146.580], ["M9", 26.580, 152.580], ["M9", 26.580, 146.580], ["M9", 74.580, 32.580], ["M9", 74.580, 26.580], ["M9", 68.580, 32.580], ["M9", 68.580, 26.580], ["M9", 62.580, 32.580], ["M9", 62.580, 26.580], ["M9", 74.580, 74.580], ["M9", 74.580, 68.580], ["M9", 74.580, 62.580], ["M9", 68.580, 74.580], ["M9", 68.580, 68.580], ["M9", 68.580, 62.580], ["M9", 62.580, 74.580], ["M9", 62.580, 68.580], ["M9", 62.580, 62.580], ["M9", 74.580, 116.580], ["M9", 74.580, 110.580], ["M9", 74.580, 104.580], ["M9", 68.580, 116.580], ["M9", 68.580, 110.580], ["M9", 68.580, 104.580], ["M9", 62.580, 116.580], ["M9", 62.580, 110.580], ["M9", 62.580, 104.580], ["M9", 74.580, 152.580], ["M9", 74.580, 146.580], ["M9", 68.580, 152.580], ["M9", 68.580, 146.580], ["M9", 62.580, 152.580], ["M9", 62.580, 146.580], ["M9", 116.580, 32.580], ["M9", 116.580, 26.580], ["M9", 110.580, 32.580], ["M9", 110.580, 26.580], ["M9", 104.580, 32.580], ["M9", 104.580, 26.580], ["M9", 116.580, 74.580], ["M9", 116.580, 68.580], ["M9", 116.580, 62.580], ["M9", 110.580, 74.580], ["M9", 110.580, 68.580], ["M9", 110.580, 62.580], ["M9", 104.580, 74.580], ["M9", 104.580, 68.580], ["M9", 104.580, 62.580], ["M9", 116.580, 116.580], ["M9", 116.580, 110.580], ["M9", 116.580, 104.580], ["M9", 110.580, 116.580], ["M9", 110.580, 110.580], ["M9", 110.580, 104.580], ["M9", 104.580, 116.580], ["M9", 104.580, 110.580], ["M9", 104.580, 104.580], ["M9", 116.580, 152.580], ["M9", 116.580, 146.580], ["M9", 110.580, 152.580], ["M9", 110.580, 146.580], ["M9", 104.580, 152.580], ["M9", 104.580, 146.580], ["M9", 152.580, 32.580], ["M9", 152.580, 26.580], ["M9", 146.580, 32.580], ["M9", 146.580, 26.580], ["M9", 152.580, 74.580], ["M9", 152.580, 68.580], ["M9", 152.580, 62.580], ["M9", 146.580, 74.580], ["M9", 146.580, 68.580], ["M9", 146.580, 62.580], ["M9", 194.580, 32.580], ["M9", 194.580, 26.580], ["M9", 188.580, 32.580], ["M9", 188.580, 26.580], ["M9", 182.580, 32.580], ["M9", 182.580, 26.580], ["M9", 194.580, 74.580], ["M9", 194.580, 68.580], ["M9", 194.580, 62.580], ["M9", 188.580, 74.580], ["M9", 188.580, 68.580], ["M9", 188.580, 62.580], ["M9", 182.580, 74.580], ["M9", 182.580, 68.580], ["M9", 182.580, 62.580]]

# Resets are asynchronous inputs into synchronizers, bounded by set_max_delay
[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan modes: the tester's timing (specification, Port budgets)
# The tester applies inputs 2.5 ns after the rising edge of clk and strobes
# outputs 0.5 ns before the next one, each within 0.25 ns, at the pins. Ports
# of the clk_csr domain count from its own edge, which comes 1 ns later.
# Like every budget here, these count from the mean clock arrival at the
# registers. Each pin window is widened by 0.5 ns on the side that the clock's
# insertion delay shortens (the -min of an input, the -max of an output), so
# that it is at least as strict as the pin timing for any insertion delay up
# to 0.5 ns.
# "scan_*7]" names scan_in[7] and scan_out[7], the ends of the clk_csr chain.
[[timing.port]]
name = "scan_*7]"
modes = ["shift", "capture"]
input_ns = [0.75, 1.75]
output_ns = [1.25, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "csr_*"
modes = ["shift", "capture"]
input_ns = [0.75, 1.75]
output_ns = [1.25, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_csr_n"
modes = ["shift", "capture"]
input_ns = [0.75, 1.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [1.75, 2.75]
output_ns = [0.25, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["shift", "capture"]
input_ns = [1.75, 2.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [1.75, 2.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ing_*"
modes = ["shift", "capture"]
input_ns = [1.75, 2.75]
output_ns = [0.25, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "egr_*"
modes = ["shift", "capture"]
input_ns = [1.75, 2.75]
output_ns = [0.25, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rty_*"
modes = ["shift", "capture"]
input_ns = [1.75, 2.75]
output_ns = [0.25, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "msk_*"
modes = ["shift", "capture"]
input_ns = [1.75, 2.75]
output_ns = [0.25, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rky_*"
modes = ["shift", "capture"]
input_ns = [1.75, 2.75]
output_ns = [0.25, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Test ports in functional mode, where they are held; 400 ps against clk or clk_csr
[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
