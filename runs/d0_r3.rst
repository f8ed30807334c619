Run d0_r3: the acknowledgement's clear of D0's logged bits
==========================================================

A replayed flit on D0 keeps its original counter and tag only while its
number's logged bit says that a new flit was logged for it since the number
entered the window. The bit was cleared at the core reset and for the numbers
that a sequence jump skipped, but not when an acknowledgement took a number
out of the window. A new flit numbered behind ``next`` leaves ``sent`` where
it was, so an acknowledgement between ``next`` and ``sent`` moves ``oldest``
past ``next``, and the window formula then wraps over numbers whose flits were
acknowledged a lap earlier, with their bits still set.

Fix
---

``ide_retry_ctrl`` brings out the acknowledgement (``ack_valid``) and its
number (``ack_seq``), and ``ide_replay_log`` clears the bits from ``oldest``
up to that number on the same edge on which ``oldest`` moves (commit
bf3d34e). The clear is decoded by nibbles from registers alone, like the
jump's. An allocation on that edge still sets its own bit. Clearing a cycle
later would leave one edge on which a replayed beat 0 could load against the
moved window with the old bits, which the rule on acknowledgements racing a
replayed beat 0 does not allow.

Test
----

The bench run ``replay_ack_wrap`` (inside ``replay``) logs flits 0 to 255 with
100 as stream 45's first flit, acknowledges them, sends 0 to 19, acknowledges
9, sends a new flit 12 with egress held and acknowledges 15, so that
``oldest`` is 16 and ``next`` 13. It then replays 100, 17, 12 and 10. The
model clears its own record of logged numbers at each acknowledgement. On the
RTL before the fix:

.. code-block:: text

   [5145 ns] replay_ack_wrap: acknowledgement of 15 taken, oldest 16 past next 13, 253 numbers allocated
   BENCH FAIL replay of acknowledged sequence 100 offered at egress with counter 0, stream 45, position 0

A copy of the RTL with ``HOLD_DEPTH`` at 20 fails in the same way (at
5214 ns). On the fixed RTL the test passes at both depths, all 81 runs of
``tb/run.sh`` pass (before ``replay_window_sweep`` below was added), and
every run of the sign-off's bench passes, ``replay`` with this test
included.

With the fix, the acknowledgements of an earlier lap clear its bits, so the
jumps of ``replay_sweep`` no longer meet a logged bit, and the sign-off's
mutant check on the fixed sources left five of its 30 mutants alive in the
two range clears (80%, against the limit of 85%). The run
``replay_window_sweep``, also inside ``replay``, acknowledges past ``next``
from 32 values of ``oldest`` that cover every nibble and replays both ends of
each acknowledged range, repeats that with 253 flits outstanding from eight
values of ``oldest`` so that a clear beyond the range shows below ``oldest``,
and jumps over the leftovers of a jump back, in ranges that cover every
number and once across 255 to 0. ``replay`` then ends at 228 us of its
300 us. The mutant check (``signoff run signoff/ide_tx_d0.toml --only
lock,design,bench,coverage,mutants``) then passes::

   PASS  bench        16 of 16 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  mutants      2 of 2 items passed, 228 s

with 29 of 30 mutants caught and 18 of 20 in the control draw. The survivor
is the counter-log bit 18 mutant, as before.

Synthesis to detailed route
---------------------------

``make signoff-d0 RECORD=--record`` ran D0 from RTL through its closing stage
and sign-off as one command at commit f511edf, starting at 02:37 UTC, with the
flow at 10 threads. Synthesis of the fixed RTL gave 67,702 cells and
8,934.6 um2, against 66,953 cells and 8,856.2 um2 of run d0_r2, and 47.32% of
the notched core in A0's outline.

The tree stage met setup with +10.3 ps and hold with +9.4 ps (10 ps margins),
and its clock mend split 8 register clock wires to leave the worst clock pin
at 69.2 ps. Global route had no overflow (31.23% of the tracks) and left the
worst clock pin at 72.3 ps on its estimates, under the mend's 76 ps. Before
detailed routing::

   worst slack max 13.9
   worst slack min 9.9
   clock_mend: before detailed routing, worst clock pin 72.3 ps

The detailed route took 1 h 31 min over seven passes (10,763, 1,064, 461, 9,
4, 4 and 0 violations; peak 32.3 GB). Stage times at 10 threads: synthesis
4 min 38 s, floorplan 2 min 4 s, placement 10 min 45 s, clock tree 10 min,
global route 22 min 44 s, final report 8 min 15 s. Every stage took longer
than in run d0_r2 (detailed route 35 min over five passes).

