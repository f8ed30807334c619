Run d0_r2: revision D0 from its own RTL in B0's slot
====================================================

Run d0_r2 lays revision D0 out anew, from D0's RTL with its three repairs:
every ready output gated with the synchronized core reset, the
logged bit of each sequence number, and ``scan_en`` timed in the scan modes.
D0 had been B0's database with a functional ECO (run d0_r1). B0's database
was not on this machine, and rebuilding it takes ``make signoff``, so D0 was
laid out from RTL by ``flow/d0.mk`` with C0's footprint hooks, which give
A0's outline, pins, macros and grid, at 1.0 GHz with B0's hold uncertainty and
transition limits. The ECO scripts of run d0_r1 (``eco/d0/eco_d0.mk``,
``eco_d0.tcl``, ``synth_eco.tcl``, ``net_names.tcl``, ``wires.py`` and
``eco_picture.py``) stay in the tree and run at commit 0977f0d.

The faults and their tests
--------------------------

The bench of D0 gained a check at every core reset that no ready output is
high in the cycle before the edge on which the reset acts, the run
``reset_edges`` at the end of ``resets``, and the runs ``replay_gap``,
``replay_gap_wrap`` and ``replay_jump_back`` at the end of ``replay``. On
D0's RTL before the repair (commit 0977f0d):

.. code-block:: text

   reset_edges   BENCH FAIL ing_tready high in the cycle before the core reset acted in 40 of 40 resets, 40 transfers lost
   replay_gap    BENCH FAIL egress TUSER on beat 0 is 1829f, expected 1041e (stream 30 sequence 8)
   replay_gap_wrap BENCH FAIL egress TUSER on beat 0 is 1829e, expected 1041e (stream 30 sequence 8)

In ``reset_edges`` the old RTL also took 30 mask responses on that edge,
none counted in ``MASK_STRAY``. With the repair all 81 runs of
``tb/run.sh`` pass. The first form of the logged-bit clear (commit 5b974c2)
also cleared numbers when a new flit came behind ``next``, inside the window,
and ``replay_jump_back`` failed on it (``egress TUSER on beat 0 is 1811e,
expected 1801e``); commit ec27147 clears only for a flit beyond ``next``.

``scripts/own/scan_enable.tcl`` times ``scan_en`` to every SE pin. On D0's
placed netlist with D0's scan constraints it timed all 9,073 pins (capture:
setup +1,432 ps at SS, hold +805 ps at FF). With A0's scan constraints, which
hold ``scan_en`` by case analysis, it fails::

   scan_enable: FAIL: 9073 of 9073 SE pins have no timed path from scan_en in capture

Synthesis to global route
-------------------------

Synthesis gave 66,953 cells and 8,856.2 um2 (A0's netlist: 63,923 cells,
8,512.9 um2). The 256 logged bits with their range clear and lookup account
for most of the 3,030 cells. In A0's outline that is 47.06% of the notched
core, against the 46% from which A0 was sized.

The first tree stage and global route ran on the first form of the logged
bits and were stopped when it was found wrong. On the repaired RTL the tree
stage met setup with +10.1 ps and hold with +9.6 ps (10 ps margins) and left
the worst clock pin at 67.6 ps. The first global route stopped in C0's clock
hook (``clock_mend: no single buffer named clkbuf_mend_0_``): the tree stage
had already used that name, and C0's hook numbers its buffers from 0 again.
D0's own hook (``flow/ide_tx_d0/route_post.tcl``) goes on after the tree's
numbers. The second global route had no overflow (30.8% of the tracks), and
the clock mend split 12 register clock wires (worst 102 ps on global-route
estimates) to reach 69.0 ps. Before detailed routing::

   worst slack max -0.7
   worst slack min 8.0
   clock_mend: before detailed routing, worst clock pin 69.0 ps

The -0.7 ps path runs from the ``rst_n`` pin through the test-mode bypass of
the reset synchronizer into the mask response queue. The flow leaves
``test_mode`` free, and the sign-off holds it at 0 in ``func``.

Stage times at 10 threads: synthesis 2 min, floorplan 1 min 30 s, placement
6 min 44 s, clock tree 5 min 24 s, global route 15 min 23 s.

Detailed route and closing stage
--------------------------------

