Run a0_r7: ``make signoff`` from a clean checkout, with B0's route kept
======================================================================

This run is the first ``make signoff`` of both revisions from a clean
checkout: a fresh clone with an empty ``build/`` and an empty ``HOME``, started
at 19:11 on commit 6b74dbd. Three commits that change only stage b0 (eco/,
B0's sign-off configuration and a test) were pulled into the clone while its
flow stage ran, before its a0 stage began; the last of them is 1e6ed67. No
input of the flow stage differs between 6b74dbd and 1e6ed67, and stage a0
runs the same steps as before (every change is behind a setting that only
stage b0 turns on), which the identical A0 database below confirms.

Why B0 missed on run a0_r6_close
--------------------------------

B0's repair on run a0_r6_close was read again before its route (the same
script cut before the detailed route, on A0's final database, 4 threads: it
added the same 1,327 cells) and compared with its routed result, endpoint by
endpoint and pin by pin.

.. list-table:: Routed minus estimated, B0 of run a0_r6_close
   :header-rows: 1

   * - Figure
     - Items compared
     - Worst loss
     - 1st percentile
     - Median
     - 99th percentile
   * - Hold slack at FF (endpoints under 40 ps)
     - 13,296
     - -16.5 ps
     - -5.8 ps
     - 0.0 ps
     - \+1.3 ps (95th)
   * - Transition at SS (pins over 60 ps), routed / estimated
     - 47,299
     - 1.39
     - 0.97 (5th)
     - 1.00
     - 1.06

The ten hold misses were estimated at +6.1 to +10.5 ps and lost 6.4 to
14.6 ps in the route. The worst, ``u_ghash.row_h2_q[49]/QN`` to
``u_ghash.writeback_a_q[32]/SI`` at FF, has no cell between the flops; its
clocks arrived within 0.7 ps of the estimate (221.95 and 263.52 ps before,
221.25 and 262.93 ps after), but the flop's output delay fell from 48.5 to
36.9 ps. ``repair_design`` had split that output's net (the flop drove a
90.2 ps edge), and the repair read only the start's SPEF: the split net kept
the whole net's old annotation, and the nets that the repair added had no
wire at all. The same hid transition: the new net at ``port_buffer_6748104/A``
read under 60 ps and came out of the route at 114.1 ps. The other misses over
90 ps lay on unchanged long wires (``place40674/A`` 73.3 to 101.8 ps,
``_066704_/A`` 80.5 to 102.8 ps) that the full route laid again elsewhere.

Fixes in stage b0
-----------------

Each fix is behind a setting of stage b0 in ``eco/eco.mk``.

- *Estimates of changed nets* (``ECO_ESTIMATE_EDITS``): every net is
  estimated from placement, the start's SPEF replaces the estimate on every
  net, and each net whose pins changed since the start is estimated again.
  The resizer then estimates again each net that it changes. Cell swaps made
  outside the resizer (``replace_cell``) are followed by the same reading,
  since the estimator otherwise stops with EST-0104. The repair, cut before
  its route, now reads that flop output at 35.6 ps and puts hold buffers on
  both worst paths (+15.2 and +7.2 ps); it adds 1,362 cells.
- *Incremental route* (``ECO_FULL_ROUTE=0``, ``ECO_DROP_NETS``): the wires of
  unchanged nets are kept. The incremental route had stopped four times with
  DRT-1231 in its third pass, on ``u_ghash.g_copy[2].key_copy_q[57]/SI`` and
  ``u_ghash.writeback_b_q[77]/D``. Both are M2 pins of SDFHx1, the kept M2
  wire ended on them, and a global-routing cell line (570 nm pitch) crosses
  both pins: the router cuts kept wires at its workers' edges, which lie on
  those lines, and a cut end on a pin whose access points all lie in the
  neighbouring worker stops it. ``eco/access_risk.py`` lists each net with a
  planar wire over one of its pins on the pin's layer where a cell line
  crosses the pin: 2,845 nets of the flow's database of run a0_r6, both nets
  above among them, and 2,834 of A0's final database (SDFHx1 SI 1,083, SE
  613, D 451, SRAM pins and four clock-gate clock pins). Stage b0 drops their
  wires with its own. A stop with DRT-1231 still falls back to the full route.
- *No clock flavor swaps in B0* (``ECO_CLOCK_SKEW=0`` in ``eco/vt_fix.tcl``):
  B0's frozen table then excepts only the clock port's buffer, which the
  repair resizes.
- *Second round*: the same script on the first round's routed result, with
  its extracted SPEF, 3% of transition margin, 2 ps of hold margin and what
  is left of the 3% allowance; it routes only if it changed something. On
  run a0_r6_close's B0 (at 10% and 5 ps) its repairs, before a route, found
  90 pins and 58 endpoints and left none over 90 ps or under 5 ps of hold by
  their estimates, with 205 cells.

Results
-------

The run's steps, from ``build/signoff/times.txt`` and the stage logs (12
threads in the repair stages, 8 in the flow):

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - flow
     - 19:11 to 21:19 (2 h 08 min)
     - DEF and netlist equal to run a0_r6's, byte for byte; the SDC
       differs only in the order of the macros' derate lines
   * - a0 stage
     - 21:19 to 22:25 (66 min, route 54 min)
     - DEF and netlist equal to those of revision A0 of run a0_r6_close,
       which was signed off there
   * - b0, first round
     - 22:25 to 23:38 (73 min, route 61 min)
     - routed clean in five passes (7,041, 736, 490, 14 and 0 violations)
       with no DRT-1231; five pins over 90 ps, no hold or setup miss
   * - b0, second round
     - 23:38
     - stopped at its budget line (below)
   * - b0 flavor swaps
     - 23:40 to 23:43
     - four drivers to LVT, no pin over 90 ps
   * - sign-offs
     - 23:44 to 00:31 (47 min)
     - SIGNOFF PASS for both

