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

What was not run
----------------

Detailed routing was started. Its result, the GDS and the whole sign-off run
on this database are not part of this record.
