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

What has not been run
---------------------

The stage has not been run on B0's database with the fix. Its timing,
``make d0-wires`` on the real DEFs, the sign-off of D0 and the time that
the copies and the comparison take on 89 nets are all unchecked. The whole
of ``eco/d0/eco_d0.tcl`` was read command by command with ``info complete``
(205 commands), and its new steps ran only as sourced into the
reproduction.

Check on B0's database
----------------------

Once B0's ``6_final.odb`` exists, run the stage on it from a checkout that
has this change, then compare the wires and the rule nets with B0's.
B0's database is taken here from ``/var/cache/ide_tx/rel``:

.. code-block:: sh

   B0=/var/cache/ide_tx/rel/build/eco/ide_tx/b0/results
   D0=build/eco/ide_tx/d0
   make -j1 -f eco/d0/eco_d0.mk eco RUN=ide_tx START=$B0/6_final.odb
   grep -E 'held nets have their own wires|keeps the router' $D0/logs/6_eco_d0.log
   python3 eco/d0/wires.py $B0/6_final.def $D0/results/6_final.def \
     --touched $D0/reports/d0_touched_nets.txt \
     --keep clk --keep eco_clock_port_net48123 --keep clknet_0_clk \
     --window 0 152900 27700 176040 --report $D0/reports/d0_wires.txt
   rule_nets() {
     awk '/^NETS /{n=1} /^END NETS/{n=0} n' "$1" |
       awk 'BEGIN{RS=";"} /NONDEFAULTRULE/{gsub(/[ \t\n]+/, " "); print}' |
       awk 'NR==FNR{touched[$1]; next} !($2 in touched)' $D0/reports/d0_touched_nets.txt - | LC_ALL=C sort
   }
   rule_nets $B0/6_final.def > /tmp/b0_rule_nets.txt
   rule_nets $D0/results/6_final.def > /tmp/d0_rule_nets.txt
   for def in b0 d0; do
     echo "$def: $(wc -l < /tmp/${def}_rule_nets.txt) untouched nets with a rule, $(grep -o ' TAPER ' /tmp/${def}_rule_nets.txt | wc -l) TAPER"
   done
   cmp /tmp/b0_rule_nets.txt /tmp/d0_rule_nets.txt && echo "rule nets: B0 and D0 the same, rule marks included"

The fix holds when all of the following are seen:

- the log has ``eco-d0: 89 of 89 held nets have their own wires back, rule
  marks included`` and no ``keeps the router's wire`` line
- ``wires.py`` reports ``nets with new rule marks alone (TAPER), same shapes
  0``, the three held nets unchanged and ``wires: PASS``
- both DEFs have 89 untouched nets with a rule and the same ``TAPER``
  count, and the last line reads ``rule nets: B0 and D0 the same, rule
  marks included``

The stage's own timing in ``d0_counts.txt`` should match run d0_r1's,
since the drawn metal is the same.
