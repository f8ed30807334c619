# ide_tx

`ide_tx` is the transmit side of the die-to-die integrity and replay-protection
engine of a confidential-compute chiplet. It takes 256-byte flits from the
protocol layer on a 128-bit AXI4-Stream, stamps each new flit with its stream's
56-bit counter, hashes it into the stream's GHASH accumulators, closes a tag
over every four flits of a stream in the fourth flit's trailer, logs counter
and tag per sequence number so that replayed flits keep them, and passes the
flits to the die-to-die adapter. It serves 128 streams at one beat per cycle at
1.0 GHz in the ASAP7 kit, with eleven SRAM macros. The chiplet carries eight
copies. Revision C0 is its 1.1 GHz speed grade, a drop-in for revision A0, and
revision D0 takes B0's slot with a register port that needs only a 4-cycle core
reset, ready outputs that take no transfer on the edge on which the core reset
acts, and replays discarded for sequence numbers that have logged no flit
since they entered the window. A0, B0 and C0 carry those last faults. Revision B0 is A0 after a hold and transition ECO for 10 ps of hold
uncertainty and a 90 ps transition limit. Revision E0 is the area-reduced part,
with D0's function at 1.0 GHz in a bounding box of at most 30,100 um2 and the
notch kept at A0's size.

![Placed cells of revision A0 by unit](runs/pictures/a0_r8_placed.png)

Revision A0 of run a0_r8 as placed, drawn by `make unit-picture` from its final
database. Standard cells are shaded by the RTL unit that they serve, the eleven
SRAMs are outlined and named, the notch left for the AES engine is hatched, and
the signal pins are marked on their edges by interface. GHASH takes 60% of the
standard-cell area.

## Targets and results

Figures for A0 and B0 are from run a0_r9's databases (commit d70b2b4, equal to
run a0_r8's), signed off again with the configuration of commit 90b07fa
([Release 1.1](runs/release_1_1.rst)). Figures for D0 are from run d0_r3, its
layout from RTL, closing stage, own checks and sign-off as one
`make signoff-d0 RECORD=--record` at commit f511edf ([Run d0_r3](runs/d0_r3.rst)).
The clock-tree
slew row of A0, B0 and C0 comes from their own checks at commit b658330 in a
clone beside the locked specification ([Release 1.4](runs/release_1_4.rst)).
Figures for C0 are from run c0_r1 at commit 56b2dc4 ([Release
1.2](runs/release_1_2.rst)). C0's limits differ where the Limit column says so.

