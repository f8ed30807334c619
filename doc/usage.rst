Using the ide_tx repository
===========================

``ide_tx`` builds from its own checkout with the installed tools, and make
drives every step from RTL to the hand-off views. The flow, the checks and the
views write into ``build/``, a scratch folder that is never committed.

Continuous integration
----------------------

The test command, which CI runs through ``.ci/run``, is ``make ci``.
It runs the reference model's tests, ``signoff run signoff/ide_tx.toml --only
lock,design,bench,coverage,mutants``, the bench on the RTL from random and
all-ones register states (``tb/run.sh --random-start``), the flow through global
placement with its checks, ``signoff run --early`` on the placed database and the
floorplan check, and the same for revision C0 (``make c0-ci-place``: C0's flow
through global placement, ``signoff run signoff/ide_tx_c0.toml --early`` and the
drop-in check against A0's footprint), and for revision D0 (``make ci-d0``:
``signoff run signoff/ide_tx_d0.toml --only lock,design,bench,coverage,mutants``
on D0's patched copies, D0's reset cases from the random and all-ones
starts, and both handshake proofs), and E0's flow through global placement with
its early sign-off and D0's scan-enable check on that placed netlist, which must
pass with D0's scan constraints and fail with A0's. The random starts are Verilator seeds 1 to 3 and all ones, as
in the sign-off's gate-level simulation. You can start a single bench run from
one of them by name, for example ``tb/run.sh registers@seed2`` or
``tb/run.sh resets@ones``.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - What it does
   * - ``make bench``
     - builds the testbench with Verilator and runs its twelve runs and random
       seeds 5, 6, 27 and 39 from zeros, then from random seeds 1 to 3 and from
       all ones, and ``long_counter`` from zeros alone (about 25 s, too long for
       the sign-off's list, which every mutant repeats)
   * - ``make unit-picture``
     - draws the placed cells of revision A0 by unit, with SRAMs, notch and pin
       edges; ``PICTURE_ODB=`` names another database and ``PICTURE=`` the
       output (default ``build/pictures/units.png``)
   * - ``make -f flow/views.mk scan-crossings RUN=ide_tx VIEW_RESULTS=...
       VIEW_DIR=...``
     - reports the worst setup and hold between ``clk`` and ``clk_csr`` in both
       scan modes at each corner (``VIEW_OVERLAY=eco/ide_tx_b0.sdc`` for B0)
   * - ``make model``
     - runs the Murphi models (needs the Debian package ``rumur``; outside CI)
   * - ``make synth``, ``floorplan``, ``place``, ``cts``, ``route``, ``final``
     - the flow stage by stage, into ``build/flow/ide_tx``
   * - ``make signoff``
     - rebuilds the design to GDS, runs the a0 repair stage and the B0 ECO, then
       the sign-offs of A0 and B0 side by side, each with the own checks;
       ``RECORD=--record`` renews ``runs/signoff.csv``, and each step's times go
       to ``build/signoff/times.txt``
   * - ``make views``
     - writes the hand-off views of both revisions: GDS, the abstract LEF cut to
       the notched outline (checked in an empty parent), Liberty and SPEF at
       three corners, netlist, and the SDC of each mode and corner with its port
       delays written as numbers (checked against the sign-off's port slacks,
       so run ``make signoff`` first)
   * - ``make -f eco/eco.mk eco STAGE=a0`` or ``STAGE=b0``
     - one repair stage on the routed database of ``RUN`` (default ``ide_tx``)
   * - ``make signoff-c0``
     - builds revision C0 from RTL (``flow/c0.mk``, 10 threads, into
       ``build/flow/ide_tx_c0``), runs its closing stage (``eco/c0.mk``), its
       own checks in each mode, the drop-in check and ``signoff run
       signoff/ide_tx_c0.toml``; each step's times go to
       ``build/signoff/c0_times.txt``
   * - ``make c0-synth``, ``c0-place``, ``c0-cts``, ``c0-route``,
       ``c0-final``, ``eco-c0``
     - C0's flow stage by stage, and its closing stage
   * - ``make c0-dropin ODB=...``
     - compares a C0 database with A0's outline, pins, M8 and M9 straps and
       bump points (``flow/ide_tx_c0/a0_footprint.txt``)
   * - ``make views-c0``
     - C0's hand-off views, as ``make views`` writes A0's and B0's (it also runs
       at the end of ``make views``)
   * - ``make d0-sources``
     - copies ``rtl/`` and ``tb/`` into ``build/d0`` and applies
       ``eco/d0/rtl.patch`` and ``eco/d0/tb.patch`` (a file whose content is
       unchanged keeps its date)
   * - ``make d0-synth`` to ``make d0-final``, ``make d0-grt``
     - D0's flow (``flow/d0.mk``, 10 threads) into ``build/flow/ide_tx_d0``,
       from D0's RTL in B0's slot with the outline, pins, macros and grid of
       A0's footprint
   * - ``make eco-d0``
     - D0's closing stage on the routed database (``eco/d0_close.mk``, the
       repair of ``eco/repair.tcl`` with D0's constraints)
   * - ``make d0-scan-enable``
     - times ``scan_en`` to every SE pin of the scan flops and clock gates in
       shift and capture, setup at SS and hold at FF, one session each
       (``scripts/own/scan_enable.tcl``; ``ODB=`` names another database)
   * - ``make signoff-d0``
     - D0's flow, its closing stage, D0's own checks (the four-state reset
       check with both resets at their minimums and register accesses, scan
       flush, slews and shares in each mode), the scan-enable check, the
       drop-in check against A0's footprint, the reset cases from random
       starts, ``make formal-d0`` and ``signoff run signoff/ide_tx_d0.toml``;
       each step's times go to ``build/signoff/d0_times.txt``
   * - ``make views-d0``
     - D0's hand-off views, with the scan modes' constraints that time
       ``scan_en``
   * - ``make formal-d0``, ``make formal-released``
     - the handshake proof (SymbiYosys, abc pdr) on D0's RTL, which must pass,
       and on the released RTL, which must fail on
       ``no_execution_in_core_reset`` and, with that property alone, on
       ``no_second_execution``

