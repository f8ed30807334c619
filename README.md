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

![Routed layout of run a0_r4](runs/pictures/a0_r4_routed.png)

Routed design of run a0_r4 (HOLD_DEPTH 12), M3 to M9 from the final GDS: the
SRAM macros along the north and west edges, the notch for the AES engine at
the north-east corner, and the M8 and M9 supply mesh in grey.

**Status: not signed off.** Revision A0 of the full design has been routed
to GDS with no router violation (run a0_r4), and `signoff run` has judged the
flow's database in every mode at the slow, typical and fast corners (run
a0_flow, `-D run=a0_r4 -D layout=flow/a0_r4`). It fails on transition, setup
by 8.1 ps, port-register skew, static IR drop and two gate-level simulations,
listed with their figures in `signoff/pending`. The a0 repair stage, which mends the transition
and setup misses on the routed database, and the B0 ECO on its result are
written (`eco/`) but have not yet finished detailed routing, so neither
revision has a sign-off run of its own. The table below names the run behind
each figure.

RTL freeze is declared at commit 9b920e2, the RTL of run a0_r4: all twelve
bench runs, coverage and mutants pass their bars there. A later RTL change
needs a reason from a report, a review or a failing test, recorded in `runs/`.
The gate-level simulation of run a0_flow gives such a reason (see Known
weaknesses).

## Targets and results

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup in every mode, extracted | no negative slack | WNS -8.1 ps, 2 of 18,448 endpoints (ingress clock-gate enables) | a0_flow |
| Hold in every mode and corner, extracted | no negative slack | met | a0_flow |
| Max transition | 120 ps | 189 pins over at SS, worst 204.3 ps (`egr_tuser[11]`) | a0_flow |
| Static IR drop, 5 mW per SRAM | 3% per rail | VDD 10.7%, VSS 6.4%, at the GHASH state SRAMs | a0_flow |
| Routing, LVS, equivalence, crossings, SDC, exceptions, constrained | clean | pass | a0_flow |
| Port-register skew | 50 ps | 56.7 ps, 20 of 1,514 port registers (ingress skid entries) | a0_flow |
| Detailed routing | no violation | 0 after 7 passes (1 h 51 min) | a0_r4 |
| DRC, kit deck | no class beyond a stock block's | pass (76 of 378 windows) | a0_flow |
| Power, func workload | (recorded) | 123.1 mW | a0_flow |
| Sustained throughput | 64 beats in at most 66 cycles | 64 cycles | bench test=workload |
| First-beat latency | HOLD_DEPTH + 6 (18) | 16 | bench test=workload |
| Cells | about 64,000 at HOLD_DEPTH 12 (the multiplier array alone is about 36,700) | 63,882 synthesized at HOLD_DEPTH 12, 80,057 placed | a0_r4 |
| Starting utilization | 46% | 45.9% | a0_r4 |
| Outline (bounding box) | at most 35,800 um2 | 201.3 x 176.0 um, 35,439 um2 | a0_r4 |
| SLVT share | at most 35% | 0% (RVT and LVT only) | a0_r4, own targets check |
| Hold buffers | under 8% of cell area | 5.51% (8,163 buffers, 595 um2) | a0_r4, own targets check |
| Clock-tree transition, slow corner | 90 ps (tree built for B0) | worst 55.0 ps | a0_r4, own targets check |
| Scan flush, reset four-state check | pass | pass | a0_r4, own checks |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | pass, pass, pass | a0_flow |
| Global-route overflow, M2 to M7 | 0 | 0 | a0_r4 |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, `signoff run signoff/ide_tx.toml --only
lock,design,bench,coverage,mutants`, the bench on the RTL from random and
all-ones register states (`tb/run.sh --random-start`), the flow through global
placement with its checks, `signoff run --early` on the placed database and the
floorplan check. The random starts are Verilator seeds 1 to 3 and all ones, as
in the sign-off's gate-level simulation. You can start a single bench run from
one of them by name, for example `tb/run.sh registers@seed2` or
`tb/run.sh resets@ones`. Other targets:

| Target | What it does |
| --- | --- |
| `make bench` | builds the testbench with Verilator and runs its twelve runs from zeros, then from random seeds 1 to 3 and from all ones |
| `make model` | runs the Murphi models (needs the Debian package `rumur`; outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stage by stage, into `build/flow/ide_tx` |
| `make signoff` | rebuilds the design to GDS, runs the a0 repair stage and the B0 ECO, then the own checks and `signoff run` on both revisions |
| `make views` | writes the hand-off views of both revisions: GDS, abstract LEF, Liberty and SPEF at three corners, netlist, SDC |
| `make -f eco/eco.mk eco STAGE=a0` or `STAGE=b0` | one repair stage on the routed database of `RUN` (default `ide_tx`) |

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
| `flow/` | the flow: settings, per-block floorplan, grid, scan, clock, routing scripts, hand-off views |
| `eco/` | the repair stages on the routed database: A0 closure and the B0 ECO |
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
- Gate-level simulation from an all-ones or random power-up state fails two
  bench runs on both netlists (run a0_flow): after reset `MASK_STRAY` reads 1
  in test=registers, and test=resets sees no beat dropped for
  resynchronization after a mid-flit core reset. The RTL runs start from
  zeros and pass. A register that powers up set is counted or acted on before
  its domain's reset reaches it, which is an RTL fix for the next run.
- Static IR drop is 10.7% on VDD and 6.4% on VSS at the GHASH state SRAMs,
  against 3%. The grid over the north macro row needs more straps and feed
  points there.
- The a0 repair stage and the B0 ECO have not finished detailed routing. Each
  incremental detailed route on this design covers the whole die in its
  first pass (about 25 minutes on 14 threads).
- `signoff run` takes the flow's build folder from `[vars] run` and the final
  database's folder from `layout`: `make signoff` builds the run `ide_tx`,
  `-D run=a0_r4` names another run, and `-D layout=flow/a0_r4` judges the
  flow's own database in place of the a0 stage's.
