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

![Placed cells of revision A0 by unit](runs/pictures/a0_r8_placed.png)

Revision A0 of run a0_r8 as placed, drawn by `make unit-picture` from its
final database. Standard cells are shaded by the RTL unit that they serve,
the eleven SRAMs are outlined and named, the notch left for the AES engine is
hatched, and the signal pins are marked on their edges by interface. A gate
without a unit in its name is drawn in the unit whose registers or SRAMs it
feeds, or else in its drivers' unit. GHASH takes 60% of the standard-cell
area. The routed layout of the same revision is in
`runs/pictures/a0_r6_close_routed.png`.

**Status: release 1.1 (tag `v1.1`) signs off revisions A0 and B0 again,
with the scan modes' own constraints, self-contained hand-off constraints and
the new bench runs. Both layouts are release 1.0's.** On run a0_r9 (see
*Release 1.1* in `runs/release_1_1.rst`), `make signoff RECORD=--record` ran
from a clean checkout of commit d70b2b4 (a fresh clone, empty `build/` and
`HOME`). The flow, the a0 stage and the B0 ECO rebuilt the DEF and netlist of
release 1.0 (run a0_r8) exactly.

The first submission of this release (commit b880593) failed CI: the
sign-off's lock check refuses `timing.port.against` in a configuration that
is not locked, and the scan budgets had set it to `"pin"`. The scan budgets
now count from the mean clock arrival like every other budget, with the
tester's windows at the pins widened by 500 ps on the side that the
insertion delay shortens (commit 90b07fa). That changes no input of the flow
or of the repair stages: from d70b2b4 to 90b07fa, `rtl/`, `flow/ide_tx/`,
`flow/config.mk`, `flow/Makefile`, `constraints/ide_tx.sdc`, `sim/`,
`scripts/`, `design.json`, the `signoff` recipe of the Makefile and every
file of `eco/` but the new `eco/vt_undo.tcl`, which runs in no stage, are
unchanged, so the
sign-offs were run again on run a0_r9's databases with the configuration of
commit 90b07fa (*Sign-offs at the closing configuration*); the 6-hour
`make signoff` was not repeated. `signoff run signoff/ide_tx.toml` gives
SIGNOFF PASS with 27 checks passed, and `signoff run signoff/ide_tx_b0.toml`
SIGNOFF PASS with 28, frozen among them; lock (run outside the working
folder), antenna, rebuilt, levels, faults and record (written by that run)
do not apply, and A0 has no frozen table. The record they wrote equals
`runs/signoff.csv`. The project's own checks (scan flush, reset X-check,
targets) pass on both databases. From a clone beside the locked
specification, `signoff run --release` then gave SIGNOFF PASS for both (29
and 30 checks passed, lock and record among them), and
`make views` wrote the views of both revisions: all 18 constraint files match
the sign-off's port paths within 0.01 ps and both abstracts pass the notch
check.

Changes since release 1.0, each recorded in *Release 1.1*:

- The scan modes read `constraints/ide_tx_scan.sdc` alone. In release 1.0
  they inherited the functional mode's bounds between the clocks, so hold
  between `clk` and `clk_csr` was never timed in test. With both clocks
  rising together it misses by 223.7 ps at SS, so the specification now has
  the tester pulse `clk_csr` 1 ns after `clk` in shift and capture, and every
  crossing is timed for setup and hold with no exception (worst +365.5 ps
  setup and +767.6 ps hold, B0 at SS).
- The scan modes' port budgets come from a stated tester model (inputs at the
  start of a 5 ns cycle, outputs strobed at 2.0 ns, each within 0.25 ns),
  counted from the mean clock arrival with each window widened by 500 ps on
  the side that the insertion delay shortens, in the specification, the scan
  SDC and both sign-off configurations.
- `make views` writes one SDC for each mode and corner of each revision, with
  every external delay resolved to a number against that revision's clock
  arrival, and checks each in a plain `sta` session against the sign-off's
  port slacks within 0.01 ps. The arrivals are in the integration notes.
