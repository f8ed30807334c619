D0 clock nets and their non-default rule
========================================

Revision D0's ECO stage (``eco/d0/eco_d0.tcl``) holds the clock tree's
non-default rule off the 89 untouched nets that carry it while the detailed
router runs, and sets it again afterwards (*D0 ECO*, Routing). Run d0_r1
kept the shapes of those nets, but D0's DEF marks their segments ``TAPER``
(default rule) where B0's DEF has them under the rule. A later route on D0
would take them as default-rule wires.

Cause
-----

When it finishes, the detailed router writes the wire of every net in the
design back to the database, not only the nets that it routed. It skips
only nets whose wires are ``FIXED``. Each segment is encoded under the rule
that the net has at that moment (``io::Writer::updateDbConn`` in OpenROAD's
``src/drt/src/io/io.cpp``). With the rule held off, every segment of the
held nets comes back without it, and ``write_def`` marks it ``TAPER``.
Setting the rule on the net again afterwards does not change the encoded
wire. The router's reader also skips the rule entries of the wires that it
reads. With the rules left on, it would therefore write its own marks, not
B0's, and the segments that B0 tapers at the pins would come back under the
rule. That last point comes from reading the source and was not run.

Fix
---

Before the detailed route, the stage now copies each held net's wire into
a wire of the block that belongs to no net (``odb::dbWire_create`` on the
block, then ``append``). The router does not see such a wire, and the copy
keeps the encoding as it is, rule marks included. After the route, and
after the rules are set again, each copy is attached to its net in place of
the router's wire. This is done only where the router's wire has the same
paths, points, vias and patches as the copy, rule marks aside. A held net
that the router did move, for example after a DRT-1231 retry or an antenna
repair, keeps the router's wire and is named in the log. ``make d0-wires``
then fails on it, as before.

Reproduction
------------

B0's database was being rebuilt, so the stage's sequence was run on ORFS's
``gcd`` design in asap7 instead, routed by the stock flow at 2 threads
(``5_route.odb``). Its clock tree has two nets under the rule ``CTS_NDR_0``
(``clk`` and ``clknet_0_clk``) and four leaves without it. A script follows
the stage step by step. It adds an inverter and a latch on the nearest leaf
(``clknet_2_1__leaf_clk``), drops the wires of the four touched nets, routes
them globally in incremental mode, holds the rule off the two untouched
nets, runs ``detailed_route`` and sets the rule again. With the fix, it
sources the two new steps as cut from ``eco/d0/eco_d0.tcl``. A third run
also drops ``clknet_0_clk``'s wire after the copy is taken, as the DRT-1231
retry would, to exercise the fallback. The script and its results are kept
outside the checkout, in ``/var/cache/ide_tx/taper``.

.. code-block:: text

   repro: 4 nets to route: net36 clknet_2_1__leaf_clk repro_d repro_q
   repro: non-default rules held off 2 untouched nets: clk clknet_0_clk
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   eco-d0: 2 of 2 held nets have their own wires back, rule marks included

With the third run's dropped wire, the log reads:

.. code-block:: text

   eco-d0: clknet_0_clk was rerouted and keeps the router's wire
   [WARNING ODB-0062] This wire has no net
   eco-d0: 1 of 2 held nets have their own wires back, rule marks included

Without the fix, the first lines of ``clk`` in the DEF read
``+ ROUTED M4 TAPER ( 60 7500 0 ) ( 693 * )`` and
``NEW M3 TAPER ( 693 7479 ) ( * 7500 )``, where the start has no ``TAPER``.
The counts below are of ``TAPER`` in the DEF of each net that carries the
rule:

.. list-table::
   :header-rows: 1

   * - DEF
     - ``clk``
     - ``clknet_0_clk``
     - Held nets against the start
   * - Start (routed ``gcd``)
     - 4
     - 17
     - -
   * - Stage as in run d0_r1
     - 19
     - 46
     - same shapes, every segment ``TAPER``
   * - Stage with the fix
     - 4
     - 17
     - same text, rule marks included
   * - With the fix, ``clknet_0_clk``'s wire dropped
     - 4
     - 43
     - ``clknet_0_clk`` rerouted

``eco/d0/wires.py`` on the start and each result reports 2 nets with new
rule marks alone without the fix, and 0 with it. Both pass. The DEFs
with and without the fix are equal once the ``TAPER`` keywords are taken
out, so the fix changes nothing else.

On B0's database
----------------

The stage ran with the fix in ``make signoff-d0`` from a clean clone of
commit ccd3155, on B0's database of run a0_r10 (``make signoff`` at commit
4a78a1e, whose DEF and netlist digests equal release 1.0's). It took 21 min 54 s
at 8 threads, from 01:59 to 02:21 UTC. Its log reads::

   eco-d0: 89 of 89 held nets have their own wires back, rule marks included

and ``make d0-wires`` reads::

   nets with new rule marks alone (TAPER), same shapes  0
   held net clk: unchanged
   held net eco_clock_port_net48123: unchanged
   held net clknet_0_clk: unchanged
   wires: PASS

The 89 untouched nets with a rule have the same text in D0's DEF as in B0's,
rule marks included (928 ``TAPER`` marks in both files, all of them B0's own).
The cells, the 22 routed nets, the 17 nets with a new wire, the 4 neighbours
that the router moved and the stage's timing (setup +11.3 ps, hold +4.1 ps on
the stage's own estimate) are run d0_r1's. D0's netlist digest is run
d0_r1's (``9f7edb64...``). The DEF's digest changes from ``edf2186c...`` to
``3d0dc954...``, since the clock nets now carry B0's rule marks where d0_r1's
DEF marked every segment ``TAPER``.
