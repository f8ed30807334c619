Runs of ide_tx
==============

Each row is one run of the flow on the full design at 1.0 GHz, or at 909 ps
for the runs of revision C0 (c0_*). Slack is at the
slow corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5% OCV and 30 ps
setup uncertainty in, as the flow's own timer reports it at that stage. A dash
means the stage was not reached or the figure was not measured. The records
below the table give cause and fix for each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - r1
     - 18:56, depth 16
     - clock tree
     - -242
     - -70.0
     - +9.9
     - -
     - -
     - 70,440 synthesized
     - 8,851
   * - r2
     - 20:16, depth 16
     - global placement
     - -182
     - -22.5
     - -
     - -
     - -
     - 66,376 synthesized
     - 8,891
   * - depth sweep
     - 20:50, depth 12, 16, 20
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 63,988 / 65,157 / 66,313
     - 8,494 / 8,696 / 8,901
   * - a0_r3
     - 20:44, depth 16
     - detailed routing, stopped after pass 0
     - -104
     - -1.2
     - +4.0
     - 0
     - 13,320 router violations after pass 0
     - 85,376 placed, 1,841 hold buffers
     - -
   * - ci-place, before
     - 21:10 (commit b0b8cee), depth 12
     - global placement
     - -89.2
     - -7.5
     - -
     - -
     - -
     - -
     - -
   * - a0_r4
     - 21:56 (commit 9b920e2), depth 12
     - GDS; sign-off of the flow's database (run a0_flow)
     - -8.1 (sign-off, extracted)
     - -0.010
     - met (sign-off, every mode and corner)
     - 0
     - 0 router violations
     - 80,057 placed, 8,163 hold buffers
     - 10,796
   * - a0_r5
     - commit 9b920e2, depth 12, tree of a0_r4
     - global routing
     - -27.4
     - -
     - +10.0
     - 0
     - -
     - -
     - -
   * - a0_r6
     - commit 7731566, depth 12 (make signoff from a clean clone of 149e83f)
     - GDS; sign-off of the flow's database (run a0_r6_flow); the a0 stage's
       incremental route unfinished
     - met (sign-off, extracted, every mode)
     - 0
     - met (sign-off, every mode and corner)
     - 0
     - 0 router violations (6 passes, 1 h 28 min)
     - 78,050 placed, 5,138 hold buffers after the tree
     - 10,661
   * - a0_r6_close
     - commit 7731566, depth 12, from run a0_r6's flow database
     - revision A0 closed by the a0 stage (full route, flavor swaps) and
       signed off; the B0 ECO routed with misses left
     - +19.4 (A0 sign-off, extracted, every mode)
     - 0
     - +1.7 (A0 sign-off, FF)
     - 0
     - 0 router violations (A0: 7 passes, 57 min; B0: 7 passes, 71 min)
     - 78,066 placed (A0); B0 adds 1,327
     - 10,663 (A0)
   * - a0_r7
     - commit 1e600e9 to 512e71e, depth 12, clean checkout
     - ``make signoff``: flow and revision A0 rebuilt identical; B0 routed
       incrementally and signed off with A0
     - +19.4 (A0), +19.0 (B0), sign-off
     - 0
     - +1.7 (A0), +3.0 (B0 at 10 ps)
     - 0
     - 0 router violations (flow: 7 passes; A0: 7 passes, 54 min; B0: 5 passes, 61 min)
     - 78,066 placed (A0); B0 adds 1,362
     - 10,663 (A0)
   * - a0_r8
     - commit 33a9fe2, depth 12, clean checkout (release 1.0)
     - ``make signoff`` in one piece: flow and both revisions rebuilt, SIGNOFF
       PASS for both; release runs
     - +19.4 (A0), +19.0 (B0), sign-off
     - 0
     - +1.7 (A0), +3.0 (B0 at 10 ps)
     - 0
     - 0 router violations (flow: 6 passes, 1 h 26 min; A0: 7 passes, 57 min; B0: 5 passes, 58 min)
     - 78,066 placed (A0); B0 adds 1,362
     - 10,663 (A0)
   * - a0_r9
     - commit d70b2b4, depth 12, clean checkout (release 1.1)
     - ``make signoff``: flow and both revisions rebuilt equal to run a0_r8's,
       sign-offs with the release 1.1 configuration; release runs and views
     - +19.4 (A0), +19.0 (B0), sign-off
     - 0
     - +1.7 (A0), +3.0 (B0 at 10 ps)
     - 0
     - 0 router violations (flow: 1 h 44 min on a shared machine; A0 and B0 as in run a0_r8)
     - 78,066 placed (A0); B0 adds 1,362
     - 10,663 (A0)
   * - a0_r9, sign-offs at 90b07fa
     - run a0_r9's databases, configuration of commit 90b07fa (release 1.1)
     - sign-offs, own checks, release runs and views again, with the scan
       budgets counted from the mean arrival
     - +19.4 (A0), +19.0 (B0), sign-off
     - 0
     - +1.7 (A0), +3.0 (B0 at 10 ps)
     - 0
     - as run a0_r9 (no stage rerun)
     - 78,066 placed (A0); B0 adds 1,362
     - 10,663 (A0)
   * - c0_r1
     - commit 4543898 onward, depth 12, revision C0 at 909 ps, stage by
       stage (``flow/c0.mk``), closing stage ``eco/c0.mk``
     - flow to GDS, closing stage, sign-off
     - -8.1 at global route (a scan-in wire timed in func only); +17.3 after
       the closing stage (its own timer)
     - -0.0081 at global route
     - +9.9 at global route; +3.9 after the closing stage (10 ps uncertainty)
     - 0
     - 0 router violations (flow: 8 passes, 1 h 7 min; closing stage: 8
       passes, 2,947 nets)
     - 64,059 synthesized, 82,647 after the closing stage
     - 8,521 synthesized, 11,112 closed
   * - clock_slew_reading
     - run a0_r9's databases of A0 and B0, run c0_r1's of C0
     - own clock-slew check with the routed wires at SS, TT and FF, in func,
       shift and capture; worst tree pin 91.4 ps (A0, no clock-path limit),
       89.2 ps (B0), 71.8 ps (C0), all at SS
     - -
     - -
     - -
     - -
     - as runs a0_r9 and c0_r1 (no stage rerun)
     - -
     - -
   * - reset_length
     - commit 1755c87, depth 12, bench and function checks only
     - ``test=resets`` at ``rst_n`` of 4 to 12 ``clk`` cycles at 1.0 and
       0.909 ns; fails at 4 to 7 (1.0 ns) and 4 to 8 (0.909 ns), passes at
       12 from every start
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - handshake_proof
     - commit f968174, D0's RTL and the released RTL, register handshake only
     - formal proof (abc pdr): D0 passes all 9 properties in 51 s; the
       released RTL fails at 4 cycles, first on an access carried out on the
       core reset's first edge; no stale acknowledge on either
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - d0_bench
     - commit 229e06e, revision D0's RTL and bench patch, bench and function
       checks only
     - ``test=resets`` at ``rst_n`` of 4 ``clk`` cycles passes at 1.0 and
       0.909 ns from every start and fails on the released RTL; D0's function
       checks pass with ``bench_core_reset_cycles`` 4
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - d0_r1
     - commit b658330 (net names 688f00a), D0's patched RTL, ECO on run a0_r9's B0
     - routed (``make eco-d0``)
     - +11.3 (stage's own)
     - 0
     - +4.1 (stage's own)
     - -
     - 0
     - 79,448
     - -
   * - a0_r10
     - commit 4a78a1e, ``make signoff`` in a fresh clone, A0 and B0
     - signed off (SIGNOFF PASS 28 and 29 checks), digests equal to release 1.0's
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - d0 clean
     - commit ccd3155, ``make signoff-d0`` and ``make views-d0`` on run a0_r10's B0
     - signed off (SIGNOFF PASS 29 checks), views written
     - +11.3 (stage's own)
     - 0
     - +4.1 (stage's own)
     - -
     - 0
     - 79,448
     - -
   * - d0_r2
     - commit ec27147 (flow d9fa820), D0's repaired RTL in B0's slot
     - signed off (SIGNOFF PASS 28 checks) after the closing stage
     - +8.3 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 87,183
     - 11,597
   * - d0_r3
     - commit f511edf (fix bf3d34e), D0's RTL with the acknowledgement's clear of the logged bits
     - signed off (SIGNOFF PASS 28 checks) after the closing stage
     - +22.0 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 87,949
     - 11,680
   * - e0_t1
     - commit 6725860 (mend fc02d9c), D0's patched RTL, E0 at 200.448 x 150.120 um
     - routed by the flow, 0 violations
     - +8.6 (global route)
     - 0
     - +9.6 (global route)
     - 0
     - 0
     - 83,131
     - 11,124
   * - e0_t2
     - as e0_t1, 212.544 x 141.480 um, rekey channel 10 um
     - global route, stopped with overflow
     - +10.9 (tree)
     - 0
     - +9.1 (tree)
     - 110
     - -
     - 82,406
     - 11,059
   * - e0_t3
     - as e0_t1, 189.216 x 158.760 um, pair channels 9 um
     - global route stalled and stopped
     - +4.5 (tree)
     - 0
     - +6.9 (tree)
     - 0 before repair
     - -
     - -
     - -

Records
-------

.. toctree::
   :maxdepth: 1

   first_synthesis
   first_placement
   control_paths
   a0_r4
   a0_flow
   a0_r4_repair
   a0_r5
   a0_rtlfix
   a0_clock
   a0_r6
   a0_r6_close
   a0_r7
   a0_r8
   a0_r8_sdc
   release_1_1
   c0_start
   c0_function
   c0_dropin
   c0_r1
   release_1_2
   release_1_3
   clock_slew_reading
   reset_length
   handshake_proof
   d0_bench
   d0_eco
   release_1_4
   d0_clock_rule
   e0_checks
   e0_trials
   d0_handoff
   d0_r2
   d0_r3

Run a0_r4 after the clock tree: WNS -23.3 ps, TNS -34.4 ps, hold +9.3 ps with
7,996 hold buffers, and global routing with no overflow (see *Run a0_r4*).
