Reset length
============

Working out C0's reset lengths (*Specification of ide_tx*, Revision C0,
Register port and resets) showed that ``rst_n`` must act until the fall of
``req_q`` has reached the core, which takes 12 ``clk`` cycles at 1.0 ns as
well. The interface released with A0 and B0 gave 4 ``clk`` cycles. The
bench could not decide between the two. Its sweep of a core reset over a
register access accepted ``SCRATCH`` at either the written value or 0 and
waited for the 128-cycle clear walk before the next access, so an access
carried out a second time after the reset passed as one carried out after it.

This record covers the bench cases added at commit 1755c87, their results at
4 and 12 cycles and at every length between, and the sign-off's function
checks of A0 and C0 with them. Every figure below comes from that commit.

Cases
-----

``test=resets`` gained a section, "resets across a register access". It
makes one access from an idle port and drops the resets from a given ``clk``
cycle after ``csr_req`` rises, for every cycle of seven ``clk_csr`` periods
(28 cycles at 1.0 ns, 31 at 0.909 ns). The accesses after it start in the
first cycle that the interface allows, which is the cycle after ``csr_ack``
once the resets have ended. They read ``SCRATCH`` twice, read ``MASK_STRAY``
after a clear, write ``SCRATCH`` and read it back.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Resets
     - Access
     - Outcomes allowed
   * - ``rst_n`` alone
     - write or read of ``SCRATCH``, clear of ``MASK_STRAY`` (three stray
       mask responses follow the reset)
     - carried out before the reset, acknowledged with that result and
       cleared, or carried out after the reset and acknowledged at least
       two ``clk_csr`` cycles after the core left reset
   * - ``rst_csr_n`` alone
     - the same, with two strays before a clear
     - acknowledged only before the reset acts, and carried out once the
       front end has taken it
   * - both, starting together
     - the same as ``rst_n`` alone
     - no acknowledge once the front-end reset acts, cleared by the core
       reset, or carried out after it while the front end still held it

The window ends come from the clock edges that the bench logs. A reset acts
on the third or fourth rising edge of its clock after the pin falls, the
logic runs again from the third or fourth edge after the pin rises, and the
core acts 2 to 4 ``clk`` cycles after the ``clk_csr`` edge that takes the
access (*Interface of ide_tx*, Register port and Resets). An access whose
acknowledge, data and effect do not come from one allowed outcome fails.
``rst_n`` lasts ``+core_reset_cycles`` ``clk`` cycles (default 12) and
``rst_csr_n`` ``+csr_reset_cycles`` ``clk_csr`` cycles (default 4). The
both-resets case at minimum length at the start of the run takes the same
lengths.

You can run the section at another length with the model that
``tb/run.sh`` builds:

.. code-block:: text

   bash tb/run.sh resets
   build/bench/obj/ide_tx_tb +test=resets +core_reset_cycles=4 +period_ns=1.0

For the random and all-ones starts use ``build/bench/obj_random/ide_tx_tb``
with ``+verilator+rand+reset+2 +verilator+seed+N`` or
``+verilator+rand+reset+1``, as ``tb/run.sh`` does.

Results at 4 and 12 cycles
--------------------------

.. list-table::
   :header-rows: 1

   * - Period
     - Length
     - Zeros
     - Seed 1
     - Seed 2
     - Seed 3
     - Ones
   * - 1.0 ns
     - 4
     - fail
     - fail
     - fail
     - fail
     - fail
   * - 1.0 ns
     - 12
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 0.909 ns
     - 4
     - fail
     - fail
     - fail
     - fail
     - fail
   * - 0.909 ns
     - 12
     - pass
     - pass
     - pass
     - pass
     - pass

Every start fails on the same line, since the random start changes the
registers before the first reset and not the bench's own choices:

.. code-block:: text

   BENCH FAIL SCRATCH reads 04fdc659 after the write of SCRATCH with the core reset from clk cycle 3
   of the access, so the access was carried out after the reset, but its acknowledge at 9791.370 ns
   came before one carried out after the reset could (9795.500 ns) (test resets, 9901 ns)

and at 0.909 ns:

.. code-block:: text

   BENCH FAIL SCRATCH reads a90b7d59 after the write of SCRATCH with the core reset from clk cycle 4
   of the access, so the access was carried out after the reset, but its acknowledge at 9487.370 ns
   came before one carried out after the reset could (9492.051 ns) (test resets, 9597 ns)

The front end took the core's acknowledge into its synchronizer, the reset
cleared ``ack_q``, and the core left reset with ``req_q`` still high and
wrote ``SCRATCH`` again. The acknowledge that the front end then raised
belongs to the write before the reset, whose effect the reset should have
cleared.

A run stops at its first failure. To list every failing case, a copy of the
bench in which a failure does not stop the sweeps was run from zeros (not
committed). The failing ``clk`` cycles of each case were:

.. list-table::
   :header-rows: 1

   * - Case
     - 1.0 ns, 4 cycles
     - 1.0 ns, 7 cycles
     - 0.909 ns, 4 cycles
     - 0.909 ns, 8 cycles
   * - ``rst_n`` alone, write
     - 3 to 6
     - 3
     - 4 to 8
     - 3, 4
   * - ``rst_n`` alone, read
     - 3, 4
     - none
     - 4 to 6
     - none
   * - ``rst_n`` alone, clear
     - 3 to 6
     - 3
     - 3 to 7
     - none
   * - ``rst_csr_n`` alone, every access
     - none
     - none
     - none
     - none
   * - both, write
     - 6
     - none
     - 6, 7
     - none
   * - both, read
     - none
     - none
     - none
     - none
   * - both, clear
     - 6
     - none
     - 7
     - none

