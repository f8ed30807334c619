Run c0_r1: revision C0 from RTL at 909 ps
=========================================

Run c0_r1 is the first layout of revision C0, the 1.1 GHz grade. It runs the
flow of ``flow/c0.mk`` stage by stage into ``build/flow/ide_tx_c0``, at 10
threads, from the RTL of A0 and B0 (HOLD_DEPTH 12) with
``constraints/ide_tx_c0.sdc``. The outline, macros, pins and grid are A0's.

Synthesis and placement
-----------------------

Synthesis at 909 ps, with SLVT barred, gave 64,059 cells and 8,520.9 um2
(A0's netlist at 1.0 ns: 63,923 cells, 8,512.9 um2). In A0's outline that is
45.95% of the notched core. The floorplan put every macro where A0 has it
and placed the 875 pins on the same edges and tracks; ``make c0-dropin`` on
the placed database passes (*Drop-in check of revision C0*).

Placed timing at SS, with scan flops, clock gates, OCV and 30 ps of
uncertainty (``reports/3_3_place_gp_ends.rpt``), missed at two endpoints:

.. code-block:: text

   u_egress.spare_q[0]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  737.8  750.3  -12.4 (VIOLATED)
   u_ing_skid.mark_q[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  837.8  838.0   -0.2 (VIOLATED)

The first is the unbuffered wire from ``scan_in[6]`` on the north edge to the
first flop of its chain at the east edge, which the flow leaves timed in
``func`` because it keeps ``scan_en`` free, and which repair buffers. The
worst functional path, ``ing_tuser[6]`` into the skid buffer's marks, is
0.2 ps short. Both are well within the 45 ps (5% of the period) aimed at
before the tree. The key-copy select of ``u_ghash`` (``op_q`` through
``issue_length`` to the 512 key-copy registers), which fails by 34.1 ps in
B0's layout at 909 ps (*C0 starting paths*), has +95.6 ps here with ideal
clocks at its worst endpoint (``g_copy[3].key_copy_q[108]``), and the
egress outputs of ``u_egress.out_data`` +99.0 ps.

Clock tree
----------

The first two attempts at the tree stage stopped in C0's own hook scripts:

- The tree builder's long-wire repair buffered the wire from the ``clk`` port
  to the tree's root (``RSZ-0048 Inserted 8 buffers in 1 nets``, which A0's
  run did not need) and named the buffers ``wire*`` and ``load_slew*``. A0's
  SRAM hookup walks the tree by its ``clkbuf_`` names, found no leaf, and
  hung the twelve SRAM clock pins on the port's own net (805 ps edges, every
  register 1.2 ns late). C0's hook now names those buffers ``clkbuf_port_*``
  first.
- After the clock wires were mended, ``repair_timing`` stopped with
  ``EST-0104 inconsistent parasitics state``: the parasitics must be
  estimated again after ``global_connect``.

