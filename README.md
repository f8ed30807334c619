# ide_tx

`ide_tx` is the transmit side of the die-to-die integrity and replay-protection
engine of a confidential-compute chiplet. It takes 256-byte flits from the
protocol layer on a 128-bit AXI4-Stream, stamps each new flit with its stream's
56-bit counter, hashes it into the stream's GHASH accumulators, closes a tag
over every four flits of a stream in the fourth flit's trailer, logs counter
and tag per sequence number so that replayed flits keep them, and passes the
flits to the die-to-die adapter. It serves 128 streams at one beat per cycle at
1.0 GHz in the ASAP7 kit, with eleven SRAM macros. The chiplet carries eight
copies.

![Placed layout of run a0_r4](runs/pictures/a0_r4_placed.png)

Placed design of run a0_r4 (HOLD_DEPTH 12): SRAM macros in orange, cell density in blue, the
notch for the AES engine hatched, pins in red.

**Status: not signed off.** Revision A0 of the full design has been taken
through placement, clock tree synthesis and global routing (run a0_r4); no
routed database, GDS or whole sign-off run exists yet, and revision B0 (the
hold and transition ECO) has not started. The open items stand in
`signoff/pending`. The table below names the run behind each figure.

RTL freeze is declared at commit 9b920e2, the RTL of run a0_r4: all twelve
bench runs, coverage and mutants pass their bars there. A later RTL change
needs a reason from a report, a review or a failing test, recorded in `runs/`.

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, slow corner | 1.0 GHz | WNS +9.9 ps, TNS 0 at global placement | a0_r4 (runs/index.rst) |
| Sustained throughput | 64 beats in at most 66 cycles | 64 cycles | bench test=workload |
| First-beat latency | HOLD_DEPTH + 6 (18) | 16 | bench test=workload |
| Cells | about 48,000 | 63,882 synthesized at HOLD_DEPTH 12 (open: a third over) | a0_r4 |
| Starting utilization | 46% | 45.9% | a0_r4 |
| SLVT share | at most 35% | 0% (RVT and LVT only) | a0_r4 |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | pass, pass, pass (survivors listed below) | signoff --only bench, coverage, mutants |
| Setup after the clock tree, slow corner | no negative slack | WNS -23.3 ps, TNS -34.4 ps (placement RC) | a0_r4 |
| Hold after the clock tree | no negative slack | +9.3 ps with 7,996 hold buffers | a0_r4 |
| Global-route overflow, M2 to M7 | 0 | 0 | a0_r4 |
| Setup and hold in every mode, extracted | no negative slack | not measured (no routed database) | |
| Max transition | 120 ps | not yet measured after routing | |
| Static IR drop | 3% per rail | not yet measured | |
| Hold buffers | under 8% of cell area | not measured after routing | |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, `signoff run signoff/ide_tx.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with
its checks, `signoff run --early` on the placed database and the floorplan
check. Other targets:

| Target | What it does |
| --- | --- |
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | runs the Murphi models (needs the Debian package `rumur`; outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stage by stage, into `build/flow/ide_tx` |
| `make signoff` | rebuilds the design to GDS and runs the whole sign-off |

The project needs the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD with the OpenROAD flow scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest. `build/` is a scratch folder and is never committed.

## Layout

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the Murphi protocol models |
| `tests/` | the reference model's tests, unit benches, `cases/` (inputs the project writes) |
| `constraints/` | SDC for the functional and scan modes |
| `flow/` | the flow: settings, per-block floorplan, grid, scan, clock scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, integration notes, models, design review |
| `runs/` | the table of runs and the record of each run that decided something |

## Known weaknesses

- Three mutants survive the bench within the bars: a counter-log write bit 18
  (only a counter above 2^18 would show it), the rekey port's reset state
  (it cannot be sampled at the ports), and the framer's registered rekey-stream
  match.
- The bench's expected `MASK_LATE` count is one too high on 3 of 118 extra
  random seeds (5, 6 and 39), where a closing trailer behind a late one never
  waits at the exit. The design does what the interface states there; the
  committed runs are not affected.
- The outline is the rectangle fallback with a hard blockage over the notch,
  so the views block the notch on every layer.
- `signoff run` takes the flow's build folder from `[vars] run`: `make signoff`
  builds `build/flow/ide_tx`, and `-D run=a0_r4` names another run.
