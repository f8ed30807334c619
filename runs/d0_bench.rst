D0 bench at a 4-cycle core reset
================================

Revision D0 keeps the register port's request synchronizer (``u_sync_req``)
and ``ack_q`` through the core reset, and passes ``rst_csr_n`` into ``clk``
through its own synchronizer (``u_rst_sync_csr_core``), so that the core
carries out no access while either reset acts. Its testbench is the released
one with the patch ``eco/d0/tb.patch``, which ``make d0-tb`` applies to a copy
in ``build/d0/tb``. ``tb/`` stays as released. This record covers the patch at
commit 229e06e, its runs on D0's RTL and on the released RTL, the sign-off's
function checks of D0, and the four-state reset check with both resets at
their minimums.

Released bench on D0's RTL
--------------------------

The released bench, built with ``tb/run.sh`` against D0's RTL and run from
zeros at its default of 12 cycles, fails in the sweep of the register-port
reset alone:

.. code-block:: text

   BENCH FAIL the write of SCRATCH with the register-port reset from clk cycle 0 of the access was
   not carried out, although the front end took it before the reset acted (test resets, 23637 ns)

The released RTL carries out every access that the front end has taken. In
D0 the register-port reset reaches the core on the third or fourth ``clk``
edge after the pin falls, long before it clears ``req_q`` in the front end,
so an access that the core has not yet taken is dropped. This is one of D0's
outcomes, and the patch widens that check accordingly.

What the patch changes
----------------------

The outcomes of a reset across one register access become D0's. The windows
are the released ones (*Run reset_length*, Cases), with two more edges: the
core has taken an access by the fourth ``clk`` edge after the ``clk_csr``
edge that takes it, and the register-port reset holds the core from the third
or fourth ``clk`` edge after ``rst_csr_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - Resets
     - Released bench
     - D0 bench
   * - ``rst_n`` alone
     - carried out before the reset and cleared, or carried out after it
       with a late acknowledge
     - the same, and an access that the core took before the reset acted
       must not show its effect after the reset (carried out twice)
   * - ``rst_csr_n`` alone
     - carried out once the front end took it
     - carried out if the core took it before the reset reached the core,
       else never; never acknowledged without being carried out
   * - both, starting together
     - cleared by the core reset, or carried out after it while the front
       end still held it
     - cleared by the core reset: ``SCRATCH`` reads 0, an acknowledged read
       returns the old value, ``MASK_STRAY`` counts every stray after the
       reset; acknowledged when the access ends before the reset acts

The run ``resets`` also powers up differently. Both pins are low from time 0
with both clocks running, ``rst_n`` for ``+core_reset_cycles`` ``clk`` cycles
and ``rst_csr_n`` for ``+csr_reset_cycles`` ``clk_csr`` cycles. ``SCRATCH`` is
then written and read back in the first cycle that the interface allows,
before the clear walk ends. The random and all-ones starts set the state
before this power-up, so it is the one place where a stale ``ack_q`` or
request left by power-up can show. The other runs start as released. After the sweep
the run prints ``FIGURE core_reset_cycles N``, which the sign-off reports as
``bench_core_reset_cycles``.

The copy's ``run.sh`` runs from the project's root. It takes the RTL and bench
from the folder above it, the memory models from ``sim/``, writes
``build/d0/bench``, and gives the run ``resets``
``+core_reset_cycles=$CORE_RESET_CYCLES`` (4 unless set), as D0's design file
does:

.. code-block:: text

   make d0-sources
   bash build/d0/tb/run.sh --random-start resets
   PERIOD_NS=0.909 bash build/d0/tb/run.sh resets resets@seed1 resets@seed2 resets@seed3 resets@ones

Runs
----

The released RTL was run with the patched bench through a folder holding
links to ``rtl/`` and ``build/d0/tb`` (not committed). The third RTL is D0's
with ``hold`` reduced to the core reset, which leaves out the register-port
reset into ``clk`` (not committed).

.. list-table::
   :header-rows: 1

   * - RTL
     - Period
     - Zeros
     - Seed 1
     - Seed 2
     - Seed 3
     - Ones
   * - D0
     - 1.0 ns
     - pass
     - pass
     - pass
     - pass
     - pass
   * - D0
     - 0.909 ns
     - pass
     - pass
     - pass
     - pass
     - pass
   * - released
     - 1.0 ns
     - fail
     - fail
     - fail
     - fail
     - fail
   * - released
     - 0.909 ns
     - fail
     - fail
     - fail
     - fail
     - fail
   * - D0 without the register-port reset into ``clk``
     - 1.0 ns
     - fail
     - not run
     - not run
     - not run
     - not run
   * - D0 without the register-port reset into ``clk``
     - 0.909 ns
     - fail
     - not run
     - not run
     - not run
     - not run

D0 at 1.0 ns, from zeros:

.. code-block:: text

   [69 ns] resets: power-up with rst_n 4 clk cycles and rst_csr_n 4 clk_csr cycles, first access done
   core reset (rst_n 4 clk cycles) over 28 writes: 28 acknowledged, 2 carried out and kept, 26 cleared or not carried out
   register-port reset (rst_csr_n 4 clk_csr cycles) over 28 writes: 22 acknowledged, 26 carried out and kept, 2 cleared or not carried out
   both resets (rst_n 4 clk cycles rst_csr_n 4 clk_csr cycles) over 28 writes: 22 acknowledged, 0 carried out and kept, 28 cleared or not carried out
   FIGURE core_reset_cycles 4