With both fixed, the tree reached the registers at 507 ps on average (A0:
485 ps). The SRAM clock buffers' inputs (up to 122 ps), four clock-gate
balancing buffers and nine register clock pins on far leaves (78 to 90 ps)
were over 72 ps on placement estimates, and one round put a buffer halfway
along each of those 17 wires, which left the worst clock pin at 69.8 ps.
Repair then closed setup to -1.1 ps (``rky_valid`` into the rekey clock
gate's enable, whose clock pin arrives 190 ps before the mean) and hold to
+9.7 ps against its 10 ps margin, with 6,135 hold buffers (2.8% more area).
The SLVT share after the tree was 180 of 81,570 cells (0.2%), all from the
repair's flavor swaps.

.. image:: pictures/c0_r1_cts_units.png
   :alt: Cells of run c0_r1 after the clock tree, shaded by RTL unit

Global route
------------

Two attempts stopped at the end of the stage, in C0's ``route_post.tcl``,
with ``EST-0104 inconsistent parasitics state``: first when the clock wires
were measured inside an incremental routing session, then when
``global_connect`` ran with global-route parasitics ahead of A0's
``repair_design``. A scratch session (global route of ``4_cts.odb`` and the
hook alone) showed that ``global_connect`` followed by ``repair_design`` stops
there, and that reading slews with ``sta::find_delays`` does not. The hook now
mends the clock outside a session and leaves the supply connections to A0's
steps, which make them after their port buffers as in A0.

The third attempt routed with no overflow. The flow's repair took setup to
+10.1 ps against its 10 ps margin and hold to +10.0 ps with 262 more hold
buffers. The hook then found the worst clock pin at 72.9 ps, under its 76 ps
bound, and changed nothing on the tree; A0's steps gave 63 output ports a
buffer beside their pin and mended 25 slow nets. Before detailed routing:

.. code-block:: text

   worst slack max -8.1
   worst slack min 9.9
   tns max -8.1
   clock_mend: before detailed routing, worst clock pin 72.9 ps

The one failing endpoint is ``scan_in[6]`` into ``u_egress.spare_q[0]/SI``,
the wire from the north edge to the first flop of chain 6 at the east edge,
which the flow times at 909 ps only because it leaves ``scan_en`` free. In
``func`` the sign-off holds ``scan_en`` at 0, and in ``shift`` the path has
5 ns. Track use on M2 to M7 is 22% at the median and 62% at the peak, in the
channel of the rekey pins along the notch (``5_1_grt_congestion.png``
below; ``make -f flow/c0.mk map``). The SLVT share was 194 of 82,641 cells
(0.2%).

.. image:: pictures/c0_r1_grt_congestion.png
   :alt: Global-route track use of run c0_r1

Stage times at 10 threads: synthesis 4 min, floorplan 2 min, placement
10 min, clock tree 8 min, global route 20 min.

Detailed route and closing stage
--------------------------------

The flow routed the block in 1 h 7 min at 10 threads (9,365, 804, 273, 16,
4, 4, 4 and 0 violations over eight passes; peak 32.0 GB). Its final report
took 6 min. ``make eco-c0`` then ran the closing stage on that database with
the flow's SPEF:

.. code-block:: text

   eco: before slew violations 5, hold WNS 3.1 ps (0 failing), setup WNS 17.4 ps (0 failing)
   eco: 0 clock pins over 80 ps
   eco: 0 clock gates delayed
   eco: 2939 nets listed in build/eco/ide_tx_c0/c0/access_risk.txt
   eco: 1 start cells changed, wires of 2947 nets removed
   eco: 6 new cells
   eco: after  slew violations 0, hold WNS 3.9 ps (0 failing), setup WNS 17.3 ps (0 failing)
   clock pins: worst 71.8 ps at the slow corner, 0 over the tree's 80 ps

The five slow edges (105.1 ps at ``_066814_/A`` the worst, as the sign-off of
the flow's own database read them) took four buffers and one resize, and
two hold buffers came with them. The incremental route of 2,947 nets (8
changed and the 2,939 that ``eco/access_risk.py`` lists) went 3,649, 662,
394, 14, 7, 7, 4 and 0 violations, with no DRT-1231 stop. The flavor swaps
found nothing to do. The stage took 83 min, its route most of it, while a
sign-off of the flow's database ran beside it. The SLVT share of the closed
database is 194 of 82,647 cells (0.2%).

Sign-off of the flow's own database
-----------------------------------

Before the closing stage had finished, ``signoff run signoff/ide_tx_c0.toml
-j 3 -D layout=flow/ide_tx_c0`` judged the flow's routed database. It failed
on the five edges above (electrical), on the record (no C0 row yet), and on
routing, whose DRC-route tool the kernel stopped for memory while the
closing stage's route held 32 GB; every other check passed, among them
setup (+21.2 ps at SS), hold (+3.1 ps at FF), clocks (48.2 ps at TT), IR
drop (2.20%), DRC (0 violations), gate-level simulation at 0.909 ns (24 of
24) and mutants (96.7%, control 90%).

.. image:: pictures/c0_r1_final_units.png
   :alt: Cells of revision C0 after the closing stage, shaded by RTL unit

Stage times
-----------

At 10 threads, from the stage logs: synthesis 2 min 51 s, floorplan 1 min
51 s, placement 9 min 44 s, clock tree 7 min 51 s, global route 20 min 9 s,
detailed route 1 h 7 min 26 s, fill and final report 7 min 1 s: 1 h 57 min
for the flow. Closing stage 83 min on a shared machine. The stages ran one
by one with the fixes above between them, and the failed attempts (two of
the tree, three of the global route) are not counted. A single
``make signoff-c0`` from a clean checkout was not run.
