Run a0_r8: ``make signoff`` in one piece, and release 1.0
=========================================================

This run is ``make signoff RECORD=--record`` from a clean checkout of commit
33a9fe2, in one piece: a fresh clone with an empty ``build/`` and an empty
``HOME``, started at 01:01 and left alone to its end. No commit was pulled
into the clone, and no step was run by hand. The release runs
(``signoff run --release``) followed in the same clone on the databases that
it built.

Before the run, B0's second round was tried alone on run a0_r7's B0 (the
first round's routed result with its four flavor swaps, in a scratch copy):
it read the database with its extracted SPEF, found no pin over 90 ps and no
hold or setup miss, changed no cell and skipped its route, in seven minutes.
The run below repeats that step inside ``make signoff``.

Steps
-----

From ``build/signoff/times.txt`` and the stage logs (8 threads in the flow,
12 in the repair stages, ``-j 6`` for each sign-off):

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - flow
     - 01:01 to 03:15 (2 h 14 min; detailed route 1 h 26 min)
     - DEF and netlist equal to those of runs a0_r6 and a0_r7
   * - a0 stage
     - 03:15 to 04:25 (70 min; route of the whole block 57 min)
     - DEF and netlist equal to revision A0 of runs a0_r6_close and a0_r7
       (the GDS differs only in its header's date)
   * - b0, first round
     - 04:25 to 05:34 (69 min; incremental route 58 min, 3,707 nets)
     - routed clean in five passes (7,041, 736, 490, 14 and 0 violations),
       no DRT-1231; five pins over 90 ps by the ECO's timer
   * - b0 flavor swaps
     - 05:34 to 05:36
     - four drivers from RVT to LVT; no pin over 90 ps, no hold or setup miss
   * - b0, second round
     - 05:36 to 05:45 (with its flavor swaps and the GDS)
     - nothing to mend: no cell changed, no route
   * - sign-offs
     - 05:46 to 06:36 (51 min, side by side)
     - SIGNOFF PASS for both
   * - release runs
     - 06:37 to 07:18 (41 min, side by side)
     - SIGNOFF PASS for both at the release bars

B0's database equals run a0_r7's B0 but for one filler cell: the second
round places the filler again, and ``FILLER_620_2394`` beside the driver
``place39809`` (swapped to LVT) is now ``FILLERxp5_ASAP7_75t_L`` where it was
``FILLERxp5_ASAP7_75t_R``. The netlist is equal.

B0's counts, as its reports give them:

.. code-block:: text

   start cells            78077
   cells added            1362 (1.74%)
   cells resized          75 (1 clock buffers)
   start cells moved      29
   nets rewired           3707
                              before      after
   slew violations               440          5
   hold failing                    5          0
   hold WNS (ps)                -3.3        4.1
   setup WNS (ps)               14.5       11.3

   flavor swaps for edges  4            (b0_vt_fix.txt)

   b0 round 2: 1362 cells added in round 1, at most 880 hold buffers
   cells added            0 (0.00%)     (b0_round2_counts.txt)
   slew violations                 0          0
   hold WNS (ps)                 4.1        4.1
   setup WNS (ps)               11.3       11.3

Why four edges of B0 passed 90 ps after its route
-------------------------------------------------

Run a0_r7 left open why three of the four wires that B0's first round left
over 90 ps, routed exactly as in A0, became slower. ``eco/spef_coupling.py``
compares each wire's extracted net in A0's and B0's SPEF (run a0_r7's
``a0/results/6_final.spef`` and ``b0/results/6_round1.spef``, which this run
rebuilt unchanged):

.. list-table:: Net at each load pin, A0 against B0's first round
   :header-rows: 1

   * - Load pin (edge in B0)
     - Resistance
     - Total capacitance, A0 to B0
     - New coupling partner
   * - ``place39808/A`` (100.6 ps)
     - 1,139 ohm in both
     - 8.8 to 11.2 fF
     - ``net48483``, 3.7 fF
   * - ``_066607_/A`` (94.1 ps)
     - 1,246 ohm in both
     - 13.1 to 15.2 fF
     - ``net48464``, 4.0 fF
   * - ``_066601_/A`` (92.3 ps)
     - 1,816 ohm in both
     - 17.7 to 21.0 fF
     - ``net48741``, 5.1 fF
   * - ``hold43912/A`` (91.3 ps)
     - 1,688 to 1,937 ohm
     - 16.7 to 16.3 fF
     - none over 1.0 fF

A0's highest net number is ``net48138``, so each of the three partners is a
net that B0 added, routed along the unchanged wire. The ECO's timer
(OpenROAD's, reading the SPEF without keeping coupling) counts coupling
capacitance as capacitance to ground, so those wires gained 2.1 to 3.3 fF
(16 to 27%) without a change of their own. The fourth wire is one that B0
rewired (a hold buffer's input). The first round's 10% transition margin is
judged on estimates that cannot know the neighbours of a route still to
come; the flavor swaps mend what is left.

Sign-off
--------

``make signoff`` ran both sign-offs side by side, each at ``-j 6`` after the
project's own checks, with ``RECORD=--record``. The own checks passed on both
databases (scan flush, reset X-check, targets).

.. code-block:: text

   SIGNOFF PASS ide_tx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ide_tx_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

   ide_tx     slack      setup/func/SS 0.019365 ns (at least 0), ing_tvalid to u_ing_skid.port_count_q[2]$_SDFFE_PP0P_/D
   ide_tx     slack      hold/func/FF 0.001725 ns (at least 0), u_ghash.stage_q[88]$_DFF_P_/QN to u_replay_log.tag_write_seq[2]$_DFF_P_/SI
   ide_tx     electrical slew/func/SS 0 pins over; worst _066644_/A 0.1159 ns (at most 0.12)
   ide_tx     clocks     port_skew/func/SS/clk 0.034317 ns (at most 0.05); 0 of 1514 port registers over
   ide_tx_b0  slack      setup/func/SS 0.019029 ns (at least 0), ing_tvalid to u_ing_skid.port_count_q[2]$_SDFFE_PP0P_/D
   ide_tx_b0  slack      hold/func/FF 0.002969 ns (at least 0), ing_tuser[10] to u_ing_skid.g_entry[0].entry_q[139]$_DFF_P_/D
   ide_tx_b0  electrical slew/func/SS 0 pins over; worst clkbuf_0_clk/A 0.08925 ns (at most 0.09)
   ide_tx_b0  frozen     ports, logic, clock_tree, pins, pin_order, outline, V7 to M9: 0 changes
   ide_tx_b0  frozen     listed: 0 frozen.except names that match no change

Every figure in both ``report.json`` files equals run a0_r7's but the RTL
simulation's time, so ``--record`` left ``runs/signoff.csv`` unchanged. The
B0 sign-off counts 78 cells of A0 with another master: the repair's 75 and
three of the four flavor swaps (the fourth, ``place33861``, was resized by the
repair and then swapped, BUFx3 RVT to BUFx4 LVT).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Worst setup slack (SS)
     - +19.4 ps
     - +19.0 ps
   * - Worst hold slack
     - +1.7 ps (FF)
     - +3.0 ps (FF, 10 ps uncertainty)
   * - Worst transition (SS)
     - 115.9 ps (limit 120)
     - 89.3 ps (limit 90)
   * - Clock slew at TT
     - 55.2 ps
     - 55.3 ps
   * - Port-register skew at SS
     - 34.3 ps
     - 34.0 ps
   * - IR drop, worse rail
     - 2.01%
     - 2.01%
   * - Power, func workload
     - 124.1 mW
     - 124.2 mW
   * - Placed cells, cell area
     - 78,066, 10,663 um2
     - 79,428, 10,778 um2

The whole of ``make signoff`` took 5 h 35 min, from 01:01 to 06:36.

Release
-------

Both release runs ran side by side in the same clone, at ``-j 6`` each,
each with an ``--out`` of its own, on the databases that ``make signoff``
had just built and with ``signoff/pending`` empty:

.. code-block:: text

   signoff run signoff/ide_tx.toml -j 6 --release --out build/signoff/release_a0
   SIGNOFF PASS ide_tx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run signoff/ide_tx_b0.toml -j 6 --release --out build/signoff/release_b0
   SIGNOFF PASS ide_tx_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

At the release, record compares the run's figures with ``runs/signoff.csv``
(19 of 19 items pass on each), so it counts among the passed checks. Lock
does not apply in a clone outside the working folder, which has no locked
copy beside it; ``signoff lock`` in the working folder, whose ``signoff/``
equals the release commit's, gives LOCK PASS (0 of 1 locked files missing or
changed). Release 1.0 is commit 33a9fe2.

Views
-----

``make views`` in the same clone after the release runs (07:28 to 07:40)
wrote every view of both revisions. The LEF, the netlist and the Liberty
models at SS, TT and FF of both revisions equal those of run a0_r7 byte for
byte, and the notch check passes on both abstracts (after it has rejected
the uncut abstract, as it must):

.. code-block:: text

   notch: PASS, a cell is placed legally in the notch of .../build/views/a0/ide_tx.lef
   notch: PASS, a cell is placed legally in the notch of .../build/views/b0/ide_tx.lef
