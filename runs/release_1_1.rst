Release 1.1
===========

Release 1.1 corrects the hand-off of release 1.0 (tag v1.0) without touching
either layout. The RTL, the flow and the repair stages are those of release
1.0, so ``make signoff`` must rebuild revisions A0 and B0 with equal DEF and
netlist and sign them off again. What changed is the scan modes' constraints
and budgets, the hand-off SDCs and their check, the bench, and the documents.

Scan modes
----------

Cause. ``constraints/ide_tx_scan.sdc`` was read after ``constraints/ide_tx.sdc``
and created both clocks again at 5 ns. OpenSTA redefines a clock of the same
name in place, so the functional mode's exceptions between the clocks stayed
in force in ``shift`` and ``capture``. The effective constraints of release
1.0's capture mode (``timing/capture/SS/effective.sdc`` of run a0_r8) still
carry the three ``set_max_delay -ignore_clock_latency`` bounds and the three
``set_false_path -hold`` cuts, and the sign-off counted 4,720 excepted
endpoints. Hold between the clocks was therefore never timed in test, and the
port budgets of every port in those modes came from the functional SDC and a
0.35 ns fallback in the sign-off configuration.

Timing the scan modes with both clocks rising together and no exception
(``flow/lib/scan_crossings.tcl`` with a trial SDC, on run a0_r8's A0 and the
sign-off's extracted parasitics) showed why that matters:

.. code-block:: text

   capture SS min clk_csr -> clk
   u_csr_regs.u_sync_req.stage_q[0]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)  433.1  209.4 -223.7 (VIOLATED)
   u_csr_regs.scratch_q[15]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)        414.9  219.2 -195.7 (VIOLATED)
   capture FF min clk_csr -> clk
   u_csr_regs.u_sync_req.stage_q[0]$_SDFF_PP0_/D (DFFHQNx1_ASAP7_75t_R)  271.4  106.4 -165.0 (VIOLATED)

The ``clk_csr`` tree reaches its registers at about 80 ps at SS and the
``clk`` tree at about 380 ps, and the handshake's paths from the front end are
short, so hold from ``clk_csr`` into ``clk`` fails by up to 224 ps when both
clocks pulse together. The layouts are frozen, so the test procedure must
keep such pulses apart.

Fix. The specification (Clocks and modes, Test clocking) now states the
tester's procedure: a 5 ns cycle in which ``clk`` rises at 2.5 ns and
``clk_csr`` at 3.5 ns, in shift and in capture alike. A path from ``clk`` into
``clk_csr`` then has 1 ns and one from ``clk_csr`` into ``clk`` 4 ns, and hold
is timed between them like any other synchronous path. The scan SDC is now
read alone (plus ``eco/ide_tx_b0.sdc`` for B0). It creates the clocks with
their waveforms, sets its own drivers, loads, limits and derates, and has no
exception at all.

The port budgets follow from a stated tester model (specification, Port
budgets): inputs are applied at the start of the cycle and outputs strobed 2.0
ns into it, each within 0.25 ns. At the pins, inputs then change 2,250 to
2,750 ps after a ``clk`` edge and 1,250 to 1,750 ps after a ``clk_csr`` edge,
and outputs must be valid 750 ps and 1,750 ps before the next edge and hold
until 250 ps and 1,250 ps before it. The first submission of this release
timed those windows against the clock edge at the pin (``against = "pin"`` in
both sign-off configurations). The sign-off's lock check refuses that key in
a file that is not locked, because it moves how the locked budgets count
(see Lock check below). The scan budgets therefore count from the mean clock
arrival at the registers, as every other budget does, and each window is
widened by 500 ps on the side that the insertion delay shortens: an input's
minimum becomes 1,750 ps (``clk``) or 750 ps (``clk_csr``), and an output's
maximum 1,250 ps or 2,250 ps. That is at least as strict as the pin windows
for any insertion delay from 0 to 500 ps; the mean arrivals that the sign-off
took are at most 411 ps (the late arrival of ``clk`` at SS, B0). The same figures stand in the scan
SDC, which now calls ``at_mean_arrival`` like the functional SDC, and in both
sign-off configurations, whose 0.35 ns fallback now serves only the test
ports in the functional mode.

Result. Paths between the clocks with the new constraints, from ``make -f
flow/views.mk scan-crossings`` on run a0_r8's databases (slack in ps; shift
and capture give the same figures):

