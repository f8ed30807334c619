Run a0_r10 and D0's clean sign-off
==================================

Revision D0 is an ECO on B0's database, so its own build needs B0's
database first. This record covers the rebuild of A0 and B0 and the first
``make signoff-d0`` from a clean checkout.

Run a0_r10: A0 and B0 rebuilt
-----------------------------

``make signoff`` ran in one piece in a fresh clone of commit 4a78a1e (the
commit of tag v1.4), with an empty build folder, from 22:00 to 00:45 UTC
(2 h 45 min, ``real 164m40s``). The steps took:

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
   * - flow (synthesis to the flow's routed database)
     - 22:00:32
     - 23:09:22
   * - eco-a0
     - 23:09:22
     - 23:42:15
   * - eco-b0
     - 23:42:15
     - 00:19:29
   * - signoff-a0 and signoff-b0, side by side
     - 00:19:29
     - 00:45:13

Both sign-offs pass and the own checks pass in every mode::

   SIGNOFF PASS ide_tx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ide_tx_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The four files of release 1.0 have the same SHA-256 digests as the table in
*Release 1.2* (``be9a4299...`` and ``85daf258...`` for A0's DEF and netlist,
``4c8182c7...`` and ``9dc210e2...`` for B0's). The run took 2 h 45 min on this
machine, against run a0_r8's 5 h 35 min on the machine of release 1.0.

D0's clean sign-off
-------------------

``make signoff-d0`` then ran in a fresh clone of commit ccd3155, with run
a0_r10's A0 and B0 databases and A0's synthesized netlist linked into its
build folder and nothing else. It includes the stage's change of *D0 clock
nets and their non-default rule*.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
   * - eco-d0 (the stage, its GDS and ``make d0-wires``)
     - 01:59:12
     - 02:21:06
   * - signoff-d0 (patched copies, equivalence reference, reset cases,
       proof, own checks, sign-off)
     - 02:21:06
     - 02:51:23

The whole target took 52 min 11 s. Every own check passes (the D0 proof,
the four-state reset check with register accesses, the scan flush, the
targets in func, shift and capture, ``wires: PASS``), and the sign-off
passes::

   SIGNOFF PASS ide_tx_d0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Against run d0_r1, D0's netlist is the same file (SHA-256 ``9f7edb64...``).
D0's DEF differs (``3d0dc954...`` against ``edf2186c...``) in the rule marks
of the 89 clock nets alone. Run d0_r1 wrote every segment of them ``TAPER``,
and the stage now writes them with B0's text, rule marks included. The
cells, the routed nets, the 4 neighbours that the router moved and the
stage's timing are run d0_r1's (*D0 clock nets and their non-default rule*).

The frozen check compared D0 with the B0 of run a0_r10. A release run
(``signoff run --release`` in a clone beside the locked specification) has
not been made for D0 at this commit.

D0's hand-off views
-------------------

``make views-d0`` then ran in the same clone, after the sign-off above, in
10 min 41 s. It wrote the GDS, the LEF abstract with the notch cut out, the
netlist with and without supplies, Liberty and SPEF at SS, TT and FF (one
OpenROAD session a corner), and the constraints of every mode and corner.
Its checks are the ones that B0's views get:

::

   views: ... ide_tx_slow.lib reads back with 875 ports and arcs {{min clock tree path} 2 {max clock tree path} 2 {Reg Clk to Q} 266 hold 605 setup 608}
   views: the notch check rejects the uncut abstract, as it must
   notch: PASS, a cell is placed legally in the notch of .../views/d0/ide_tx.lef
   views_sdc: all 9 constraint files match the sign-off within 0.01 ps

The typical and fast Liberty files read back with the same arcs. The views
are build products and are not committed.

Release checks at commit a633059
--------------------------------

``signoff run --release -j 4`` ran for A0, B0 and D0 side by side in a clone
of commit a633059 beside the locked specification, on run a0_r10's A0 and B0 and
the clean D0 above, in about 30 min::

   SIGNOFF PASS ide_tx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ide_tx_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ide_tx_d0: 30 passed; not applicable: antenna, rebuilt, levels, faults

C0 was not rebuilt for these checks and has no release run at this commit.
