include = "signoff/ide_tx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/ide_tx/results/1_synth.v"
odb = "build/flow/ide_tx/results/6_final.odb"
gds = "build/flow/ide_tx/results/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[power]
mode = "func"
workload = "test=workload"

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
