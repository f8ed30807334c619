E0 floorplan trials
===================

Revision E0 was placed and globally routed at three outlines before any
detailed route. Each outline keeps the bounding box within the 30,100 um2 goal
and the notch at A0's 66.528 x 69.120 um, so only the width is chosen
(``IDE_TX_E0_WIDTH``), and the height is the tallest one within the goal that
keeps the rekey pins on A0's track offsets (A0's height less a multiple of
8.64 um, see *Revision E0*, Outline, in the specification). Every trial starts from the
same synthesized netlist of D0's RTL: 63,811 cells, 8,505.5 um2 of standard
cells and 5,276.8 um2 of macros (``build/flow/ide_tx_e0/reports/cell_count.txt``).

You can repeat a trial with, for example,

.. code-block:: sh

   make -f flow/e0.mk grt BUILD=$PWD/build/flow/ide_tx_e0_t2 RTL_DIR=$PWD/build/d0/rtl \
     NUM_CORES=6 IDE_TX_E0_WIDTH=212.544
   make -f flow/e0.mk map trial BUILD=$PWD/build/flow/ide_tx_e0_t2 ODB=...

The trials ran at commit 6725860, with the global-route clock mend of commit
fc02d9c, at 6 threads (T2 with
``IDE_TX_E0_REKEY_CHANNEL=10``, T3 with ``IDE_TX_E0_PAIR_CHANNEL=9``).
Slack is at SS with scan flops, clock gates, 5% OCV, 30 ps setup and 10 ps
hold uncertainty in, on global-route estimates, after the flow's repair at
global route. Track use comes from the guides in 10.8 um bins wholly inside
the outline, as a share of each layer's tracks before the grid's straps
(``flow/lib/track_use.tcl``). The GHASH region is the set of bins where GHASH
holds at least half of the cell area (``flow/lib/ghash_region.py``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Die (um)
     - Box (um2)
     - Start util.
     - Channels (rekey, pair)
     - Overflow
     - Setup / hold (ps)
     - GHASH region density
   * - T1
     - 200.448 x 150.120
     - 30,091
     - 55.71%
     - 8, 10 um
     - 0
     - +8.6 / +9.6
     - 56.4% (108 bins, 90% of GHASH)
   * - T2
     - 212.544 x 141.480
     - 30,071
     - 55.77%
     - 10, 10 um
     - 110 (M6 100)
     - not reached (stopped, GRT-0116)
     - 55.6% (114 bins)
   * - T3
     - 189.216 x 158.760
     - 30,040
     - 55.81%
     - 8, 9 um
     - 0 after 30 extra iterations, then stalled (stopped)
     - +4.5 / +6.9 after the tree; global route not finished
     - not measured

T1, near A0's width
-------------------

The first outline keeps A0's width and takes the height from the goal. The
rekey channel is 8 um, as A0's was at least 7, and the pair channels 10 um,
as in A0. Placement met timing with ideal clocks (+39.4 ps). The tree step
buffered both clock ports, split 61 clock wires and brought every clock pin to
71.7 ps, and its repair left +9.8 ps setup and +8.9 ps hold. Global routing
finished with no overflow. One flop's clock pin read 99.2 ps on global-route
estimates (``u_ghash.row_h2_q[62]``, 48 um from its leaf) and was split, so
every clock pin stood at 74.5 ps before detailed routing. The worst setup
paths are A0's own, from ``ing_tuser[2]`` and ``ing_tvalid`` into the skid
buffer's counters (+8.6 to +16 ps), and the GHASH operand-valid fan-out to the
key copies (+11.2 ps).

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              278111        175451           63.09%             0 /  0 /  0
   M3              473797        260722           55.03%             0 /  0 /  0
   M4              530836        222114           41.84%             0 /  0 /  0
   M5              619248        137871           22.26%             0 /  0 /  0
   M6              463031        118048           25.49%             0 /  0 /  0
   M7              300679         11795            3.92%             0 /  0 /  0

.. list-table:: Track use by layer, T1 and T2
   :header-rows: 1

   * - Layer
     - T1 median
     - T1 peak
     - T2 median
     - T2 peak
   * - M2
     - 51.1%
     - 59.6%
     - 50.4%
     - 62.0%
   * - M3
     - 42.2%
     - 56.2%
     - 43.2%
     - 61.3%
   * - M4
     - 33.3%
     - 63.6%
     - 37.8%
     - 73.4%
   * - M5
     - 13.4%
     - 65.2%
     - 13.5%
     - 71.0%
   * - M6
     - 16.6%
     - 51.0%
     - 18.6%
     - 59.4%
   * - M7
     - 0.0%
     - 25.1%
     - 0.0%
     - 29.0%

.. image:: pictures/e0_t1_congestion.png
   :alt: Global-route track use of trial T1

The congestion map shows the rekey channel between the state band and the
notch's west edge as the busiest column (85% of all layers' tracks in one
2.16 um bin), as in A0, and the pair channels between the state macros as
nearly empty. GHASH fills the centre at 56% against the re-entrant corner.

