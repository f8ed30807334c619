Release 1.2
===========

Release 1.2 adds revision C0, the 1.1 GHz speed grade of ``ide_tx``, built
from the RTL of A0 and B0 by its own flow settings, constraints, closing
stage and sign-off configuration. Revisions A0 and B0 stay as released.

A0 and B0 as released
---------------------

Release 1.0's DEF and netlist of each revision are the reference for every
later rebuild. Their SHA-256 digests, read from run a0_r8's results (the
release run of release 1.0), are:

.. list-table::
   :header-rows: 1

   * - Revision
     - File
     - SHA-256
   * - A0
     - ``build/eco/ide_tx/a0/results/6_final.def``
     - ``be9a4299d20136df2508e82308d9ee5212ca72d94bf08ad36ac1828a8158f068``
   * - A0
     - ``build/eco/ide_tx/a0/results/6_final.v``
     - ``85daf25897fe8bf06dd3c3670979d6e3fbbe448d0336051cad21131aaea1378c``
   * - B0
     - ``build/eco/ide_tx/b0/results/6_final.def``
     - ``4c8182c7479be2d41ddc5dd6a019b20f7210875468b3abac23195a6a3a08e839``
   * - B0
     - ``build/eco/ide_tx/b0/results/6_final.v``
     - ``9dc210e23df58327bade212ffeb401f2cedfc10cec1fb4794c3ec5a7dc5247f6``

Run a0_r9 (release 1.1) rebuilt the same four files; their digests are
equal to these. You can compare a rebuild with ``sha256sum`` on the four
paths after ``make signoff``.

Revision C0
-----------

C0 is built by ``flow/c0.mk`` (C0's settings in ``flow/ide_tx_c0/``, its
constraints ``constraints/ide_tx_c0.sdc``) and closed by ``eco/c0.mk``. The
runs of this release, each in its own record:

- *C0 starting paths*: B0's signed-off database timed with C0's clock and
  budgets, the list that C0's placement was read against (row C4).
- *C0 function checks at 0.909 ns*: the bench, coverage and mutants at the
  0.909 ns period, and the 81 runs of ``make bench`` from zeros and random
  starts there (row C3).
- *Drop-in check of revision C0*: the footprint check and the runs that show
  it passing on A0 and C0 and failing on a moved pin.
- *Run c0_r1*: the layout, its failed attempts, the closing stage and its
  times (row C1).

Layout of C0
~~~~~~~~~~~~

C0 is built from A0's RTL as a drop-in for A0's slot. Its layout
(*Run c0_r1*) keeps A0's outline, notch, the 875 signal pins on their layers
and tracks, the M8 and M9 mesh and its bump points, all checked against a table taken from A0's database (``make
c0-dropin``). Its constraints scale every external delay of A0 by 0.909 and
carry B0's 10 ps of hold uncertainty and 90 ps transition limit. Timing B0's
signed-off database with them first (*C0 starting paths*) showed 185
endpoints failing by up to 34.1 ps, 169 of them from the mask, egress and
ingress ports. C0's own placement met within 12.4 ps before the tree, the tree
was built to 80 ps at SS at every clock pin with the clock port's wire
buffered (worst 72.9 ps before detailed routing, 71.8 ps after the closing
stage), and the flow routed the block clean. The closing stage then mended
five edges over 90 ps with six cells and an incremental route of 2,947 nets.
SLVT entered only through the repair's flavor swaps: 194 of 82,719
standard cells (0.23%). The bench, coverage and mutants pass at the
0.909 ns period (*C0 function checks at 0.909 ns*).

Figures for C0 are from run c0_r1 at commit 56b2dc4: its sign-off
(``signoff run signoff/ide_tx_c0.toml -j 8 --record``, report in
``build/signoff/ide_tx_c0``), its own checks (``build/own/c0``,
``build/own/c0_shift``, ``build/own/c0_capture``), the closing stage's counts
(``build/eco/ide_tx_c0/c0/reports/c0_counts.txt``) and *C0 function checks at
0.909 ns*.

Sign-off of C0
~~~~~~~~~~~~~~

On run c0_r1's closed database, built by the flow and closing-stage scripts
of commit c795995, ``signoff run signoff/ide_tx_c0.toml -j 8 --record``
with the configuration of commit 9302cbf (unchanged since; the record it
wrote is committed at 56b2dc4) gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 457 s
   PASS  slack        54 of 54 items passed, 461 s
   PASS  clocks       24 of 24 items passed, 1553 s
   PASS  routing      5 of 5 items passed, 1567 s
   PASS  gatesim      24 of 24 items passed, 1570 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ide_tx_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures: setup +20.0 ps at SS (the scan-in wire of chain 6; the
functional ports +27.0 ps from ``ing_tvalid``), hold +3.9 ps at FF with 10 ps
of uncertainty, shift and capture +267.4 ps setup and +3.9 ps hold with no
exception between the clocks, worst transition 86.6 ps against 90, clock
pins 48.1 ps at TT, port-register skew 29.9 ps, IR drop 2.20% with 5.5 mW
for each SRAM, 136.8 mW on the workload at 1.1 GHz, DRC 0, and 24 of 24
gate-level runs at 0.909 ns.

The own checks on the same database (``make own-checks`` with C0's
constraints, ``own-targets`` with the scan constraints in ``shift`` and
``capture``, and ``make c0-dropin``) pass:

.. code-block:: text

   targets: SLVT 194 of 82719 standard cells (0.23%, 0.19% of their area), limit 35%
   targets: hold buffers 6399, 466.9 um2 of 11114.6 um2 standard-cell area (4.20%), limit under 8%
   targets: slow corner: worst clock-tree slew 45.3 ps at clkbuf_macro_10/Y
   targets: fast corner: worst clock-tree slew 22.9 ps at clkbuf_macro_10/Y
   dropin: 875 of 875 signal pins match A0's, 875 in the input
   dropin: PASS

The closing stage's own reading of every clock input pin, with the stage's
SPEF, gives 71.8 ps at SS at worst (``clkbuf_4_6_0_u_hold_line...``, an input
of a tree buffer), where ``scripts/own/targets.tcl`` reads 45.3 ps at worst
over the tree's pins. Both are under the tree's 80 ps and the 90 ps limit.
Why the two readings differ was not examined.

These runs were made in the working checkout, on databases built stage by
stage as *Run c0_r1* records. A single ``make signoff-c0`` from a clean
checkout was not run; the flow's stages took 1 h 57 min at 10 threads and
the closing stage 83 min on a shared machine, and the sign-off 32 min at
``-j 8``.

Views of C0
~~~~~~~~~~~

``make views-c0`` wrote C0's views from the closed database into
``build/views/c0``: GDS, the abstract cut to the notched outline, Liberty and
SPEF at the three corners, netlist, and one SDC for each mode and corner.
The notch check rejected the uncut abstract and passed the cut one, and the
constraint check gave:

.. code-block:: text

   views_sdc: all 9 constraint files match the sign-off within 0.01 ps

The drop-in check on the cut abstract (``LEF=build/views/c0/ide_tx.lef
openroad -no_init -exit -threads 1 scripts/c0_dropin.tcl``) passed: the
outline, 875 of 875 signal pins and 124 of 124 straps match A0's; an
abstract carries no bump points.

Release run
~~~~~~~~~~~

From a clone of commit 56b2dc4 beside the locked specification, with
hard links to run c0_r1's databases, ``signoff run signoff/ide_tx_c0.toml
-j 10 --release`` gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ide_tx_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 is tagged ``v1.2``.

