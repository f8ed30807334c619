Release 1.3
===========

Release 1.3 corrects the own clock-tree slew check, gives the core reset of
A0 and B0 its true minimum length as an erratum, and builds revision C0 once
from a clean checkout. The layouts of A0, B0 and C0 are unchanged.

C0 from a clean checkout
------------------------

``make signoff-c0`` ran alone, at the pinned 10 threads, in a clean clone of
commit 7874653 (no input of the flow or closing stage changed after it):

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
   * - flow, RTL to GDS
     - 06:31
     - 2 h 0 min (detailed route 1 h 12 min, peak 32.0 GB)
   * - closing stage
     - 08:31
     - 1 h 30 min
   * - own checks, drop-in check and sign-off
     - 10:01
     - 58 min
   * - total
     -
     - 4 h 28 min, within the five hours aimed at

A sign-off of A0 ran beside the closing stage's route for part of that time.
The final DEF and netlist equal run c0_r1's byte for byte, so run c0_r1's
database stays C0's release layout and its figures stand:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (clean build and run c0_r1)
   * - ``build/eco/ide_tx_c0/c0/results/6_final.def``
     - ``52c396ef0ac9925df197427e63b52285969d9019c042c928f19920b5d5bb4821``
   * - ``build/eco/ide_tx_c0/c0/results/6_final.v``
     - ``2f5ea1e8150a3edeaf400db1295aa3251b12a3dd943ca432088f9d00db8da465``

The flow's own DEF and netlist are equal to run c0_r1's as well. Its sign-off
gave ``SIGNOFF PASS ide_tx_c0: 29 passed`` (record among them), and the drop-in
check passed. The own checks in that run were those of commit 7874653, before
the correction below.

The scan-crossings target of ``flow/views.mk`` on run c0_r1's database (the
same layout) gave setup +267.4 ps and hold +661.5 ps at SS in both scan modes.

A0 and B0
---------

Run a0_r9's databases still equal release 1.0's DEF and netlist digests
(*Release 1.2*). From a clone of commit a4c4e63 (bench with the new reset
cases, corrected own check) beside the locked specification,
``signoff run --release -j 4`` gave:

.. code-block:: text

   SIGNOFF PASS ide_tx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ide_tx_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

A first release run of A0, started beside C0's closing-stage route, failed
only the routing check, whose rule tool the kernel stopped for memory
(``openroad exited with -9``). It was run again once the route had ended.

The corrected own clock-slew readings of all three revisions are in
*Clock-tree slews with the routed wires*. The full own checks (scan flush,
reset X-check) at the release commit, and C0's release run at it, were not
run in this release.