.. list-table::
   :header-rows: 1

   * - Check
     - Direction
     - Endpoints
     - A0 SS
     - A0 FF
     - B0 SS
     - B0 FF
   * - setup
     - ``clk_csr`` to ``clk``
     - 225
     - +3,522.1
     - +3,794.6
     - +3,524.8
     - +3,797.6
   * - setup
     - ``clk`` to ``clk_csr``
     - 33
     - +394.8
     - +642.8
     - +365.5
     - +631.5
   * - hold
     - ``clk_csr`` to ``clk``
     - 225
     - +776.3
     - +835.0
     - +767.6
     - +827.2
   * - hold
     - ``clk`` to ``clk_csr``
     - 33
     - +4,387.8
     - +4,227.5
     - +4,386.2
     - +4,225.0

B0's figures include its 10 ps hold uncertainty. The timing checks of the
sign-off on run a0_r8's A0 with the new configuration (``signoff run
signoff/ide_tx.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``)
all passed, with the scan modes' worst setup +394.8 ps (the 1 ns path into
``clk_csr``) and worst hold +1.7 ps at FF (a scan hop, as in ``func``), and
11 exceptions over 524 excepted endpoints, all of them in ``func``. On every
port path of the scan modes, with the budgets counted from the mean arrival,
the sign-offs of run a0_r9's databases at commit 90b07fa (Sign-offs at the
closing configuration, below) leave at least these slacks at any corner (ns;
from ``timing/<mode>/<corner>/sta.tsv`` of each sign-off, shift and capture
alike):

.. list-table::
   :header-rows: 1

   * - Revision
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - A0
     - 1.364 (SS, ``rst_n``)
     - 0.739 (``rst_csr_n``)
     - 2.519 (SS, ``scan_out[7]``)
     - 0.300 (FF, ``egr_tdata[56]``)
   * - B0
     - 1.362 (SS, ``rst_n``)
     - 0.734 (``rst_csr_n``)
     - 2.519 (SS, ``scan_out[7]``)
     - 0.295 (FF, ``egr_tdata[56]``)

With the budgets of the first submission, counted from the edge at the pin,
A0 had 1.771, 1.165, 2.932 and 0.514 ns. Each figure falls by the arrival that
the new constraints add or by what is left of the 500 ps widening, as
intended: 407.5 ps on input setup is the late arrival of ``clk`` at SS.

Hand-off constraints
--------------------

Cause. ``make views`` joined the project's constraint files into one SDC a
mode. Those files source the sign-off's SDC helper from its installed path and
take every port delay's reference register from ``at_mean_arrival``, so an
integrator's timer stops at the first ``source``, and with the helper
installed the port delays follow whatever layout is loaded.

Fix. ``flow/lib/views_sdc.py`` writes one file for each mode and corner of
each revision (``ide_tx_<mode>_<corner>.sdc``), with every external delay
resolved to a number against that revision's propagated and derated clock
arrival at the register that the sign-off picks, and keeps every comment and
written reason. ``make views`` then times each file in a plain ``sta``
session with only the views and the kit's Liberty, refuses any ``source``
outside the views, and compares every port path with the sign-off's within
0.01 ps. The arrivals used are listed in *Integration notes for ide_tx*,
Views. The check failed on release 1.0's ``ide_tx_func.sdc`` at its
``source`` of the helper, and on a copy of a new file with one delay 1 ps off
(313 setup paths). Every file of both revisions matched, first with the old
scan constraints and then with the new ones (*Hand-off constraints on the
databases of run a0_r8*).

Bench
-----

Three weaknesses that the README listed were closed in the bench alone; the
RTL and the mutant draw are unchanged.

* The counter-log mutant on counter bit 18 needs a counter past 2^18. The new
  run ``long_counter`` rekeys one stream after every flit for 65,536 rounds
  (2.03 million cycles, 25 s from zeros), then sends and replays flits from
  counter 2^18. With that one mutant applied by hand to a copy of the RTL it
  fails at the first replayed header (``counter 262144 is ...00000000,
  expected ...00040000``), and it passes on the RTL. It is too long for the
  sign-off's list, which every mutant repeats, so only ``make bench`` runs it,
  and the sign-off still counts the mutant as a survivor (96.7%, control 90%,
  as in release 1.0).
* ``MASK_LATE`` is now expected from the latest cycle at which a closing
  trailer can have reached the hold-line exit, counting every cycle in which
  the line may have stood still. On the bench as it stood, seeds 5, 6 and 39
  already passed, and seed 27 was the one that failed (``MASK_LATE 1/2..6``).
  Seeds 5, 6, 27 and 39 are now named runs. The sweep of random seeds 1 to
  200 passed 200 of 200 from zeros and 200 of 200 from random start seed 1.
  An RTL copy that counted every waiting cycle as late made test=masks fail
  (``MASK_LATE 228/3..3``).