| Target | Limit | A0 | B0 | C0 | D0 | E0 |
| --- | --- | --- | --- | --- | --- | --- |
| Setup in every mode, SS/TT/FF, extracted, 5% OCV | no negative slack | met, worst +19.4 ps (`ing_tvalid` to `u_ing_skid.port_count_q[2]`, func, SS) | met, worst +19.0 (same path) ps | met, worst +20.0 ps (`scan_in[6]` to `u_egress.spare_q[0]`, func, SS); functional ports +27.0 ps (`ing_tvalid` to `u_ing_skid.port_count_q[2]`) | met, worst +22.0 ps (`u_rst_sync_core.stage_q[1]` to `ing_tready`, func, SS); paths into registers +26.8 ps (`rky_stream[6]` to `u_framer.f_rekey_match_q`) | not yet run |
| Hold in every mode and corner | no negative slack (B0, C0, D0, E0: 10 ps uncertainty) | met, worst +1.7 ps (FF) | met, worst +3.0 (FF, `ing_tuser[10]` to `u_ing_skid.g_entry[0].entry_q[139]`) ps | met, worst +3.9 ps (FF, `u_hold_line.g_stage[1]` to `g_stage[2]`, 10 ps uncertainty) | met, worst +5.1 ps (FF, `u_ghash.g_copy[0].block_copy_q[70]` to `u_replay_log.tag_written[12]`, SI) | not yet run |
| Scan modes, paths between `clk` and `clk_csr` (`clk_csr` 1 ns late; `make -f flow/views.mk scan-crossings` on run a0_r9's databases) | no negative slack | setup +394.8 ps, hold +776.3 ps (SS) | setup +365.5 ps, hold +767.6 ps (SS) | setup +267.4 ps, hold +661.5 ps (SS; `scan-crossings` on run c0_r1's database, *Release 1.3*) | not run; the sign-off's shift and capture: setup +187.8 ps (SS), hold +5.1 ps (FF) over all paths | not yet run |
| Scan modes, port paths (tester model, budgets from the mean arrival; sign-offs at 90b07fa) | no negative slack | inputs setup +1.364 ns, hold +0.739 ns; outputs setup +2.519 ns, hold +0.300 ns | inputs +1.362 / +0.734 ns; outputs +2.519 / +0.295 ns | within the sign-off's shift and capture slack above | within the sign-off's shift and capture slack, `scan_en` among them | not yet run |
| Scan modes, `scan_en` to every SE pin of the scan flops and clock gates (`make d0-scan-enable`, tester window) | no negative slack | not timed (case analysis), no figure (`signoff/pending`) | not timed, no figure (`signoff/pending`) | not timed, no figure (`signoff/pending`) | setup +1,261.5 ps (SS), hold +822.7 ps (FF), 9,074 pins, shift and capture | not yet run |
| Max transition | 120 ps (B0, C0, D0, E0: 90 ps) | met, worst 115.9 ps at SS (`_066644_/A`) | met, worst 89.3 ps at SS (`clkbuf_0_clk/A`) | met, worst 86.6 ps at SS (`wire59093/A`) | met, worst 85.0 ps at SS (`u_ghash.issue_beat[100]/D`) | not yet run |
| Clock-tree slew, worst tree pin at SS / TT / FF (`scripts/own/targets.tcl`, the same in func, shift and capture) | B0, C0, D0, E0: 90 ps; A0: none on the clock path | 91.4 / 88.0 / 86.9 ps (`clkbuf_0_clk/A`) | 89.2 / 86.8 / 86.2 ps (`clkbuf_0_clk/A`) | 71.8 / 62.9 / 59.7 ps | 72.5 / 63.7 / 60.0 ps (`clkbuf_leaf_27_u_ghash.u_writeback_gate.gated_clk/A`) | 69.1 / 61.0 / 57.7 ps, limit 85 ps in the own check (run e0_t1's routed flow database, before the closing stage; not signed off) |
| Clock slew at TT | 60 ps | 55.2 ps | 55.3 ps | 48.1 ps | 35.9 ps | not yet run |
| Port-register skew | 5% of the period | 34.3 ps at SS | 34.0 ps at SS | 29.9 ps at SS (limit 45.5 ps at 909 ps) | 33.6 ps at SS | not yet run |
| Static IR drop, 5 mW per SRAM (C0: 5.5 mW) | 3% per rail | 2.01% on the worse rail | 2.01% | 2.20% with 5.5 mW per SRAM | 2.01% | not yet run |
| Routing, LVS, equivalence, crossings, structure, macros | clean | pass | pass | pass | pass (equivalence against the flow's synthesized netlist of D0's RTL) | not yet run |
| Frozen A0 (ports, logic, clock tree, pins, grid layers) | unchanged but for listed clock buffers | - | pass (only the clock port's buffer resized) | - (a new layout) | a new layout; drop-in check against A0's footprint (outline, 875 pins, 124 straps, 233 bump points): pass | not yet run |
| DRC, kit deck | no class beyond a stock block's | pass, 0 violations | pass, 0 violations | pass, 0 violations | pass, 0 violations | not yet run |
| Detailed routing | no violation | 0 after 7 passes, 57 min (the a0 stage's route of the whole block) | 0 after 5 passes, 58 min (3,707 nets) | 0 after 8 passes, 67 min (flow); 0 after 8 passes, 2,947 nets (closing stage) | 0 after 7 passes, 91 min (flow); 0 after 29 passes, 2,926 nets (closing stage) | 0 after 3 optimization passes, 48 min (run e0_t1, the flow's route) |
| Gate-level simulation, zero, random and all-ones starts | every run passes | 24 of 24 pass | 24 of 24 pass | 24 of 24 pass at 0.909 ns | 24 of 24 pass | not yet run |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | pass; mutants 96.7%, control 90% | same RTL, mutants 96.7%, control 90% | pass at 0.909 ns; mutants 96.7%, control 90% | pass with the reset cases at 4 cycles and the reset-edge, replay-gap and replay-window runs; coverage 100%, mutants 96.7%, control 90% | not yet run |
| Power, func workload | (recorded) | 124.1 (SRAMs 88.8) mW | 124.2 mW | 136.8 (SRAMs 97.5) mW at 1.1 GHz | 125.6 mW | not yet run |
| Sustained throughput | 64 beats in at most 66 cycles | 64 cycles | same RTL | 64 cycles at 0.909 ns | 64 cycles | not yet run |
| First-beat latency | HOLD_DEPTH + 6 (18) | 16 | same RTL | 16 | 16 | not yet run |
| Cells | about 64,000 at HOLD_DEPTH 12 | 63,923 synthesized, 78,066 placed, 10,663 um2 | 79,428 placed (start 78,077 + 1,362) | 64,061 synthesized, 82,719 placed, 11,114.6 um2 | 67,702 synthesized (67,691 in the sign-off's count), 87,949 placed, 11,680.1 um2 | 63,811 synthesized, 8,505.5 um2 (run e0_t1); 83,131 after global route |
| Outline (bounding box) | at most 35,800 um2 (E0: 30,100 um2) | 201.3 x 176.0 um, 35,439 um2 | frozen | A0's, 201.3 x 176.0 um, 35,439 um2, checked by `make c0-dropin` | B0's slot, A0's 201.3 x 176.0 um, 35,439 um2 | 200.4 x 150.1 um, 30,091 um2, notch kept at A0's 66.5 x 69.1 um (run e0_t1, commit 6725860) |
| Starting utilization | 46% | 45.9% | frozen | 45.95% in A0's outline (the 46% start is A0's target) | 47.32% in A0's outline (the logged bits and their clears add about 3,800 cells) | 55.71% (run e0_t1; E0 departs from A0's 46% on purpose, *Revision E0* in the specification) |
| SLVT share | at most 35% | 0% | 0% | 0.23% (194 of 82,719, all from repair's flavor swaps) | 0.19% (169 of 87,949, from the repair's flavor swaps) | 0.19% (159 of 83,131) (run e0_t1's routed flow database, before the closing stage; not signed off) |
| Hold buffers after the tree | under 8% of standard-cell area | 3.67% (5,362 buffers, 391.2 of 10,663.3 um2) | 3.80% (5,610 buffers, 248 of them added by the ECO; 409.4 of 10,778.4 um2) | 4.20% (6,399 buffers, 466.9 of 11,114.6 um2) | 4.62% (7,369 buffers, 539.6 of 11,680.1 um2) | 4.95% (7,550 buffers, 550.5 of 11,123.8 um2) (run e0_t1's routed flow database, before the closing stage; not signed off) |
| Instances added by the ECO | at most 3% | - | 1,362 (1.74%): 1,114 transition buffers, 248 hold buffers | closing stage: 6 (0.01%), 4 transition buffers and 2 hold buffers | closing stage: 35 (0.04%), 4 transition buffers and 31 hold buffers | not yet run |
| Cells resized by the ECO | (reported) | - | 75, of them 1 clock buffer (the clock port's); 4 more drivers swapped from RVT to LVT (the sign-off counts 78 cells with another master, since the repair had resized one of the four) | closing stage: 1 (no clock buffer) | closing stage: 0 | not yet run |
| Core reset `rst_n` in the bench reset cases (`FIGURE core_reset_cycles`) | D0, E0: at most 4 `clk` cycles | 12 (erratum) | 12 (erratum) | 12 (erratum) | 4 | not yet run |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's tests, the sign-off's lock, design, bench,
coverage and mutant checks and the bench from random starts for A0 and D0, D0's
handshake proofs, and the flow through global placement with the early sign-off
for A0, C0 and E0, with E0's floorplan check. [Using the ide_tx repository](doc/usage.rst) gives every target,
what `make ci` runs in full, and the folders of the repository.

| Target | What it does |
| --- | --- |
| `make bench` | the testbench's runs from zeros, random and all-ones starts |
| `make signoff` | rebuilds A0 and B0 from a clean checkout to GDS and signs both off |
| `make signoff-c0`, `make signoff-d0` | builds C0 or D0 from RTL through its closing stage and signs it off |
| `make signoff-e0` | builds E0 from RTL through its closing stage and signs it off |
| `make views`, `views-c0`, `views-d0`, `views-e0` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make model` | runs the Murphi models (needs the Debian package `rumur`; outside CI) |

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD with the OpenROAD flow scripts in
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, SymbiYosys with ABC, KLayout and Python 3 with
pytest. `build/` is a scratch folder and is never committed.

## Status

Every revision of release 1.4 gives SIGNOFF PASS from `signoff run --release`.
These items are closed:

- A0 and B0 (release 1.0's layouts, [Run a0_r8](runs/a0_r8.rst)) and C0
  ([Run c0_r1](runs/c0_r1.rst)) give SIGNOFF PASS with 29, 30 and 29 checks
  ([Release 1.4](runs/release_1_4.rst)).
- D0 was repaired and laid out anew from its RTL in B0's slot: its ready
  outputs take no transfer on the edge on which the core reset acts, a replay
  of a number that a sequence jump skipped is discarded and counted, and its
  scan modes time `scan_en`, and an acknowledgement clears the logged bits of
  the numbers that it takes out of the window, so that a replay of an
  acknowledged number is discarded and counted even when a new flit behind
  `next` has let the window wrap over it. That layout gives SIGNOFF PASS with
  28 checks at commit f511edf ([Run d0_r3](runs/d0_r3.rst)). The ECO scripts
  of its first layout, an ECO on B0's database, stay in `eco/d0` and run at
  commit 0977f0d.
- A0 and B0 need a 12-cycle core reset as an erratum, and D0 needs 4
  ([Reset length](runs/reset_length.rst), [D0 bench](runs/d0_bench.rst)).
- The RTL was frozen at commit 9b920e2 and changed once since, at commit
  7731566, for the reason recorded in
  [Power-up starts and the ingress gate enable](runs/a0_rtlfix.rst).

These items are open:

- E0, the area-reduced revision, is placed and globally routed in three
  trial outlines; T1 (30,091 um2) routes globally with no overflow and is
  E0's outline. The flow routed it to 0 violations, but its closing stage,
  `make signoff-e0` and views have not run yet, so E0 is not signed off ([E0 floorplan trials](runs/e0_trials.rst)).
- A0, B0 and C0 carry the faults that D0 mends: a ready port can take a
  transfer on the edge on which the core reset acts, and a replay of a
  sequence number that a jump skipped, or that an acknowledgement took out of
  the window before a new flit behind `next` let the window wrap over it
  again, is sent with an earlier flit's log or holds ingress until the next
  core reset ([Known weaknesses](doc/known_weaknesses.rst)).
- The scan modes of A0, B0 and C0 hold `scan_en` by case analysis, so its
  paths are not timed in their sign-offs, and there is no figure because
  their databases were not rebuilt (`signoff/pending`). They were not signed
  off again after this change to the pending list.
- D0's layout ran stage by stage (flow, then `make eco-d0`, then
  `make signoff-d0-checks`), not as one `make signoff-d0`, and not at a
  release commit. `make views-d0` wrote its views at commit b1e2f6e, every view
  check passing, and its scan-mode constraints leave `scan_en` free.
- B0's clock-tree root input is at 89.2 ps against the 90 ps limit
  ([Clock-tree slews with the routed wires](runs/clock_slew_reading.rst)).

[Known weaknesses of ide_tx](doc/known_weaknesses.rst) lists every open point,
the three surviving mutants among them. The
documents start at [ide_tx](doc/index.rst) and the records of the runs at
[Runs of ide_tx](runs/index.rst).
