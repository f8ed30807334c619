# ide_tx

`ide_tx` is the transmit side of the die-to-die integrity and replay-protection
engine of a confidential-compute chiplet. It takes 256-byte flits from the
protocol layer on a 128-bit AXI4-Stream, stamps each new flit with its stream's
56-bit counter, hashes it into the stream's GHASH accumulators, closes a tag
over every four flits of a stream in the fourth flit's trailer, logs counter
and tag per sequence number so that replayed flits keep them, and passes the
flits to the die-to-die adapter. It serves 128 streams at one beat per cycle at
1.0 GHz in the ASAP7 kit, with eleven SRAM macros. The chiplet carries eight
copies. Revision C0 is its 1.1 GHz speed grade, a drop-in for revision A0,
and revision D0 is B0's layout with a register port that needs only a
4-cycle core reset.

![Placed cells of revision A0 by unit](runs/pictures/a0_r8_placed.png)

Revision A0 of run a0_r8 as placed, drawn by `make unit-picture` from its
final database. Standard cells are shaded by the RTL unit that they serve,
the eleven SRAMs are outlined and named, the notch left for the AES engine is
hatched, and the signal pins are marked on their edges by interface. A gate
without a unit in its name is drawn in the unit whose registers or SRAMs it
feeds, or else in its drivers' unit. GHASH takes 60% of the standard-cell
area. The routed layout of the same revision is in
`runs/pictures/a0_r6_close_routed.png`, and revision C0's cells by unit in
`runs/pictures/c0_r1_final_units.png`.

**Status: release 1.4 adds revision D0, B0's layout with the register
port's handshake changed by a functional ECO so that the core reset again
needs only 4 `clk` cycles. Revisions A0, B0 and C0 are as released, with
their inputs unchanged since release 1.3.** D0 (run d0_r1, *D0 ECO*) adds
nine cells to B0's signed-off database (two synchronizer flops and seven
gates), moves and removes none, routes the 22 nets whose pins changed, and
keeps the clock root's wire's shapes. `signoff run signoff/ide_tx_d0.toml` gives SIGNOFF PASS for D0 (29
checks passed, frozen against B0 among them; commit f3d8e96, on run d0_r1's
database), with `files.synth` the ECO's edits applied to A0's synthesized
netlist. From a clone beside the locked specification at commit 7ade3d5,
`signoff run signoff/ide_tx_d0.toml --release` gives SIGNOFF PASS with 30
checks passed, lock and record among them. The handshake proof
(`make formal-d0`, *Handshake proof*) passes on D0's RTL and fails on the
released RTL (`make formal-released`). D0's bench runs its reset cases with
a 4-cycle `rst_n` (*D0 bench*). From a clone beside the locked
specification at commit 19dbb19, `signoff run --release` gives SIGNOFF PASS
for A0 (29 passed), B0 (30) and C0 (29), and their own checks pass at commit
b658330; no input of theirs changed after those commits (*Release 1.4*).

Revision D0 takes B0's slot unchanged (*Integration notes*, Revision D0).
Its RTL change is `eco/d0/rtl.patch` and its bench change `eco/d0/tb.patch`,
applied by `make d0-sources` to copies in `build/d0`, so the released RTL,
bench, constraints and flow are byte for byte those of release 1.3 (`git diff
77bd65a -- rtl tb sim constraints flow design.json design_c0.json
signoff/ide_tx.toml signoff/ide_tx_b0.toml signoff/ide_tx_c0.toml` shows
nothing). The reason for an RTL change after freeze is the failing
`test=resets` runs at 4 cycles in *Reset length* and review row C5. The ECO
stage finds the handshake's cells by query, hangs the two new flops on the
leaf buffers that already clock the handshake, and routes only its own nets,
but the detailed router also moved four signal nets within 15 um of the new
cells (`make d0-wires` lists them). A first run that left the clock tree's
non-default rules in place rerouted 130 untouched nets, the clock root's
wire among them; run d0_r1 held those rules off the untouched nets while it
routed.

Release 1.3 corrected the own clock-slew check and the core reset length of
A0 and B0 (erratum) and rebuilt C0 from a clean checkout, equal to run
c0_r1. Release 1.2 added revision C0, the 1.1 GHz speed grade, built from
A0's RTL by its own flow settings, constraints and closing stage, as a
drop-in for A0's slot. Revisions A0 and B0 are release 1.0's layouts.