T2, wider and lower
-------------------

T1's hot column is the rekey channel, whose length the notch fixes. A wider,
lower die gives the north part more width, so T2 widened the rekey channel to
10 um and left the rest as in T1. The south part is then only 72 um high, and
GHASH spreads wider under the state band. Global routing stopped with 110
overflows, 100 of them on M6:

::

   [ERROR GRT-0116] Global routing finished with congestion.
   M6              462210        133473           28.88%             3 /  0 / 100
   Total          2670120        998868           37.41%             4 /  3 / 110

Every overflowed gcell lies at x 130 to 145 um, y 100 to 135 um, which is the
rekey channel and the corner where the state band's read buses turn south into
GHASH. The wider channel did not help, because the same buses now cross the
corner in a lower south part. The map also shows hot spots at the mouths of
the pair channels, where the state buses enter GHASH's region.

.. image:: pictures/e0_t2_congestion.png
   :alt: Global-route track use of trial T2

T3, at A0's aspect
------------------

At A0's aspect ratio (189.216 x 158.760 um) the north edge west of the state
band had 18.6 um for its 97 pins with 10 um pair channels, a pitch of 0.19 um
under the floorplan script's 0.2 um minimum, so the script stopped. T1 showed
the pair channels nearly empty, so T3 narrows them to 9 um, which gives the
north pins 20.6 um at a 0.212 um pitch.

Placement met timing by less than T1's (+15.7 ps with ideal clocks, T1
+39.4 ps), and the tree step's repair left +4.5 ps setup and +6.9 ps hold
(T1 +9.8 and +8.9 ps). The first global route overflowed at the north-east
end of the state band and along the rekey channel (55 gcells in the 5th
iteration's report, most at x 90 to 120 um, y 130 to 160 um) and needed extra
iterations to clear. After the flow's transition repair, the incremental
global route disabled the non-default rule of the rekey clock nets to reduce
congestion and had not finished after 58 min 48 s, where T1's whole global
route step took 18 min::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_rekey_port.data_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_rekey_port.data_clk
   Command terminated by signal 15

The trial was stopped there. The narrower die puts the state band, the rekey
channel and the north pins into 121 um, and the band's north-east corner
becomes the densest part of the block.

Outcome
-------

T1 is E0's outline. It is the only one of the three that routes globally
with no overflow and timing met, and its bounding box of 30,091 um2 is
within the goal. Both neighbours are worse at the same corner: the wider T2
overflows where the state buses turn into GHASH, and the narrower T3 crowds
the state band's north-east end. The rekey channel stays the busiest column
in every outline, since its length is the notch's height.

T1 went on to detailed routing in the flow (``make e0-final``, 8 threads):
the router reached 0 violations after three optimization iterations, in
48 min 7 s with a peak of 28.9 GB::

   [INFO DRT-0199]   Number of violations = 11290.
   [INFO DRT-0199]   Number of violations = 916.
   [INFO DRT-0199]   Number of violations = 450.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 0.

E0's closing stage (``make eco-e0``) and its sign-off have not run.

The flow then filled the rows and wrote the GDS (``make e0-final`` took
52 min 17 s in all). The project's own target check on the flow's routed
database, with the limit at 85 ps and the wires extracted at SS, TT and FF
(``CLOCK_SLEW_LIMIT_PS=85 make -f scripts/own/own.mk own-targets``, func
mode), passes:

::

   targets: SLVT 159 of 83131 standard cells (0.19%, 0.15% of their area), limit 35%
   targets: hold buffers 7550, 550.5 um2 of 11123.8 um2 standard-cell area (4.95%), limit under 8%
   targets: SS corner: worst clock-tree slew 69.1 ps at u_hold_line.g_stage\[9\].data_q\[141\]$_DFF_P_/CLK, 0 pins over 85 ps
   targets: TT corner: worst clock-tree slew 61.0 ps at u_hold_line.g_stage\[9\].data_q\[141\]$_DFF_P_/CLK, 0 pins over 85 ps
   targets: FF corner: worst clock-tree slew 57.7 ps at u_hold_line.g_stage\[9\].data_q\[141\]$_DFF_P_/CLK, 0 pins over 85 ps
   targets: PASS

The check also prints A0's 46% as the target beside E0's 55.71% starting
utilization. That line is for information and does not judge E0, whose
utilization the floorplan check holds instead.

.. image:: pictures/e0_t1_units.png
   :alt: E0's routed cells by unit

The picture shows the routed cells of run e0_t1 by RTL unit (``make
unit-picture PICTURE_ODB=build/flow/ide_tx_e0/results/6_final.odb``). GHASH
fills the centre and reaches up to the state band, the finalization and
mask logic sit below the notch beside the mask pins, and the hold line lies
south of the centre rather than in a strip along the south edge, since no
region holds it there.

.. image:: pictures/e0_t1_routed.png
   :alt: E0's routed GDS

The routed GDS of run e0_t1 (``make -f flow/e0.mk gds-picture``) is
dominated by the M8 and M9 mesh.