B0's first round, as its counts report gives it:

.. code-block:: text

   [INFO RSZ-0038] Inserted 1114 buffers in 627 nets.
   [INFO RSZ-0032] Inserted 248 hold buffers.
   eco: 2834 nets listed in .../build/eco/ide_tx/b0/access_risk.txt
   eco: 75 start cells changed, wires of 3707 nets removed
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

The five pins over 90 ps (worst ``place39808/A``, 100.6 ps, 80.5 ps in A0
with B0's limits) lay on four two-pin wires driven by RVT buffers. The
repair had resized one of the four drivers; the other three wires are exactly
as routed in A0, and what slowed their edges (the driver's input edge or the
new wires beside them) was not traced. The second round's budget line then read the
report's ``start cells moved`` line as a second start count and stopped
``make signoff`` (commit 512e71e reads the count exactly). Rather than a
second round with an hour's route, ``eco/vt_fix.tcl`` gained a swap of such
a driver from RVT to LVT, kept only where the edge gets faster and no setup
or hold endpoint fails, and was run on the first round's result with ``make
-f eco/eco.mk eco-vt-fix STAGE=b0`` (commit 512e71e), which also wrote the
GDS:

.. code-block:: text

   vt_fix: place39809 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L
   vt_fix: place39809 edge 100.6 -> 0.0 ps
   ... place35071 (94.1 ps), place35063 (92.3 ps), place33861 (91.3 ps)
   flavor swaps for edges  4
   setup WNS (ps)               11.3       11.3
   hold WNS (ps)                 4.1        4.1
   slow-edge drivers                          0

With no miss left by the ECO's timer, the second round of the committed
recipe (no margins) has nothing to mend and would skip its route; it was not
run here.

.. list-table:: Revision B0, run a0_r6_close against run a0_r7 (ECO's timer, SS and FF)
   :header-rows: 1

   * - Figure
     - a0_r6_close
     - a0_r7
   * - Cells added
     - 1,327 (1.70%)
     - 1,362 (1.74%): 1,114 transition, 248 hold
   * - Cells resized
     - 75 (1 clock buffer) and 4 clock buffers to RVT
     - 75 (1 clock buffer) and 4 drivers to LVT
   * - Route
     - whole block, 71 min
     - 3,707 nets, 61 min, 2,834 of them for access
   * - Pins over 90 ps
     - 15 (worst 114.1 ps)
     - 0
   * - Hold WNS at 10 ps uncertainty
     - -7.6 ps (10 endpoints)
     - +4.1 ps
   * - Setup WNS
     - +9.2 ps
     - +11.3 ps

Sign-off
--------

Both sign-offs ran side by side, each at ``-j 6`` after the project's own
checks (``make -j2 -k signoff-a0 signoff-b0 RECORD=--record`` in the clone at
commit 2341f65, which empties ``signoff/pending``). The own checks passed on
both databases (scan flush, reset X-check, targets).

.. code-block:: text

   SIGNOFF PASS ide_tx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ide_tx_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

   ide_tx_b0 slack    setup/func/SS 0.019029 ns, ing_tvalid to u_ing_skid.port_count_q[2]$_SDFFE_PP0P_/D
   ide_tx_b0 slack    hold/func/FF 0.002969 ns, ing_tuser[10] to u_ing_skid.g_entry[0].entry_q[139]$_DFF_P_/D
   ide_tx_b0 slack    hold/func/TT 0.005408 ns, ing_tlast to u_ing_skid.g_entry[0].entry_q[128]$_DFF_P_/D
   ide_tx_b0 electrical slew/func/SS 0 pins over; worst clkbuf_0_clk/A 0.08925 ns (at most 0.09)
   ide_tx_b0 frozen   ports, logic, clock_tree, pins, pin_order, outline, V7 to M9: 0 changes
   ide_tx_b0 frozen   listed: 0 frozen.except names that match no change

A0's figures equal those of run a0_r6_close, as its database does. Its rows
in ``runs/signoff.csv`` are unchanged, and B0's rows are new.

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

What did not run or was not checked: B0's second round (its budget line
stopped, and after the flavor swaps it had nothing to mend by the ECO's
timer); a release run (``--release``); and ``make signoff`` in one piece.
The whole took 5 h 20 min from 19:11 to 00:31, with six minutes at 23:38 to
mend the budget line.

Views
-----

``make views`` in the same clone after the sign-offs (00:36 to 00:48) wrote
every view of both revisions: GDS, the notched LEF, netlists, Liberty and
SPEF at SS, TT and FF (one corner to a session), and the SDC of each mode.
The notch check passes on both abstracts:

.. code-block:: text

   notch: check_placement passes with u_probe in the notch
   notch: PASS, a cell is placed legally in the notch of .../build/views/a0/ide_tx.lef
   notch: PASS, a cell is placed legally in the notch of .../build/views/b0/ide_tx.lef

An earlier attempt at A0's views beside B0's route was stopped by the kernel
for lack of memory at the notch check.