Closing stage
-------------

``make eco-d0`` then closed the flow's routed database in 2 h 1 min (05:08 to
07:10 UTC)::

   eco: before slew violations 2, hold WNS 0.6 ps (0 failing), setup WNS 23.8 ps (0 failing)
   eco: 2893 nets listed in build/eco/ide_tx_d0/d0/access_risk.txt
   eco: 0 start cells changed, wires of 2926 nets removed
   eco: 35 new cells
   eco: after  slew violations 0, hold WNS 5.1 ps (0 failing), setup WNS 24.3 ps (0 failing)
   clock pins: worst 72.5 ps at the slow corner, 0 over the tree's 80 ps

Its repair put four buffers on nets whose slews were over the 5% margin
under 90 ps, and its hold repair added 31 hold buffers (35 cells, 0.04%; no
cell resized or moved). The incremental route of 2,926 nets went 4,153, 624,
426 and 6 violations, then held at 4 for 24 passes before reaching 0 on the
29th.

.. image:: pictures/d0_r3_final_units.png
   :alt: Cells of revision D0 after the closing stage, shaded by RTL unit

Sign-off
--------

The same command then ran D0's own checks and the sign-off on the closed
database from 07:10 to 08:26 UTC. Every own check passed: the reset cases
from random and all-ones starts, the handshake proof (104 s), the four-state
reset check with both resets at their minimums and register accesses, the scan
flush, the targets in func, shift and capture, the scan-enable check and the
drop-in check::

   scan_enable: shift setup at SS: worst slack 1261.5 ps at u_egress.out_data[9]$_DFFE_PP_/SE over 9074 SE pins
   scan_enable: shift hold at FF: worst slack 822.7 ps at u_csr_front.core_wdata[26]$_DFFE_PP_/SE over 9074 SE pins
   targets: SLVT 169 of 87949 standard cells (0.19%, 0.19% of their area), limit 35%
   targets: hold buffers 7369, 539.6 um2 of 11680.1 um2 standard-cell area (4.62%), limit under 8%
   targets: SS corner: worst clock-tree slew 72.5 ps at clkbuf_leaf_27_u_ghash.u_writeback_gate.gated_clk/A, 0 pins over 90 ps
   dropin: 875 of 875 signal pins match A0's, 875 in the input
   SIGNOFF PASS ide_tx_d0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off's own figures, against run d0_r2 (the layout of the RTL before
the fix):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run d0_r2
     - Run d0_r3
   * - Setup, worst (func, SS)
     - +8.3 ps
     - +22.0 ps (``u_rst_sync_core.stage_q[1]`` to ``ing_tready``);
       paths into registers +26.8 ps
   * - Hold, worst (FF)
     - +5.2 ps
     - +5.1 ps (``u_ghash.g_copy[0].block_copy_q[70]`` to
       ``u_replay_log.tag_written[12]``, SI)
   * - Scan modes, setup (SS)
     - +222.6 ps
     - +187.8 ps
   * - Max transition (SS)
     - 89.2 ps
     - 85.0 ps
   * - Clock slew at TT
     - 53.1 ps
     - 35.9 ps
   * - Port-register skew (func, SS)
     - 42.0 ps
     - 33.6 ps
   * - Static IR drop
     - 2.01%
     - 2.01%
   * - Power, func workload
     - 126.3 mW
     - 125.6 mW
   * - Placed cells
     - 87,183
     - 87,949

The bench gave 64 cycles for 64 beats, a first beat 16 cycles after its
flit (limit 18 at HOLD_DEPTH 12) and a 4-cycle core reset. Coverage was 100%
of lines and branches, and the mutant check caught 29 of 30 (the counter-log
bit 18 mutant survives) and 18 of 20 in the control draw. The record check
wrote D0's rows of ``runs/signoff.csv`` afresh.

``make views-d0`` then wrote D0's hand-off views of this layout at commit
732b455 in 17 min 53 s. The notch check passes, and each of the nine mode and
corner constraint files times its ports within 0.001 ps of the sign-off
(worst setup at the ports 22.0 ps at ``ing_tready`` in ``func`` at SS, and
590.1 ps at ``rty_ready`` in shift and capture at SS).