- The bench gains `long_counter` (in `make bench`), which catches the
  counter-log mutant on bit 18, a `MASK_LATE` expectation that follows the
  interface, with seeds 5, 6, 27 and 39 as runs, and a mid-flit reset placed
  after beat 5 and checked to act inside the flit.
- B0's second round ran on a B0 with misses (run a0_r8's first-round result
  with its flavor swaps taken back): five buffers and one resize mended the
  five edges over 90 ps, and its route of 2,753 nets finished clean in 69
  minutes, but left the clock tree's root input 0.3 ps over B0's 90 ps slew
  limit, so the sign-off of that scratch result fails (electrical) and the
  item stays open.
- The README shows the placed design by unit, and the hold-buffer row gives
  each revision's share of standard-cell area.

The RTL was frozen at commit 9b920e2 and changed once since, at commit
7731566, for the reason recorded in *Power-up starts and the ingress gate
enable* (`runs/a0_rtlfix.rst`).

## Targets and results

Figures are from the databases of run a0_r9, the release run of release 1.1
(`make signoff RECORD=--record` from a clean checkout of commit d70b2b4,
whose databases equal run a0_r8's), signed off again with the configuration
of commit 90b07fa, which gave the same figures as run a0_r9's own sign-offs.
The sign-off reports are in `build/signoff/ide_tx` and
`build/signoff/ide_tx_b0`, and the own checks in `build/own`. B0's ECO counts
come from that run's reports (`build/eco/ide_tx/b0/reports/b0_counts.txt`,
`b0_vt_fix.txt` and `b0_round2_counts.txt`), and the hold-buffer shares from
`scripts/own/targets.tcl` in its own checks.

