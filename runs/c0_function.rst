C0 function checks at 0.909 ns
==============================

Revision C0 runs the RTL and testbench of A0 with ``clk`` at 0.909 ns. Its
sign-off configuration ``signoff/ide_tx_c0.toml`` reads ``design_c0.json``,
whose first clock has that period, so the sign-off's bench passes
``+period_ns=0.909``. These runs cover the RTL side of row C3 in *Design
review of ide_tx*. Every run passed, so no miss is listed.

Clock phases
------------

The testbench starts ``clk_csr`` 1.37 ns after time 0 with a 4 ns period.
Verilator rounds the half period of ``clk`` (0.4545 ns) to the 1 ps
precision of the testbench, so ``clk`` runs at 0.910 ns in simulation, and
the sign-off reports "period_ns is 0.909; the runs applied 0.91 ns". At
1.0 ns a rising edge of ``clk`` follows every rising edge of ``clk_csr`` by
130 ps. At 0.910 ns that offset is 725, 365, 5, 555 and 195 ps in five
successive ``clk_csr`` cycles, and each of the five grows by 20 ps every five
cycles, so the offset passes through all 91 values on a 10 ps grid every
364 ns. At exactly 0.909 ns the five would move by 2 ps instead. A two-clock
Verilator model with the testbench's clock processes printed these offsets.
The shortest runs (``errors``) last about 1.4 us, so every run passes
through all 91 offsets at least three times.

The testbench counts its reset lengths in cycles of each domain's clock. Its
minimum-length cases hold ``rst_n`` low for 4 ``clk`` cycles (3.6 ns at this
period) and ``rst_csr_n`` for 4 ``clk_csr`` cycles (16 ns). Besides the reset
at start-up (over 20 ns), its other core resets last 5, 6 or 48 cycles, and a
random 4 to 12 in the random runs. The Resets section of *Interface of
ide_tx* gives 11 ns (12 ``clk`` cycles) as C0's minimum for ``rst_n`` and
16 ns for ``rst_csr_n``, so the 4-cycle core resets lie below C0's minimum.

Sign-off checks
---------------

You can repeat the sign-off's function checks from the repository's root:

.. code-block:: text

   signoff run signoff/ide_tx_c0.toml -j 4 --only design,bench,coverage,mutants --out build/signoff/c0_function
   signoff run signoff/ide_tx_c0.toml --only lock --out build/signoff/c0_lock