The register-port reset alone dropped the writes from ``clk`` cycles 0 and 1,
where it reached the core before the core took the access. At 0.909 ns the
sweeps cover 31 cycles with the same pattern. A ``resets`` run took 0.39 s
from zeros and 2.1 to 2.5 s from the random starts at 1.0 ns, and 0.56 s and
2.2 to 2.8 s at 0.909 ns. ``bash build/d0/tb/run.sh`` with no run named made
all 81 runs at 1.0 ns (the sign-off's list, the further seeds and
``long_counter``), and all passed, with "total 72.14 s".

The released RTL passed the power-up at the minimums and failed, from every
start, at the first access that its core carried out twice:

.. code-block:: text

   BENCH FAIL SCRATCH reads 8cdc332f after the write of SCRATCH with the core reset from clk cycle 3
   of the access, so the access was carried out again after the core reset, although the core took
   it by 9830.500 ns, before the reset acted (9831.500 ns) (test resets, 9949 ns)

At 0.909 ns the same check fires at ``clk`` cycle 3 (9342.247 ns against
9343.156 ns). The released bench first failed there at cycle 4, because
the acknowledge of the second execution came late enough to pass for one
made after the reset.

Without the register-port reset into ``clk`` the run fails in the first case
of both resets together, which is the case that D0's change was made for:

.. code-block:: text

   BENCH FAIL SCRATCH reads 7b70acdf after the write of SCRATCH with the both resets from clk cycle 0
   of the access, so the access was carried out after the core reset, although the register-port
   reset abandoned it (test resets, 38125 ns)

Sign-off function checks
------------------------

.. code-block:: text

   make d0-sources
   signoff run signoff/ide_tx_d0.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/d0_function

The lock check did not apply in the checkout of that run, which did not lie
beside the locked specification; it passes in ``make ci-d0``.

.. code-block:: text

   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        16 of 16 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 95 s
   PASS  mutants      2 of 2 items passed, 272 s
   figures: bench_cycles_per_64_beats=64 bench_first_beat_latency=16 bench_hold_depth=12 bench_core_reset_cycles=4

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (*Run reset_length*)
     - D0
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - RTL simulation of the twelve runs
     - 1.75 s
     - 1.85 s, the sum of Verilator's walltimes (``resets`` 0.43 s)
   * - Lines
     - 100% (637 of 637)
     - 100% (635 of 635)
   * - Branches
     - 100% (307 of 307)
     - 100% (306 of 306)
   * - Mutants, all
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)
   * - Mutants, control
     - 90% (18 of 20, 1 equivalent)
     - 90% (18 of 20, 1 equivalent)
   * - Survivors
     - 20, 93, 96
     - 20, 93, 96

The survivors are the three listed in *Known weaknesses of ide_tx*. No drawn
mutant lies in the logic that D0 changes (``hold``, ``access``, ``ack_q``,
``u_sync_req``, ``u_rst_sync_csr_core``), so the draw does not test those
lines. The two hand-made variants above (the released RTL and D0 without
the register-port reset into ``clk``) stand in for that.

Four-state reset check
----------------------

``scripts/own/reset_xcheck.sh`` takes ``REGISTER_ACCESS=1``. From an unknown
start, with both clocks running, it holds ``rst_n`` for 4 ``clk`` cycles and
``rst_csr_n`` for 4 ``clk_csr`` cycles, as before. It then reads ``SCRATCH``,
which must be 0, writes it and reads it back, and reads ``ID``, from the first
``clk_csr`` cycle after both resets. Each access must be acknowledged within
12 ``clk_csr`` cycles with known, correct data. Without the variable the
script runs as before. On D0's synthesized netlist its ``sim.log`` equals
that of the released script except for the line number of ``$finish``.

.. code-block:: text

   make d0-synth
   REGISTER_ACCESS=1 scripts/own/reset_xcheck.sh build/flow/ide_tx_d0/results/1_synth.v build/xcheck/d0_synth

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``rst_n``
     - Result
   * - D0, synthesized
     - 4 cycles
     - pass: ``SCRATCH`` 00000000, a5c35a3c read back, ``ID`` 49445458, each
       access acknowledged after 6 ``clk_csr`` cycles
   * - B0, released final netlist
     - 4 cycles
     - fail: "read of SCRATCH after reset returned xxxxxxxx, expected
       00000000"
   * - B0, released final netlist
     - 12 cycles (a copy of the testbench, not committed)
     - pass

B0's core leaves its 4-cycle reset at 11.5 ns, while its front end clears
the unknown ``req_q`` only at 14.37 ns. The core takes the unknown request
and carries out an access with unknown address, write enable and data, so
unknown bits are written into ``SCRATCH``. This is the case of both resets
together in four-state form. B0 needs 12 cycles, its minimum since release
1.3, and passes with them.

Not checked
-----------

- The gate-level simulation (``gatesim``) of D0 was not run. It needs D0's
  final netlist.
- The bench's crossings take no time and each period has one phase
  relation. The outcomes at other phases rest on the formal proof of the
  handshake, which this record does not cover.
- The four-state check starts from unknown values only. The random and
  all-ones starts were run in the bench alone.