Pictures
--------

``make unit-picture`` draws a database's placed cells by RTL unit. A gate
without a unit in its name is drawn in the unit whose registers or SRAMs it
feeds, or else in its drivers' unit. Besides revision A0 of run a0_r8 as
placed (``runs/pictures/a0_r8_placed.png``), the records keep pictures of
other layouts. The routed layout of the same revision is in
``runs/pictures/a0_r6_close_routed.png``, and revision C0's cells by unit in
``runs/pictures/c0_r1_final_units.png``.

Folders
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Content
   * - ``rtl/``
     - SystemVerilog RTL, one module per file
   * - ``sim/``
     - simulation models of the SRAM macros
   * - ``tb/``
     - the self-checking top-level testbench
   * - ``model/``
     - the reference model and the Murphi protocol models
   * - ``tests/``
     - the reference model's tests, unit benches, ``cases/`` (inputs the
       project writes)
   * - ``constraints/``
     - SDC for the functional and scan modes
   * - ``flow/``
     - the flow: settings, per-block floorplan, grid, scan, clock, routing
       scripts, hand-off views
   * - ``eco/``
     - the repair stages on the routed database: A0 closure, the B0 ECO, C0's
       closing stage, D0's and E0's closing stages, and in ``eco/d0/``
       revision D0's patches
   * - ``formal/``
     - the proof of the register port's handshake
   * - ``scripts/``
     - the project's own checks
   * - ``signoff/``
     - sign-off configuration, locked limits and the open items
   * - ``doc/``
     - specification, interface, integration notes, models, design review
   * - ``runs/``
     - the table of runs and the record of each run that decided something