The first gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 79 s
   PASS  mutants      2 of 2 items passed, 258 s
           note: survivor 20 (all): rtl/ide_ram_ctrlog.sv:12: u_counter_alloc.read_counter_q[18] stuck at 0 at pin wd_in of u_replay_log.u_counter_log.u_ram
           note: survivor 93 (control): rtl/ide_rekey_port.sv:80: bit 1 of a constant inverted in 'if (rst) begin', in the logic of u_rekey_port.state_q (Yosys's $mux, pin B, bit 1 of 2)
           note: survivor 96 (control): rtl/ide_framer.sv:189: 'rekey_stream_next == f_stream_q' stuck at 0 in 'f_rekey_match_q <= rekey_stream_next == in_stream;', in the logic of u_framer.f_rekey_match_q
   figures: bench_cycles_per_64_beats=64 bench_first_beat_latency=16 bench_hold_depth=12
   SIGNOFF PARTIAL ide_tx_c0 (not signed off): 4 passed; not run: lock, gatesim, ...

The lock check passed its three items (no locked file missing or changed, no
pending row off the locked list, every locked limits file of this name
included). The bench check's items include "rst_n is low for 0.141 to 11.4%
of a run". Every run's command line in ``build/signoff/c0_function/bench``
ends in ``+period_ns=0.909``.

Bench from zeros and random starts
----------------------------------

``tb/run.sh`` takes its period from ``PERIOD_NS`` and passes it to every run
as ``+period_ns``, so you can run what ``make bench`` runs at C0's period with

.. code-block:: text

   PERIOD_NS=0.909 bash tb/run.sh

This builds both Verilator models and makes 81 runs: the twelve runs of the
sign-off's list and random seeds 5, 6, 27 and 39 from zeros, then the same 16
runs from Verilator seeds 1 to 3 and from all ones, and ``long_counter`` from
zeros. It writes ``build/bench``, which was then moved to ``build/c0_bench``
to keep it apart from the 1.0 ns runs. Every log names "core clock 0.909 ns".
The script ended with "total 69.74 s" and exit code 0, after 4 min 21 s with
the two builds.

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off bench, zeros
     - Zeros
     - Seed 1
     - Seed 2
     - Seed 3
     - Ones
   * - ``workload``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``backpressure``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``single_stream``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``gaps``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``replay``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``rekey``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``masks``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``resets``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``registers``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``errors``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``random:1``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``random:2``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``random:5``
     - not in the list
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``random:6``
     - not in the list
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``random:27``
     - not in the list
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``random:39``
     - not in the list
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``long_counter``
     - not in the list
     - pass (16.4 s)
     - not run
     - not run
     - not run
     - not run

``resets`` from zeros shows the cases that C3 is about, each followed by a
register check that matched:

.. code-block:: text

   [221 ns] resets: both resets at minimum length
   [925 ns] resets: core reset after beat 5 of a flit, with traffic on every port
   [1327 ns] resets: reset acted after 9 beats of the flit, 7 dropped for resynchronization
   [1905 ns] resets: register-port reset alone during traffic
   [2845 ns] resets: core reset swept over a register access
   [8809 ns] resets: long core reset swept over a read, functional and test mode
   [16281 ns] resets: 32 reads done with test_mode 0
   [23757 ns] resets: 64 reads done with test_mode 1

Figures against A0
------------------

The 1.0 ns column is from A0's sign-off on run a0_r9, whose report lists the
same digests of the RTL and testbench as these runs used.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 ns (A0)
     - 0.909 ns (C0)
   * - Bench runs passed (sign-off list)
     - 12 of 12
     - 12 of 12
   * - Bench runs passed (``tb/run.sh``, every start)
     - (not part of that run)
     - 81 of 81
   * - Cycles per 64 beats
     - 64
     - 64
   * - First-beat latency (cycles)
     - 16
     - 16
   * - Line coverage
     - 100% (637 of 637)
     - 100% (637 of 637)
   * - Branch coverage
     - 100% (307 of 307)
     - 100% (307 of 307)
   * - Mutants caught, all
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)
   * - Mutants caught, control
     - 90% (18 of 20, 1 equivalent)
     - 90% (18 of 20, 1 equivalent)
   * - Survivors
     - 20, 93, 96
     - 20, 93, 96

The three survivors are the ones that *Known weaknesses of ide_tx* lists
Their reasons there (a counter above 2^18, a reset state that acts
only inside the clear walk, a held beat that may leave a cycle earlier) do
not involve the clock period.

Not checked
-----------

- The gate-level runs (the sign-off's ``gatesim``) were not run, because
  C0's flow had not yet written a netlist when these checks ran. They are the
  other half of row C3 and run with the whole sign-off of C0.
- The mutant runs repeat only the sign-off's twelve runs, so whether
  ``long_counter`` still catches survivor 20 at 0.909 ns was not checked.
- The testbench waits up to 800 ``clk_csr`` cycles for an acknowledge and
  does not time a register access, so the time of an access in ns at this
  period was not measured.
- No directed case holds ``rst_n`` for C0's minimum of 11 ns. The sweep of
  a core reset over a register access uses 4 cycles, accepts ``SCRATCH`` at
  0 or at the written value, and waits 132 cycles before the next access, so
  its pass does not show whether an access was carried out a second time
  after the reset, which is the case that sets C0's longer minimum.
- Simulation applies 0.910 ns, not 0.909 ns, for the rounding given above.
