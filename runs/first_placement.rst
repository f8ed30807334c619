First placement runs
====================

Runs r1 and r2 took the full design through floorplan, scan-flop swap, global
placement and stitching, and r1 also through the clock tree
(``make -f flow/Makefile place``, 8 threads). The outline is 203.9 x 178.2 um
with a 67.4 x 70.2 um notch at the north-east corner, sized for 46% starting
utilization over the notched core. The placed design passed the project's
floorplan check and the flow's own checks (no unconstrained endpoint, every
constraint matched, macros legal, supplies connected).

Cause
-----

The multiplier loop met timing in both runs. Every failing path was control
logic. In r1 the worst ran from the framer's sequence register through about
20 levels to ``ing_new_ready`` (-234 ps). In r2 the worst starts at the retry
control's ``next`` pointer, goes through the window compare and the framer's
hold decision, and ends on the skid buffer's read pointer:

.. code-block:: text

   Startpoint: u_retry_ctrl.next[1]$_SDFF_PP0_
   Endpoint: u_ing_skid.rd_ptr_q[0]$_SDFFE_PP0P_
     2   12.8  158.2  151.5  151.5 v u_retry_ctrl.next[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
     2    2.1   20.7   36.6  414.4 v _061213_/Y (MAJx2_ASAP7_75t_L)
     5    7.4   48.2   70.7  802.6 v _062135_/Y (AO222x2_ASAP7_75t_L)
                            1111.9   data arrival time
                            -182.4   slack (VIOLATED)

The scan flop's QN takes 151 ps into 12.8 fF, because the platform's
do-not-use list keeps the flow from sizing scan flops up.

In r1 the clock tree left latencies from 254 to 824 ps, because the branches
behind clock gates came out much later than the free ones. Hold repair then
added 4,641 buffers.

Fix
---

The window compare and the selects that decode it are registered a cycle
earlier in the RTL, and the clock tree is rebuilt with the gated branches
balanced. Both changes go into the next run.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Note
   * - r1, global placement
     - -234.2
     - -103.8
     - framer to ``ing_new_ready``
   * - r2, global placement
     - -182.4
     - -22.5
     - retry window to skid pointer
   * - r1, clock tree and repair
     - -242
     - -70.0
     - 5% of failing endpoints repaired, hold +9.9 ps
