Run a0_r4: clock tree and global routing at depth 12
=====================================================

Run a0_r4 takes the RTL of commit 9b920e2 at ``HOLD_DEPTH`` 12 through the
flow with 6 threads (``make -f flow/Makefile final
BUILD=build/flow/a0_r4``). Placement met timing (see *Control paths
registered a cycle ahead*).

Clock tree
----------

The tree builder balanced the gated branches against the free ones on
unbuffered wire estimates. Once the long clock wires were buffered, the
registers behind some clock gates arrived up to 54 ps early or 38 ps late
against the ungated mean of 588.5 ps. The balancing step
(``flow/ide_tx/clock_balance.tcl``) moved each gate by its measured mean
arrival in three rounds. Afterwards every gated branch lies within -5 to
+19 ps of the ungated mean.

.. code-block:: text

   clock balance start: ungated mean 588.5 ps (543.8 to 709.2)
     u_ghash.g_copy\[0\].u_block_gate.u_icg          535.0 ps   -53.6
     u_ghash.u_acc_b_gate.u_icg                      626.6 ps   +38.1
   clock balance round 3 (3 changes): ungated mean 588.5 ps (543.8 to 709.2)
     u_ghash.g_copy\[0\].u_block_gate.u_icg          591.6 ps    +3.0
     u_ghash.u_acc_b_gate.u_icg                      604.3 ps   +15.8

Setup and hold repair after the tree left WNS -23.3 ps and TNS -34.4 ps at the
slow corner, and hold at +9.3 ps. Hold repair inserted 7,996 buffers, far more
than the 1,535 of run a0_r3 at depth 16 with the older RTL. The ungated
registers themselves still spread over 165 ps (543.8 to 709.2 ps), and that
spread, not the gates, is what the hold buffers pay for. It is the next thing
to fix in the tree.

Global routing
--------------

Global routing on M2 to M7 converged to zero overflow after extra iterations.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              651462        297135           45.61%             0 /  0 /  0
   M3              880365        380309           43.20%             0 /  0 /  0
   M4              676569        145010           21.43%             0 /  0 /  0
   M5              705326         71196           10.09%             0 /  0 /  0
   M6              501752         57478           11.46%             0 /  0 /  0
   M7              533879          6334            1.19%             0 /  0 /  0
   Total          3949353        957462           24.24%             0 /  0 /  0

Track use from the global-route guides has a median of 0.21, a 99th
percentile of 0.47 and a peak of 0.70. The peak lies along the notch's
west-facing edge, where the 265 rekey pins enter, and at the mouths of the
state macros' channels.

.. image:: pictures/a0_r4_grt_congestion.png

Detailed routing
----------------

Detailed routing on M2 to M7 with 8 threads took 1 h 51 min (peak 26.7 GB)
and converged in seven passes with no violation left, and antenna repair
found nothing to do.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13622.
   [INFO DRT-0199]   Number of violations = 1558.
   [INFO DRT-0199]   Number of violations = 731.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 550709 um.

The final report stopped once with ODB-1111: the notch of the outline is held
by system-reserved obstructions, which the report's clean-up before writing
the DEF cannot delete. ``flow/ide_tx/final.tcl`` now skips those, and fill,
DEF, netlist, SPEF and GDS were written.

Sign-off of the flow's database
-------------------------------

``signoff run signoff/ide_tx.toml -D run=a0_r4`` on the flow's own final
database (before the a0 repair stage existed) was stopped after 25 minutes,
with these checks reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, placement, grid, equiv, lvs, coverage, parasitics, corners, power, rtl, macros
     - pass
   * - structure
     - fail: ``csr_addr[1:0]`` unread (the register port decodes only ``csr_addr[7:2]``), now listed under ``[[allow]]``
   * - crossings
     - fail: no ``[[crossing]]`` entries, now listed (passes on this database)
   * - electrical
     - fail: 189 pins over 120 ps at SS, worst ``egr_tuser[11]`` 204.3 ps
   * - slack
     - fail: setup -8.1 ps at SS, 2 of 18,448 endpoints, both ingress skid clock-gate enables from ``ing_tvalid``; hold met in every mode and corner

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 547 s
           fail slew/func/SS: 189 pins over; worst egr_tuser[11] 0.2043 ns (at most 0.12), egr_tuser[12] 0.1896 ns (at most 0.12)
   FAIL  slack        53 of 54 items passed, 552 s
           fail setup/func/SS: -0.00812 ns (at least 0), ing_tvalid to u_ing_skid.g_entry[0].u_gate.u_icg/ENA; 2 of 18448 endpoints miss, by 0.009828 ns in all
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  lvs          7 of 7 items passed, 415 s

The slew misses are left by the flow's setup repair after its last design
repair, on long wires to the egress outputs and on high-fanout multiplier
operands. The setup miss is an input-port enable into a clock gate whose
clock pin arrives about 220 ps ahead of the registers. Both are closed by
the a0 repair stage on the routed database (``eco/eco.mk``, ``STAGE=a0``),
which repairs slew with A0's own limit and delays the two gates' clock pins.
The DRC, IR drop, clock, SDC and simulation checks of this database were not
reached before the run was stopped.