* The mid-flit core reset of test=resets and test=registers now drops just
  after ingress takes beat 5 of a new flit, and the bench checks that ingress
  stops inside the flit, with at most three more beats taken, and that the
  rest of the flit (seven beats) is dropped. A reset moved after beat 13 makes
  the check fail (``did not act inside the flit``).

``signoff run --only bench,coverage,mutants`` passed on the new bench (12
runs, lines and branches 100%), ``tb/run.sh --random-start`` passed 64 of
64, ``make bench`` 81 of 81, and the gate-level runs of the sign-off passed
24 of 24 on run a0_r8's A0 and B0 netlists.

README
------

The hold-buffer row now gives each revision's hold buffers as a share of
standard-cell area, from ``scripts/own/targets.tcl`` on the release run's
databases: A0 5,362 buffers, 391.2 of 10,663.3 um2 (3.67%), B0 5,610 (248
added by the ECO), 409.4 of 10,778.4 um2 (3.80%). The README's picture is now
the placed design of run a0_r8's A0 by unit, drawn by ``make unit-picture``
(``flow/lib/unit_map.tcl`` and ``flow/lib/unit_picture.py``).

B0's second round on a B0 with misses
-------------------------------------

B0's second round (``ECO_ROUND2`` in ``eco/eco.mk``) had only run where
nothing was left to mend. It was started once, in a scratch copy, on run
a0_r8's first-round result with its four flavor swaps taken back by the new
``eco/vt_undo.tcl``, which reads the swaps from the vt_fix log and checks
each cell's master before it swaps it back:

.. code-block:: text

   vt_undo: place39809 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
   vt_undo: place35071 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_R
   vt_undo: place35063 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_R
   vt_undo: place33861 BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R
   vt_undo: slew violations 5, hold WNS 4.1 ps (0 failing), setup WNS 11.3 ps (0 failing)

That is the state that the first round's route left in run a0_r8: five pins
over 90 ps, the worst ``place39808/A`` at 100.6 ps. The second round's steps
then ran as ``eco/eco.mk`` defines them (``make -f eco/eco.mk STAGE=b0
RUN=round2 ECO_THREADS=4`` with a target that runs ``$(ECO_ROUND2)``), with
its budget of 880 hold buffers, from 11:13 UTC. Its repairs, on the extracted
SPEF of the unchanged nets and placement estimates of the ten changed ones:

.. code-block:: text

   eco: before slew violations 5, hold WNS 4.1 ps (0 failing), setup WNS 11.3 ps (0 failing)
   [INFO RSZ-0038] Inserted 5 buffers in 4 nets.
   eco: place33861 BUFx4_ASAP7_75t_R -> BUFx5_ASAP7_75t_R, worst load 91.3 -> 0.0 ps
   eco: 1 further driver swaps
   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-0098] No setup violations found
   eco: 1 start cells changed, wires of 2753 nets removed
   eco: 5 new cells

The repairs and the route preparation took 22 minutes, and the legalizer moved six cells by at most 9.9 um. Its
incremental route then started on the 2,753 nets (2,748 of them from
``eco/access_risk.py``). At four threads it reached 40% of its first pass
with 840 violations after 31 minutes, holding 29 GB, and was stopped at 12:12,
because a second route of that size does not fit beside the release run's
own routes (about 30 GB) on this 47 GB machine. A later start at four threads
(17:22) ended with the session at 60% of the second pass.

It ran to the end on 27 December from 21:17 UTC, alone on the machine but for
the CI check of this release, at eight threads (``ECO_THREADS=8``; the
release stages use 12), from the same start. The repairs were the same as
above (five buffers in four nets, ``place33861`` from ``BUFx4`` to ``BUFx5``,
one further driver swap, 2,753 nets rewired) and took 6 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - repairs, legalization, wires removed
     - 21:17 to 21:23 (6 min)
     - 5 cells added, 1 resized, 1 start cell moved
   * - pin access and track assignment
     - 21:23 to 21:30 (7 min)
     -
   * - detailed route
     - 21:30 to 22:39 (69 min; peak 31.8 GB)
     - 3,474, 475, 238 and 0 violations over four passes
   * - extraction and the second round's report
     - 22:39 to 22:41
     - slew violations 5 -> 1, hold WNS 4.1 -> 3.6 ps, setup WNS 11.3 ->
       11.2 ps, nothing failing
   * - flavor swaps (``eco/vt_fix.tcl``)
     - 22:41 to 22:42
     - none: the one pin left is the clock tree's root input, which the
       swaps leave alone
   * - GDS
     - 22:42 to 22:43
     -