| Target | Limit | A0 | B0 |
| --- | --- | --- | --- |
| Setup in every mode, SS/TT/FF, extracted, 5% OCV | no negative slack | met, worst +19.4 ps (`ing_tvalid` to `u_ing_skid.port_count_q[2]`, func, SS) | met, worst +19.0 (same path) ps |
| Hold in every mode and corner | no negative slack (B0: 10 ps uncertainty) | met, worst +1.7 ps (FF) | met, worst +3.0 (FF, `ing_tuser[10]` to `u_ing_skid.g_entry[0].entry_q[139]`) ps |
| Scan modes, paths between `clk` and `clk_csr` (`clk_csr` 1 ns late; `make -f flow/views.mk scan-crossings` on run a0_r9's databases) | no negative slack | setup +394.8 ps, hold +776.3 ps (SS) | setup +365.5 ps, hold +767.6 ps (SS) |
| Scan modes, port paths (tester model, budgets from the mean arrival; sign-offs at 90b07fa) | no negative slack | inputs setup +1.364 ns, hold +0.739 ns; outputs setup +2.519 ns, hold +0.300 ns | inputs +1.362 / +0.734 ns; outputs +2.519 / +0.295 ns |
| Max transition | 120 ps (B0: 90 ps) | met, worst 115.9 ps at SS (`_066644_/A`) | met, worst 89.3 ps at SS (`clkbuf_0_clk/A`) |
| Clock slew at TT | 60 ps | 55.2 ps | 55.3 ps |
| Port-register skew | 50 ps | 34.3 ps at SS | 34.0 ps at SS |
| Static IR drop, 5 mW per SRAM | 3% per rail | 2.01% on the worse rail | 2.01% |
| Routing, LVS, equivalence, crossings, structure, macros | clean | pass | pass |
| Frozen A0 (ports, logic, clock tree, pins, grid layers) | unchanged but for listed clock buffers | - | pass (only the clock port's buffer resized) |
| DRC, kit deck | no class beyond a stock block's | pass, 0 violations | pass, 0 violations |
| Detailed routing | no violation | 0 after 7 passes, 57 min (the a0 stage's route of the whole block) | 0 after 5 passes, 58 min (3,707 nets) |
| Gate-level simulation, zero, random and all-ones starts | every run passes | 24 of 24 pass | 24 of 24 pass |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | pass; mutants 96.7%, control 90% | same RTL, mutants 96.7%, control 90% |
| Power, func workload | (recorded) | 124.1 (SRAMs 88.8) mW | 124.2 mW |
| Sustained throughput | 64 beats in at most 66 cycles | 64 cycles | same RTL |
| First-beat latency | HOLD_DEPTH + 6 (18) | 16 | same RTL |
| Cells | about 64,000 at HOLD_DEPTH 12 | 63,923 synthesized, 78,066 placed, 10,663 um2 | 79,428 placed (start 78,077 + 1,362) |
| Outline (bounding box) | at most 35,800 um2 | 201.3 x 176.0 um, 35,439 um2 | frozen |
| Starting utilization | 46% | 45.9% | frozen |
| SLVT share | at most 35% | 0% | 0% |
| Hold buffers after the tree | under 8% of standard-cell area | 3.67% (5,362 buffers, 391.2 of 10,663.3 um2) | 3.80% (5,610 buffers, 248 of them added by the ECO; 409.4 of 10,778.4 um2) |
| Instances added by the ECO | at most 3% | - | 1,362 (1.74%): 1,114 transition buffers, 248 hold buffers |
| Cells resized by the ECO | (reported) | - | 75, of them 1 clock buffer (the clock port's); 4 more drivers swapped from RVT to LVT (the sign-off counts 78 cells with another master, since the repair had resized one of the four) |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, `signoff run signoff/ide_tx.toml --only
lock,design,bench,coverage,mutants`, the bench on the RTL from random and
all-ones register states (`tb/run.sh --random-start`), the flow through global
placement with its checks, `signoff run --early` on the placed database and the
floorplan check, and the same for revision C0 (`make c0-ci-place`: C0's flow
through global placement, `signoff run signoff/ide_tx_c0.toml --early` and the
drop-in check against A0's footprint). The random starts are Verilator seeds 1 to 3 and all ones, as
in the sign-off's gate-level simulation. You can start a single bench run from
one of them by name, for example `tb/run.sh registers@seed2` or
`tb/run.sh resets@ones`. Other targets:

| Target | What it does |
| --- | --- |
| `make bench` | builds the testbench with Verilator and runs its twelve runs and random seeds 5, 6, 27 and 39 from zeros, then from random seeds 1 to 3 and from all ones, and `long_counter` from zeros alone (about 25 s, too long for the sign-off's list, which every mutant repeats) |
| `make unit-picture` | draws the placed cells of revision A0 by unit, with SRAMs, notch and pin edges; `PICTURE_ODB=` names another database and `PICTURE=` the output (default `build/pictures/units.png`) |
| `make -f flow/views.mk scan-crossings RUN=ide_tx VIEW_RESULTS=... VIEW_DIR=...` | reports the worst setup and hold between `clk` and `clk_csr` in both scan modes at each corner (`VIEW_OVERLAY=eco/ide_tx_b0.sdc` for B0) |
| `make model` | runs the Murphi models (needs the Debian package `rumur`; outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stage by stage, into `build/flow/ide_tx` |
| `make signoff` | rebuilds the design to GDS, runs the a0 repair stage and the B0 ECO, then the sign-offs of A0 and B0 side by side, each with the own checks; `RECORD=--record` renews `runs/signoff.csv`, and each step's times go to `build/signoff/times.txt` |
| `make views` | writes the hand-off views of both revisions: GDS, the abstract LEF cut to the notched outline (checked in an empty parent), Liberty and SPEF at three corners, netlist, and the SDC of each mode and corner with its port delays written as numbers (checked against the sign-off's port slacks, so run `make signoff` first) |
| `make -f eco/eco.mk eco STAGE=a0` or `STAGE=b0` | one repair stage on the routed database of `RUN` (default `ide_tx`) |
| `make signoff-c0` | builds revision C0 from RTL (`flow/c0.mk`, 10 threads, into `build/flow/ide_tx_c0`), runs its closing stage (`eco/c0.mk`), its own checks in each mode, the drop-in check and `signoff run signoff/ide_tx_c0.toml`; each step's times go to `build/signoff/c0_times.txt` |
| `make c0-synth`, `c0-place`, `c0-cts`, `c0-route`, `c0-final`, `eco-c0` | C0's flow stage by stage, and its closing stage |
| `make c0-dropin ODB=...` | compares a C0 database with A0's outline, pins, M8 and M9 straps and bump points (`flow/ide_tx_c0/a0_footprint.txt`) |
| `make views-c0` | C0's hand-off views, as `make views` writes A0's and B0's (it also runs at the end of `make views`) |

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

- Three mutants survive the sign-off's bench within the bars. The counter-log
  write of counter bit 18 shows only on a counter above 2^18, because the
  interface never loads a starting counter. The run `long_counter` takes one
  stream there in 65,536 rekey rounds (2.03 million cycles, 25 s from zeros)
  and catches that mutant, but it is too long for the sign-off's list, which
  every mutant repeats, so only `make bench` runs it. The rekey port's reset
  state acts only in the first cycle after reset, inside the 128-cycle clear
  walk, so no output changes. The framer's registered rekey-stream match only
  lets a held beat 0 of an unkeyed stream leave one cycle earlier, which the
  interface allows. The retry controller's full-flag mutant is caught by
  test=replay since commit 61b4cfb.
- The flow no longer buffers the clock port's wire after the tree, and builds
  the tree to 80 ps at SS only, so its routed database carries a 200 ps edge at
  the tree's root, slow SRAM clock buffer inputs and a few register clock pins
  over 60 ps at TT. The a0 stage mends them with 13 clock buffers, which costs
  it a route of the whole block. The flow should do that itself before its
  detailed route.
- Stage b0 routes incrementally once the wires that `eco/access_risk.py`
  lists are dropped (2,834 nets on runs a0_r7 and a0_r8). The list follows
  the router's source and the two pins that stopped it before, and both runs
  routed the same database without a stop, but that does not show that
  nothing else can stop it. A
  stop still falls back to a route of the whole block. Stage a0 still routes
  the whole block (54 min).
- B0's second round, run to the end once on run a0_r8's first-round result
  with its flavor swaps taken back (*Release 1.1*), mended the five edges
  over 90 ps with five buffers and one resize and routed 2,753 nets clean in
  69 minutes at eight threads (31.8 GB), but its route pushed the tree's
  root input `clkbuf_0_clk/A` from 89.3 to 90.3 ps at SS, and its sign-off
  fails electrical there by 0.3 ps. Nothing after the route can mend that
  pin, since the flavor swaps leave clock cells alone. The delivered B0 never
  ran that route and is unaffected; a next revision should leave the clock
  root's wire margin under 90 ps.
- B0's first round leaves a few edges over 90 ps on wires that it did not
  touch: a wire that B0 adds beside one couples 3.7 to 5.1 fF onto it, which
  its estimates before the route cannot foresee (*Run a0_r8*). Flavor swaps
  of the drivers mend these four; a miss that a swap cannot mend needs the
  second round's route, about an hour.
- `make signoff` from a clean checkout took 5 h 35 min on run a0_r8, alone
  on the machine (flow 2 h 14 min, a0 stage 70 min, B0 81 min, sign-offs 51
  min side by side), and 6 h 5 min on run a0_r9, which shared it, over the
  five hours aimed at. Stage a0's route of the whole block (57 min) is the
  largest step that an incremental route could shorten.
- The grid review (*Design review*, G1 to G18) leaves open the bump and pad
  assumptions, the corner of the IR limit and current density.
- `signoff run` takes the flow's build folder from `[vars] run` and the final
  database's folder from `layout`: `make signoff` builds the run `ide_tx`,
  `-D run=a0_r4` names another run, and `-D layout=flow/ide_tx` judges the
  flow's own database in place of the a0 stage's.