Revision C0 (run c0_r1, `runs/c0_r1.rst`) keeps A0's outline, notch, the
875 signal pins on their layers and tracks, the M8 and M9 mesh and its bump
points, all checked against a table taken from A0's database (`make
c0-dropin`). Its constraints scale every external delay of A0 by 0.909 and
carry B0's 10 ps of hold uncertainty and 90 ps transition limit. Timing B0's
signed-off database with them first (*C0 starting paths*) showed 185
endpoints failing by up to 34.1 ps, 169 of them from the mask, egress and
ingress ports. C0's own placement met within 12.4 ps before the tree, the tree
was built to 80 ps at SS at every clock pin with the clock port's wire
buffered (worst 72.9 ps before detailed routing, 71.8 ps after the closing
stage), and the flow routed the block clean. The closing stage then mended
five edges over 90 ps with six cells and an incremental route of 2,947 nets.
SLVT entered only through the repair's flavor swaps: 194 of 82,719
standard cells (0.23%). `make views-c0` wrote C0's views: all 9 constraint
files match the sign-off within 0.01 ps, and the cut abstract passes the
notch check and the drop-in check. The bench, coverage and mutants pass at the 0.909 ns period
(*C0 function checks at 0.909 ns*).

No input of A0's, B0's or C0's stages changed in release 1.4 (`git diff
77bd65a` over `rtl/`, `tb/`, `sim/`, `constraints/`, `flow/`, `design.json`,
`design_c0.json`, their three configurations and `eco/` but for the new
`eco/d0/` shows nothing), so their databases are not rebuilt. The own
four-state reset check gained an option for D0 (`REGISTER_ACCESS=1`), whose
default leaves A0's, B0's and C0's check as it was, and the Makefile gained
D0's targets. The digests of release 1.0's DEF and netlist of A0 and B0 are
in *Release 1.2* (`runs/release_1_2.rst`), and the databases that this
release signs off again equal them.

The RTL was frozen at commit 9b920e2 and changed once since, at commit
7731566, for the reason recorded in *Power-up starts and the ingress gate
enable* (`runs/a0_rtlfix.rst`).

## Targets and results

Figures for A0 and B0 are from the databases of run a0_r9, the release run
of release 1.1 (`make signoff RECORD=--record` from a clean checkout of
commit d70b2b4, whose databases equal run a0_r8's), signed off again with
the configuration of commit 90b07fa, which gave the same figures as run
a0_r9's own sign-offs. B0's ECO counts come from that run's reports
(`build/eco/ide_tx/b0/reports/b0_counts.txt`, `b0_vt_fix.txt` and
`b0_round2_counts.txt`), and the hold-buffer shares from
`scripts/own/targets.tcl` in its own checks.

Figures for D0 are from run d0_r1 and its sign-off at commit f3d8e96
(`signoff run signoff/ide_tx_d0.toml -j 8 --record`, report in
`build/signoff/ide_tx_d0`), the own checks of `make signoff-d0` at commit
688f00a on the same database (`build/own/d0`, `d0_shift`,
`d0_capture`, `d0_minimum`) and the stage's counts
(`build/eco/ide_tx/d0/reports/d0_counts.txt`). The clock-tree slew row of
A0, B0 and C0 comes from their own checks at commit b658330 in a clone beside
the locked specification (*Release 1.4*).

Figures for C0 are from run c0_r1 at commit 56b2dc4: its sign-off
(`signoff run signoff/ide_tx_c0.toml -j 8 --record`, report in
`build/signoff/ide_tx_c0`), its own checks (`build/own/c0`,
`build/own/c0_shift`, `build/own/c0_capture`), the closing stage's counts
(`build/eco/ide_tx_c0/c0/reports/c0_counts.txt`) and *C0 function checks at
0.909 ns*. C0's limits differ where the Limit column says so.

| Target | Limit | A0 | B0 | C0 | D0 |
| --- | --- | --- | --- | --- | --- |
| Setup in every mode, SS/TT/FF, extracted, 5% OCV | no negative slack | met, worst +19.4 ps (`ing_tvalid` to `u_ing_skid.port_count_q[2]`, func, SS) | met, worst +19.0 (same path) ps | met, worst +20.0 ps (`scan_in[6]` to `u_egress.spare_q[0]`, func, SS); functional ports +27.0 ps (`ing_tvalid` to `u_ing_skid.port_count_q[2]`) | met, worst +19.0 ps (B0's path) |
| Hold in every mode and corner | no negative slack (B0, C0: 10 ps uncertainty) | met, worst +1.7 ps (FF) | met, worst +3.0 (FF, `ing_tuser[10]` to `u_ing_skid.g_entry[0].entry_q[139]`) ps | met, worst +3.9 ps (FF, `u_hold_line.g_stage[1]` to `g_stage[2]`, 10 ps uncertainty) | met, worst +2.8 ps (FF, B0's path) |
| Scan modes, paths between `clk` and `clk_csr` (`clk_csr` 1 ns late; `make -f flow/views.mk scan-crossings` on run a0_r9's databases) | no negative slack | setup +394.8 ps, hold +776.3 ps (SS) | setup +365.5 ps, hold +767.6 ps (SS) | setup +267.4 ps, hold +661.5 ps (SS; `scan-crossings` on run c0_r1's database, *Release 1.3*) | not run; the sign-off's shift and capture: setup +364.4 ps (SS), hold +4.1 ps (FF) over all paths |
| Scan modes, port paths (tester model, budgets from the mean arrival; sign-offs at 90b07fa) | no negative slack | inputs setup +1.364 ns, hold +0.739 ns; outputs setup +2.519 ns, hold +0.300 ns | inputs +1.362 / +0.734 ns; outputs +2.519 / +0.295 ns | within the sign-off's shift and capture slack above | within the sign-off's shift and capture slack |
| Max transition | 120 ps (B0, C0: 90 ps) | met, worst 115.9 ps at SS (`_066644_/A`) | met, worst 89.3 ps at SS (`clkbuf_0_clk/A`) | met, worst 86.6 ps at SS (`wire59093/A`) | met, worst 89.5 ps at SS (`clkbuf_0_clk/A`) |
| Clock-tree slew, worst tree pin at SS / TT / FF (`scripts/own/targets.tcl`, the same in func, shift and capture) | B0, C0, D0: 90 ps; A0: none on the clock path | 91.4 / 88.0 / 86.9 ps (`clkbuf_0_clk/A`) | 89.2 / 86.8 / 86.2 ps (`clkbuf_0_clk/A`) | 71.8 / 62.9 / 59.7 ps | 89.5 / 87.0 / 86.5 ps (`clkbuf_0_clk/A`) |
| Clock slew at TT | 60 ps | 55.2 ps | 55.3 ps | 48.1 ps | 55.3 ps |
| Port-register skew | 5% of the period | 34.3 ps at SS | 34.0 ps at SS | 29.9 ps at SS (limit 45.5 ps at 909 ps) | 34.0 ps at SS |
| Static IR drop, 5 mW per SRAM (C0: 5.5 mW) | 3% per rail | 2.01% on the worse rail | 2.01% | 2.20% with 5.5 mW per SRAM | 2.01% |
| Routing, LVS, equivalence, crossings, structure, macros | clean | pass | pass | pass | pass (equivalence against A0's synthesized netlist with the ECO's edits) |
| Frozen A0 (ports, logic, clock tree, pins, grid layers) | unchanged but for listed clock buffers | - | pass (only the clock port's buffer resized) | - (a new layout) | frozen against B0 (ports, pins, pin order, outline, placement, clock tree, M8 and M9 with their vias): pass, 0 changes |
| DRC, kit deck | no class beyond a stock block's | pass, 0 violations | pass, 0 violations | pass, 0 violations | pass, 0 violations |
| Detailed routing | no violation | 0 after 7 passes, 57 min (the a0 stage's route of the whole block) | 0 after 5 passes, 58 min (3,707 nets) | 0 after 8 passes, 67 min (flow); 0 after 8 passes, 2,947 nets (closing stage) | 0 after 4 passes, 34 min (22 nets; 4 neighbours moved) |
| Gate-level simulation, zero, random and all-ones starts | every run passes | 24 of 24 pass | 24 of 24 pass | 24 of 24 pass at 0.909 ns | 24 of 24 pass |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | pass; mutants 96.7%, control 90% | same RTL, mutants 96.7%, control 90% | pass at 0.909 ns; mutants 96.7%, control 90% | pass with the reset cases at 4 cycles; coverage 100%, mutants 96.7%, control 90% |
| Power, func workload | (recorded) | 124.1 (SRAMs 88.8) mW | 124.2 mW | 136.8 (SRAMs 97.5) mW at 1.1 GHz | 124.2 (SRAMs 88.8) mW |
| Sustained throughput | 64 beats in at most 66 cycles | 64 cycles | same RTL | 64 cycles at 0.909 ns | 64 cycles |
| First-beat latency | HOLD_DEPTH + 6 (18) | 16 | same RTL | 16 | 16 |
| Cells | about 64,000 at HOLD_DEPTH 12 | 63,923 synthesized, 78,066 placed, 10,663 um2 | 79,428 placed (start 78,077 + 1,362) | 64,061 synthesized, 82,719 placed, 11,114.6 um2 | 63,932 in the equivalence reference (A0's 63,923 + 9), 79,437 placed (B0's 79,428 + 9) |
| Outline (bounding box) | at most 35,800 um2 | 201.3 x 176.0 um, 35,439 um2 | frozen | A0's, 201.3 x 176.0 um, 35,439 um2, checked by `make c0-dropin` | B0's (frozen) |
| Starting utilization | 46% | 45.9% | frozen | 45.95% in A0's outline (the 46% start is A0's target) | B0's (frozen) |
| SLVT share | at most 35% | 0% | 0% | 0.23% (194 of 82,719, all from repair's flavor swaps) | 0% |
| Hold buffers after the tree | under 8% of standard-cell area | 3.67% (5,362 buffers, 391.2 of 10,663.3 um2) | 3.80% (5,610 buffers, 248 of them added by the ECO; 409.4 of 10,778.4 um2) | 4.20% (6,399 buffers, 466.9 of 11,114.6 um2) | 3.80% (5,610 buffers, 409.4 of 10,779.6 um2) |
| Instances added by the ECO | at most 3% | - | 1,362 (1.74%): 1,114 transition buffers, 248 hold buffers | closing stage: 6 (0.01%), 4 transition buffers and 2 hold buffers | D0 ECO: 9 (0.01%), two synchronizer flops and seven gates; 2 old gates left unloaded |
| Cells resized by the ECO | (reported) | - | 75, of them 1 clock buffer (the clock port's); 4 more drivers swapped from RVT to LVT (the sign-off counts 78 cells with another master, since the repair had resized one of the four) | closing stage: 1 (no clock buffer) | D0 ECO: 0 |
| Core reset `rst_n` in the bench reset cases (`FIGURE core_reset_cycles`) | D0: at most 4 `clk` cycles | 12 (erratum) | 12 (erratum) | 12 (erratum) | 4 |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, `signoff run signoff/ide_tx.toml --only
lock,design,bench,coverage,mutants`, the bench on the RTL from random and
all-ones register states (`tb/run.sh --random-start`), the flow through global
placement with its checks, `signoff run --early` on the placed database and the
floorplan check, and the same for revision C0 (`make c0-ci-place`: C0's flow
through global placement, `signoff run signoff/ide_tx_c0.toml --early` and the
drop-in check against A0's footprint), and for revision D0 (`make ci-d0`:
`signoff run signoff/ide_tx_d0.toml --only lock,design,bench,coverage,mutants`
on D0's patched copies, D0's reset cases from the random and all-ones
starts, and both handshake proofs). The random starts are Verilator seeds 1 to 3 and all ones, as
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
| `make d0-sources` | copies `rtl/` and `tb/` into `build/d0` and applies `eco/d0/rtl.patch` and `eco/d0/tb.patch` (a file whose content is unchanged keeps its date) |
| `make d0-synth` | synthesizes D0's RTL with the flow's own synthesis into `build/flow/ide_tx_d0` (for reference; the equivalence check reads the next one) |
| `make -f eco/d0/eco_d0.mk synth-eco` | applies the ECO's edits to A0's synthesized netlist (`eco/d0/synth_eco.tcl`), writing D0's equivalence reference `build/flow/ide_tx_d0/results/1_synth_eco.v` |
| `make eco-d0` | the D0 ECO stage on B0's database (`eco/d0/eco_d0.mk`, 8 threads, about 45 minutes), then `make d0-wires` |
| `make d0-wires` | compares every net's routing in B0's DEF and D0's, and fails on a changed net that the stage did not touch, outside 15 um of the new cells, or on the clock's root nets |
| `make signoff-d0` | the D0 ECO stage, then `synth-eco`, D0's own checks (the four-state reset check with both resets at their minimums and register accesses, scan flush, slews and shares in each mode), the reset cases from random starts, `make formal-d0`, `make d0-wires` and `signoff run signoff/ide_tx_d0.toml`; B0's database is built by `make signoff`'s steps when missing, and each step's times go to `build/signoff/d0_times.txt` |
| `make views-d0` | D0's hand-off views, as `make views` writes B0's |
| `make formal-d0`, `make formal-released` | the handshake proof (SymbiYosys, abc pdr) on D0's RTL, which must pass, and on the released RTL, which must fail on `no_execution_in_core_reset` and, with that property alone, on `no_second_execution` |

The project needs the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD with the OpenROAD flow scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, SymbiYosys with ABC, KLayout and Python 3 with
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
| `eco/` | the repair stages on the routed database: A0 closure, the B0 ECO, C0's closing stage, and in `eco/d0/` revision D0's patches and functional ECO |
| `formal/` | the proof of the register port's handshake |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, integration notes, models, design review |
| `runs/` | the table of runs and the record of each run that decided something |

## Known weaknesses

- D0's equivalence reference (`files.synth`) is A0's synthesized netlist
  with the ECO's own edits (`make -f eco/d0/eco_d0.mk synth-eco`), not a
  fresh synthesis of D0's RTL. A fresh synthesis mapped the whole flattened
  design differently, and equiv left 509 registers of the GHASH multiplier
  undecided after 3,420 s (the first `make signoff-d0` run). With the edited
  netlist equiv passes in about a minute, and the layout is compared with
  D0's RTL itself by the rtl check, which covers 487 multiplier registers on
  20,000 random cycles only, as it does for A0 and B0.
- `make signoff-d0` has not run in one piece from a clean checkout of the
  release commit, so its time is not recorded: run d0_r1's stage and D0's
  sign-offs ran in a working checkout on run a0_r9's B0 database, and a
  machine without that database needs `make signoff` first (5 h 35 min on
  run a0_r8). `make views-d0` has not run, so D0 has no hand-off views yet.
- A0's, B0's and C0's release runs and own checks ran at commits 19dbb19 and
  b658330, before the last commits of this release, which change only D0's
  files, the records and this file.
- D0's ECO route moved four signal nets that the stage did not touch
  (`_001725_`, `_019945_`, `_019946_` and `net83`, all within 15 um of the
  new cells) to clear shorts with its new wires, so it did not route only
  its own nets. The 89 clock nets whose non-default rules were held off
  during the route keep their shapes, but D0's DEF now marks their segments
  `TAPER` (default rule), and a later ECO on D0 would route beside them at
  default spacing (*D0 ECO*).
- D0's ECO leaves the two old clear gates of `u_sync_req` (`_069274_` and
  `_112943_`) in place with their outputs unloaded, so that no B0 cell moves
  or goes. Its cell query follows B0's synthesized structure and stops on
  any other database.
- The incremental detailed route of 22 nets still runs the router's passes
  over the whole block (34 of the stage's 43 minutes, 31 GB).
- The handshake proof models crossings without delay inside a clock period
  and synchronizers without metastability beyond two flops, and leaves out
  the scan modes, a stopped clock and the netlist. On the released RTL it
  fails first on an access carried out on the edge at which the core reset
  acts (`rdata_q` is loaded there), a few steps ahead of the second execution
  that the plan expected; `no_second_execution` alone fails as expected. It
  found no stale acknowledge on the released RTL, and proved that none can
  occur in its zero-delay model, so the late acknowledge that the erratum
  describes rests on the crossing delays (*Handshake proof*).
- On D0 an access that the front end has taken can be dropped, never carried
  out and never acknowledged, when the register-port reset alone reaches the
  core first; on B0 the core carried such an access out. The interface allows
  both outcomes on D0 (*Interface of ide_tx*, Resets on revision D0), and
  D0's bench patch loosens the released bench's check for that case
  (*D0 bench*).
- No mutant of the sign-off's draw falls in D0's changed logic; the changed
  lines are tested by the bench runs on the released RTL and on D0 without
  the register-port reset into the core, which both fail (*D0 bench*), and by
  the proof.
- B0's clock-tree root input `clkbuf_0_clk/A` is at 89.2 ps at SS against
  the 90 ps limit, read the same by the sign-off and by
  `scripts/own/targets.tcl` (*Clock-tree slews with the routed wires*).
  B0 is frozen, so the margin stays as it is.
- In `func` the sign-off times the scan-in wire of chain 6 (`scan_in[6]` to
  `u_egress.spare_q[0]/SI`) at 909 ps against a 364 ps budget, although
  `scan_en` holds that path off; it is C0's worst setup path (+20.0 ps).
- The minimum low time of `rst_n` on A0 and B0 is 12 `clk` cycles, not the
  four that their released documents gave (*Interface of ide_tx*, Resets,
  erratum). A shorter core reset during a register access can leave a write
  applied that the reset should clear, clear a counter again after the
  reset, or answer a read with the value from after the reset through an
  acknowledge that came too early for that (*Reset length*).
  The released parts are unchanged and nothing in them detects a short
  reset, so the longer reset rests on the chip's reset controller. The bench
  shows the hazard from 4 to 7 cycles at 1.0 ns and from 4 to 8 at 0.909 ns
  with its zero-delay crossings, and passes from 8 and 9.
  Revision D0 takes the hazard out of the design and needs 4 cycles.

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
  detailed route, as C0's flow files now do (*Run c0_r1*).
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