.. code-block:: text

   max slew (the second round's own extraction, SS)
   Pin                                    Limit    Slew   Slack
   clkbuf_0_clk/A                         90.00   90.30   -0.30 (VIOLATED)

The round mended the five pins that it set out to mend, but after its route
of 2,753 nets (three clock-gate nets among them) the slew at the tree's root
input, on the clock port's net, rose from 89.3 ps in the delivered B0
(sign-off, SS) to 90.30 ps in the round's own report, 0.3 ps over B0's 90 ps
limit. Which of the rerouted wires raised it was not examined. The round had no means
left to mend it: the clock port's buffer is the only clock cell that stage b0
may resize, and its repairs ran before the route.

The sign-off of the result (``signoff run signoff/ide_tx_b0.toml -D
run=round2`` at commit 90b07fa in the scratch copy, 22:46 to 23:14) agrees:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 426 s
           fail slew/func/SS: 1 pins over; worst clkbuf_0_clk/A 0.0903 ns (at most 0.09)
           fail slew/shift/SS: 1 pins over; worst clkbuf_0_clk/A 0.0903 ns (at most 0.09)
           fail slew/capture/SS: 1 pins over; worst clkbuf_0_clk/A 0.0903 ns (at most 0.09)
   SIGNOFF FAIL ide_tx_b0 (not signed off): 28 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults

Every other check passed, frozen, routing, DRC, LVS, equivalence and
gate-level simulation among them, with setup +18.4 ps and hold +3.6 ps
(B0's 10 ps hold uncertainty in).

The delivered B0 is release 1.0's, and this result stays in the scratch
copy. The finding stays open in one respect: the second round has now
mended misses and routed clean, but it can leave a new edge on a net that its
own route disturbs, and nothing after the route can mend the clock port's
net. A next revision built from RTL should give the clock root's wire
margin under the 90 ps limit (the tree's root at 89.3 ps left 0.7 ps).

Run a0_r9
---------

Run a0_r9 is the release run. ``make signoff RECORD=--record`` started at
11:06 UTC from a fresh clone of commit d70b2b4 with an empty ``build/`` and
``HOME``, on a machine shared with the work above. The commits of this
release up to 2c1f1a2 change no input of the flow or of the repair stages
(``git diff d70b2b4 2c1f1a2`` touches none of ``rtl/``, ``flow/ide_tx/``,
``flow/config.mk``, ``flow/Makefile``, ``eco/``, ``constraints/ide_tx.sdc``,
``sim/``, ``scripts/`` or ``design.json``), and were pulled into the clone at
15:06, during the B0 ECO, so that its sign-offs read this release's
configuration, scan constraints and bench.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - flow
     - 11:06 to 13:49 (2 h 42 min; detailed route 1 h 44 min)
     - DEF and netlist equal to run a0_r8's
   * - a0 stage
     - 13:49 to 15:01 (72 min)
     - DEF and netlist equal to run a0_r8's A0
   * - B0 ECO, both rounds
     - 15:01 to 16:25 (84 min; route 7,041, 736, 490, 14 and 0 violations)
     - DEF and netlist, and the first round's DEF, equal to run a0_r8's B0;
       the same counts (1,362 added, 75 resized, 4 flavor swaps, nothing left
       for the second round)
   * - sign-offs
     - 16:25 to 17:11 (46 min, side by side)
     - SIGNOFF PASS for both
   * - release runs
     - 17:11 to 17:59 (48 min, side by side, beside ``make views``)
     - SIGNOFF PASS for both at the release bars
   * - ``make views``
     - 17:11 to 17:35 (24 min)
     - all 18 constraint files match the sign-off within 0.01 ps; notch
       check passes on both abstracts

.. code-block:: text

   SIGNOFF PASS ide_tx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ide_tx_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ide_tx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults            (--release)
   SIGNOFF PASS ide_tx_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults               (--release)
   ide_tx     setup_slack_ns=0.019365 hold_slack_ns=0.001725 setup_slack_shift_SS_ns=0.394812 excepted_endpoints=524
   ide_tx_b0  setup_slack_ns=0.019029 hold_slack_ns=0.002969 setup_slack_shift_SS_ns=0.365548 excepted_endpoints=524

Every figure that ``runs/signoff.csv`` records is the same as in run a0_r8
but ``excepted_endpoints``, which fell from 4,720 to 524 for both revisions,
since the scan modes no longer carry the functional mode's exceptions. The
own checks passed on both databases, with hold buffers at 3.67% (A0) and
3.80% (B0) of the standard-cell area.

The views of run a0_r9 equal run a0_r8's in their LEF, netlists and Liberty
files. The SPEF files differ only in their ``*DATE`` line, and the GDS files
in 1,074 bytes, which were not examined further (the flow's stream writes
date records). ``make views`` no longer writes ``ide_tx.sdc`` and
``ide_tx_<mode>.sdc`` but the constraint files of each mode and corner.
``.ci/run`` passed on a clean clone of commit 16a3e32 in 19 min, but that
clone lay outside the folder beside the locked specification, so its lock
check did not apply (Lock check, below).

Lock check
----------

The first submission of this release (commit b880593, tag ``v1.1`` at that
commit) failed CI in ``make ci``, in the lock check of both the function
checks and the early run:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets: signoff/ide_tx.toml

Cause. The scan budgets of both configurations set ``against = "pin"``
(Scan modes, above). The sign-off (version 1.6d) lets only a locked file set
that key. Every clone in which this release was checked before, run a0_r9's
included, lay outside the folder beside the locked specification, where the
lock check has nothing to compare and does not apply, so it was never run
there.

Fix. Commit 90b07fa drops the key: the scan budgets count from the mean
arrival, with the tester's windows widened by 500 ps on the side that the
insertion delay shortens (Scan modes, above; specification, Port budgets).
``signoff run signoff/ide_tx.toml --only lock`` fails on commit b880593 with
the line above and passes on 90b07fa, as does the same run of
``signoff/ide_tx_b0.toml``, from the working folder beside the locked
specification. The release runs below ran from such a clone too, so that
their lock check applies. The tag ``v1.1``, set at b880593 for the first
submission, which never landed, now stands at the closing commit of the
second.

Sign-offs at the closing configuration
--------------------------------------

The change touches only the scan constraints and the two sign-off
configurations, which no stage of ``make signoff`` before the sign-offs
reads (README, Status). The two sign-offs and the own checks of ``make
signoff`` (``make -j2 -k signoff-a0 signoff-b0 RECORD=--record``) were
therefore run again at commit 90b07fa on the databases of run a0_r9, in a
fresh clone whose ``build/`` held hard links to run a0_r9's ``build/flow``
and ``build/eco``. ``make signoff`` from a clean checkout of the closing
commit was not run again: it takes about six hours, and its earlier stages
would read the same files as run a0_r9's.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC, 27 December)
     - Result
   * - sign-offs and own checks
     - 19:39 to 20:29 (50 min, side by side)
     - SIGNOFF PASS for both; own checks pass; the record written equals
       ``runs/signoff.csv``
   * - release runs, from a clone beside the locked specification
     - 20:38 to 21:17 (39 min, side by side)
     - SIGNOFF PASS for both at the release bars, with lock and record among
       the passed checks
   * - views of both revisions (``flow/views.mk views`` for each, as ``make
       views`` runs it)
     - 20:38 to 21:05 (27 min, beside the release runs)
     - all 18 constraint files match the sign-off within 0.01 ps (largest
       difference 0.001 ps); notch check passes on both abstracts

.. code-block:: text

   SIGNOFF PASS ide_tx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ide_tx_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ide_tx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults            (--release)
   SIGNOFF PASS ide_tx_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults                 (--release)

The views equal run a0_r9's in their LEF, netlists, Liberty files and the
functional mode's constraint files. The scan modes' constraint files differ,
since they now carry the clock arrivals (``clk`` at 351.6 ps early and
407.4 ps late at SS on A0, 355.7 and 410.8 ps on B0).

The README's figures for A0 and B0 are from the databases of run a0_r9, the
release run of release 1.1 (``make signoff RECORD=--record`` from a clean
checkout of commit d70b2b4, whose databases equal run a0_r8's), signed off
again with the configuration of commit 90b07fa, which gave the same figures as
run a0_r9's own sign-offs. B0's ECO counts come from that run's reports
(``build/eco/ide_tx/b0/reports/b0_counts.txt``, ``b0_vt_fix.txt`` and
``b0_round2_counts.txt``), and the hold-buffer shares from
``scripts/own/targets.tcl`` in its own checks.

``.ci/run`` passed on a clean clone of commit de6278e, made beside the
locked specification as CI's own checkout is and run with an empty ``HOME``,
in 18 min, with the lock check passed in both its function checks and its
early run.
