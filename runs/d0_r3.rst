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

Layout
------

Synthesis of the fixed RTL in D0's flow gave 67,702 cells and 8,934.6 um2,
against 66,953 cells and 8,856.2 um2 of run d0_r2, and 47.32% of the notched
core in A0's outline. The run was stopped during global placement because the
session's time would not have covered routing, the closing stage and the
sign-off. D0 with this fix is not yet laid out or signed off. The layout of
run d0_r2 and its views are of the RTL before it.