The flow routed the block in 35 min at 10 threads (10,632, 869, 384, 7 and 0
violations over five passes; peak 33.3 GB), and its final report took 4 min.
A sign-off of the flow's own database (``signoff run signoff/ide_tx_d0.toml
-j 3 -D layout=flow/ide_tx_d0 --only
timing,electrical,clocks,equiv,structure,crossings``) passed all eleven
checks that it ran, with setup +8.3 ps and hold +3.8 ps, while
``make eco-d0`` ran the closing stage on that database:

.. code-block:: text

   eco: before slew violations 0, hold WNS 3.1 ps (0 failing), setup WNS 8.3 ps (0 failing)
   eco: 2975 nets listed in build/eco/ide_tx_d0/d0/access_risk.txt
   eco: 0 start cells changed, wires of 2987 nets removed
   eco: 13 new cells
   eco: after  slew violations 0, hold WNS 4.3 ps (0 failing), setup WNS 8.3 ps (0 failing)
   clock pins: worst 65.0 ps at the slow corner, 0 over the tree's 80 ps

Its repair found four slews over the 5% margin under 90 ps and put a buffer
on each, and nine hold buffers came with them. The incremental route of 2,987
nets went 4,230, 651, 530 and 0 violations. The stage took 40 min.

.. image:: pictures/d0_r2_final_units.png
   :alt: Cells of revision D0 after the closing stage, shaded by RTL unit

Sign-off
--------

``make signoff-d0-checks RECORD=--record`` ran on the closed database at
commit 6d380a4 from 03:47 to 04:23 UTC. Every own check passed: the reset
cases from random and all-ones starts, the handshake proof (43 s), the
four-state reset check with both resets at their minimums and register
accesses, the scan flush, the targets in func, shift and capture, the
scan-enable check and the drop-in check::

   scan_enable: shift setup at SS: worst slack 1376.4 ps at u_egress.out_data[41]$_DFFE_PP_/SE over 9074 SE pins
   scan_enable: shift hold at FF: worst slack 846.2 ps at u_csr_front.core_wdata[30]$_DFFE_PP_/SE over 9074 SE pins
   targets: SLVT 147 of 87183 standard cells (0.17%, 0.14% of their area), limit 35%
   targets: hold buffers 7236, 532.6 um2 of 11596.8 um2 standard-cell area (4.59%), limit under 8%
   targets: SS corner: worst clock-tree slew 65.0 ps at clkbuf_leaf_30_u_ghash.u_mult.partial_clk/A, 0 pins over 90 ps
   dropin: 875 of 875 signal pins match A0's, 875 in the input
   SIGNOFF PASS ide_tx_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Capture gives the same scan-enable figures as shift. The sign-off's own
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run d0_r1 (ECO on B0)
     - Run d0_r2
   * - Setup, worst (func, SS)
     - +19.0 ps
     - +8.3 ps (``u_ghash.op_q[9]`` to ``g_copy[0].key_copy_q[61]``)
   * - Hold, worst (FF)
     - +2.8 ps
     - +5.2 ps
   * - Scan modes, setup (SS)
     - +364.4 ps
     - +222.6 ps
   * - Max transition (SS)
     - 89.5 ps
     - 89.2 ps
   * - Clock slew at TT
     - 55.3 ps
     - 53.1 ps
   * - Port-register skew (func, SS)
     - 34.0 ps
     - 42.0 ps
   * - Static IR drop
     - 2.01%
     - 2.01%
   * - Power, func workload
     - 124.2 mW
     - 126.3 mW
   * - Placed cells
     - 79,437
     - 87,183

The scan modes now also time the paths from ``rst_n`` to the ready outputs,
which the reset-gated readies bring (``rst_n`` to ``msk_rsp_ready`` +491.2 ps
in shift at SS). The frozen check no longer applies, since D0 is not B0's
database, and the record check wrote D0's rows of ``runs/signoff.csv``
afresh.

``make views-d0`` then wrote D0's hand-off views at commit b1e2f6e in 7 min 42 s. The notch
check passes, and each of the nine mode and corner constraint files times its
ports within 0.001 ps of the sign-off (worst setup at the ports 24.1 ps in
``func`` at SS, 491.2 ps in shift and capture at SS). No scan-mode file holds
``scan_en`` by case analysis.
