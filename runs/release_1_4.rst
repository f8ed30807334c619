Release 1.4
===========

Release 1.4 adds revision D0 (*D0 ECO*, *D0 bench*, *Handshake proof*) and
signs A0, B0 and C0 off again. No input of A0's, B0's or C0's stages changed
since release 1.3 (commit 77bd65a): ``git diff 77bd65a`` over ``rtl/``,
``tb/``, ``sim/``, ``constraints/``, ``flow/``, ``design.json``,
``design_c0.json``, their three configurations and ``eco/`` outside
``eco/d0/`` is empty. The own four-state reset check gained D0's option
(``REGISTER_ACCESS=1``), which A0, B0 and C0 do not set.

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

D0 was run by ``make signoff-d0 RECORD=--record`` at commit 688f00a:
``signoff run signoff/ide_tx_d0.toml -j 6 --record`` gave SIGNOFF FAIL, with
28 checks passed and one failed:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 3420 s
   registers: 509 of 8785 registers' next states are undecided:
   u_ghash.u_mult.group_node[111], u_ghash.u_mult.group_node[112], ...

D0's layout carries B0's multiplier, mapped by A0's synthesis, while
``files.synth`` is the flow's synthesis of D0's RTL. The handshake change
moved ABC's mapping of the whole flattened design (the two synthesized
netlists differ in most gate counts), and the proof could not match the two
carry-less multipliers within its conflict limits. The same run's rtl check
compares those registers with D0's RTL on 20,000 random cycles only. The
item is listed in ``signoff/pending``. D0's ``--release`` run was not made,
since it would fail on the same item. The frozen check against B0 passed
with 0 changes in ports, pins, pin order, outline, placement, clock tree and
M8, M9 and their vias; 9 cells were added and none resized, moved or
removed; the worst clock-tree slew is 89.5 ps at SS against 90.

Own checks
----------

The own checks of A0, B0 and C0 ran in a clone beside the locked
specification at commit b658330, whose ``scripts/own/`` equals the release
commit's: ``make own-checks`` (scan flush, four-state reset check, SLVT and
hold-buffer shares, clock-tree slews in func) and ``make own-targets`` in
shift and capture for each, and C0's drop-in check. All passed. D0's ran in
``make signoff-d0``, with the four-state check at both resets' minimums and
register accesses (``REGISTER_ACCESS=1``). The worst clock-tree slews, the
same in func, shift and capture:

.. list-table::
   :header-rows: 1

   * - Revision
     - SS
     - TT
     - FF
     - Limit
   * - A0
     - 91.4 ps, ``clkbuf_0_clk/A``
     - 88.0 ps
     - 86.9 ps
     - none on the clock path (120 ps on data)
   * - B0
     - 89.2 ps, ``clkbuf_0_clk/A``
     - 86.8 ps
     - 86.2 ps
     - 90 ps
   * - C0
     - 71.8 ps, ``clkbuf_4_6_0_u_hold_line.g_stage[2].stage_clk/A``
     - 62.9 ps, ``clkbuf_macro_10/A``
     - 59.7 ps, ``clkbuf_macro_10/A``
     - 90 ps
   * - D0
     - 89.5 ps, ``clkbuf_0_clk/A``
     - 87.0 ps
     - 86.5 ps
     - 90 ps
