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

@C0_SIGNOFF@
