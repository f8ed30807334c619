Release 1.4
===========

Release 1.4 adds revision D0 (*D0 ECO*, *D0 bench*, *Handshake proof*) and
signs A0, B0 and C0 off again. Every revision gives SIGNOFF PASS from
``signoff run --release``. No input of A0's, B0's or C0's stages changed
since release 1.3 (commit 77bd65a): ``git diff 77bd65a`` over ``rtl/``,
``tb/``, ``sim/``, ``constraints/``, ``flow/``, ``design.json``,
``design_c0.json``, their three configurations and ``eco/`` outside
``eco/d0/`` is empty. The own four-state reset check gained D0's option
(``REGISTER_ACCESS=1``), which A0, B0 and C0 do not set. Their databases
are therefore not rebuilt, and the Makefile gained D0's targets.

Revision D0
-----------

D0 is B0's layout with the register port's handshake changed by a functional
ECO so that the core reset again needs only 4 ``clk`` cycles. D0 (run d0_r1,
*D0 ECO*) adds nine cells to B0's signed-off database (two synchronizer flops
and seven gates), moves and removes none, routes the 22 nets whose pins
changed, and keeps the clock root's wire's shapes. The handshake proof
(``make formal-d0``, *Handshake proof*) passes on D0's RTL and fails on the
released RTL (``make formal-released``). D0's bench runs its reset cases with
a 4-cycle ``rst_n`` (*D0 bench*).

Revision D0 takes B0's slot unchanged (*Integration notes*, Revision D0).
Its RTL change is ``eco/d0/rtl.patch`` and its bench change ``eco/d0/tb.patch``,
applied by ``make d0-sources`` to copies in ``build/d0``, so the released RTL,
bench, constraints and flow are byte for byte those of release 1.3 (``git diff
77bd65a -- rtl tb sim constraints flow design.json design_c0.json
signoff/ide_tx.toml signoff/ide_tx_b0.toml signoff/ide_tx_c0.toml`` shows
nothing). The reason for an RTL change after freeze is the failing
``test=resets`` runs at 4 cycles in *Reset length* and review row C5. The ECO
stage finds the handshake's cells by query, hangs the two new flops on the
leaf buffers that already clock the handshake, and routes only its own nets,
but the detailed router also moved four signal nets within 15 um of the new
cells (``make d0-wires`` lists them). A first run that left the clock tree's
non-default rules in place rerouted 130 untouched nets, the clock root's
wire among them. Run d0_r1 held those rules off the untouched nets while it
routed.

Databases
---------

A0's and B0's databases are run a0_r9's, whose DEF and netlist digests equal
release 1.0's (*Release 1.2*): ``be9a4299…``, ``85daf258…`` for A0 and
``4c8182c7…``, ``9dc210e2…`` for B0, read again here. C0's is the clean
build of release 1.3, equal to run c0_r1 (``52c396ef…`` DEF, ``2f5ea1e8…``
netlist). D0's is run d0_r1, made by ``make eco-d0`` with the stage of commit
b658330, its new nets named apart by the stage's last step of commit 688f00a:

.. list-table::
   :header-rows: 1

   * - Revision
     - File
     - SHA-256
   * - D0
     - ``build/eco/ide_tx/d0/results/6_final.def``
     - ``edf2186c02375c8fb33c46a89b09be75781901bf39275e6012a5aef3883f85fb``
   * - D0
     - ``build/eco/ide_tx/d0/results/6_final.v``
     - ``9f7edb6403cd665d5a75fe024545fbb26eb525358b08ab65db9bfb45cccbe8c7``

Sign-off runs
-------------

A0, B0 and C0 were run with ``signoff run --release -j 4`` (C0 ``-j 5``)
from a clone of commit 19dbb19 beside the locked specification, whose build
folder holds hard links to the databases above. A0 and B0 ran side by side,
C0 after them:

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Setup, hold (worst, ns)
   * - A0
     - SIGNOFF PASS, 29 passed, lock and record among them
     - +0.0194, +0.0017
   * - B0
     - SIGNOFF PASS, 30 passed
     - +0.0190, +0.0030
   * - C0
     - SIGNOFF PASS, 29 passed
     - +0.0200, +0.0040

No input of theirs changed between commit 19dbb19 and the release commit;
the later commits change ``eco/d0/``, ``signoff/pending``, ``runs/`` and the
README.

Their own checks passed at commit b658330 in a clone beside the locked
specification, and the README's clock-tree slew row of A0, B0 and C0 comes
from them.

D0 was first run by ``make signoff-d0 RECORD=--record`` at commit 688f00a:
``signoff run signoff/ide_tx_d0.toml -j 6 --record`` gave SIGNOFF FAIL, with
28 checks passed and one failed:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 3420 s
   registers: 509 of 8785 registers' next states are undecided:
   u_ghash.u_mult.group_node[111], u_ghash.u_mult.group_node[112], ...

D0's layout carries B0's multiplier, mapped by A0's synthesis, while
``files.synth`` was then the flow's synthesis of D0's RTL. The handshake
change moved ABC's mapping of the whole flattened design (the two
synthesized netlists differ in most gate counts), and the proof could not
match the two carry-less multipliers within its conflict limits.

``files.synth`` is now A0's synthesized netlist with the ECO's edits
(``make -f eco/d0/eco_d0.mk synth-eco``, ``eco/d0/synth_eco.tcl``, the same
query and edits as the layout stage, 9 cells added and 2 left unloaded).
``signoff run --only equiv,size`` on it passed equiv in 62 s. The link from
D0's RTL to the layout is the rtl check, which compares every register with
the RTL and rests on 20,000 random cycles for 487 multiplier registers, as
for A0 and B0. The sign-off was then run again on the same database at
commit f3d8e96 (``signoff run signoff/ide_tx_d0.toml -j 8 --record``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 339 s
   PASS  frozen       11 of 11 items passed
   PASS  electrical   19 of 19 items passed
   SIGNOFF PASS ide_tx_d0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures (setup +19.0 ps, hold +2.8 ps, worst transition 89.5 ps at
``clkbuf_0_clk/A``, IR drop 2.01%, 124.2 mW, 79,437 placed cells) are the
first run's but for ``synth_cells`` (63,932), and went into
``runs/signoff.csv``.

Figures for D0 are from run d0_r1 and its sign-off at commit f3d8e96
(``signoff run signoff/ide_tx_d0.toml -j 8 --record``, report in
``build/signoff/ide_tx_d0``), the own checks of ``make signoff-d0`` at commit
688f00a on the same database (``build/own/d0``, ``d0_shift``,
``d0_capture``, ``d0_minimum``) and the stage's counts
(``build/eco/ide_tx/d0/reports/d0_counts.txt``).

The own checks of that database come from the first run (the database did
not change between the two), and the frozen check against B0 passed in both
with 0 changes in ports, pins, pin order, outline, placement, clock tree and
M8, M9 and their vias.

``signoff run signoff/ide_tx_d0.toml --release -j 12`` from the clone beside
the locked specification at commit 7ade3d5, with D0's and B0's databases
linked into its build folder and ``make d0-sources`` run there, gave
SIGNOFF PASS with 30 checks passed, lock and record among them, in 24
minutes.