A failing read returned 0, the value after the reset, with an acknowledge
that came too early for an access carried out after the reset. A failing
clear left ``MASK_STRAY`` at 2 of 3 strays, because the second clear came
after the first stray. No case showed the second failure that the
specification names, a late acknowledge answering the next access, because
in the zero-delay bench the core's second acknowledge always falls between
two ``clk_csr`` edges, or covers an edge and only keeps the front end
waiting before it goes idle.

Shortest length
---------------

The committed bench from every start (zeros, seeds 1 to 3, all ones):

.. list-table::
   :header-rows: 1

   * - ``rst_n`` (``clk`` cycles)
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - 1.0 ns
     - fail
     - fail
     - fail
     - fail
     - pass
     - pass
     - pass
     - pass
     - pass
   * - 0.909 ns
     - fail
     - fail
     - fail
     - fail
     - fail
     - pass
     - pass
     - pass
     - pass

The shortest length that passes everywhere is 8 cycles at 1.0 ns and 9 at
0.909 ns. That is the specification's arithmetic with both crossings taking
no time and no late sample: the fall of ``req_q`` reaches the core 8.0 ns
after the first edge on which the reset acts. The minimum of 12 cycles keeps
4 cycles at 1.0 ns and 3 at 0.909 ns over it, for crossings of up to one
``clk`` period each and a fall sampled one edge late, which the bench does
not model. Four cycles fails as worked out, so the fix is an erratum to the
documents of A0 and B0 (*Interface of ide_tx*, Resets; *Specification of
ide_tx*, Resets; *Integration notes for ide_tx*, Clocks and resets), with
their RTL and layouts as released.

Time precision
--------------

The bench's time precision was 1 ps, so the half period of 0.909 ns rounded
and C0's ``clk`` ran at 0.910 ns. It is now 100 fs (```timescale 1ns/100fs``
in the bench, and ``"timescale": "1ns/100fs"`` in the bench of both design
files, which the sign-off passes to Verilator as ``--timescale``). The bench
prints the period that it measures over 100 cycles:

.. code-block:: text

   [91 ns] resets: core clock measured at 0.9090 ns over 100 cycles

and the sign-off's bench check of C0 reports:

.. list-table::
   :header-rows: 1

   * - Item
     - Before (*C0 function checks at 0.909 ns*)
     - After
   * - ``clock/clk``
     - period_ns is 0.909; the runs applied 0.91 ns
     - period_ns is 0.909; the runs applied 0.909 ns

At 1.0 ns nothing changes, because every delay of the bench is a whole
number of 100 fs steps at both precisions.

Sign-off function checks
------------------------

.. code-block:: text

   signoff run signoff/ide_tx.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/a0_function
   signoff run signoff/ide_tx_c0.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/c0_function

Both passed all four checks. The columns before are the two columns of
*C0 function checks at 0.909 ns*, whose A0 figures come from A0's sign-off
on run a0_r9.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 before
     - A0 after
     - C0 before
     - C0 after
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - RTL simulation of the twelve runs
     - not recorded
     - 1.75 s
     - 1.15 s
     - 1.87 s
   * - Lines, branches
     - 100%, 100%
     - 100% (637 of 637), 100% (307 of 307)
     - 100%, 100%
     - 100% (637 of 637), 100% (307 of 307)
   * - Mutants, all
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)
   * - Mutants, control
     - 90% (18 of 20, 1 equivalent)
     - 90% (18 of 20, 1 equivalent)
     - 90% (18 of 20, 1 equivalent)
     - 90% (18 of 20, 1 equivalent)
   * - Survivors
     - 20, 93, 96
     - 20, 93, 96
     - 20, 93, 96
     - 20, 93, 96

The survivors are the three listed in *Known weaknesses of ide_tx*. None is in
the register port or the resets, and the new cases do not reach them. The
bench check itself took 89 s (A0) and 97 s (C0), its build included.

Bench from every start
----------------------

``bash tb/run.sh`` and ``PERIOD_NS=0.909 bash tb/run.sh`` each made 81 runs,
and all passed. ``resets`` took 0.45 s from zeros and 1.9 to 2.7 s from the
random starts at 1.0 ns, against 0.16 s from zeros before. The scripts ended
with "total 66.12 s" and "total 67.53 s".

Not checked
-----------

- The gate-level simulation (``gatesim``) was not run, because it needs the
  netlists of a full sign-off. The run ``resets`` now simulates about 72 us
  instead of 26 us, so each of its gate-level runs should take about 13 s
  instead of 4.8 s, which is an estimate from C0's sign-off of run c0_r1.
- The bench's crossings take no time and its synchronizers never sample
  late, so the margin between 8 or 9 cycles and 12 was worked out and not
  simulated.
- The late acknowledge that answers the next access did not appear, so the
  bench's check for it (two reads of ``SCRATCH`` that must agree, then a
  write and a read back) was seen to pass only.
