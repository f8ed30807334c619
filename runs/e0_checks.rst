Floorplan and clock-slew checks of revision E0
==============================================

Revision E0 keeps A0's notch and notch pins in a smaller die, so the
floorplan check and the own clock-slew check take E0's figures in place of
A0's. The figures are those of the plan's section on revision E0 and of its
review rows E1, E2 and E5. Without the variables below, both checks behave
exactly as before for A0 to D0.

What the checks hold for E0
---------------------------

The floorplan check (``scripts/check_floorplan.tcl``) takes E0's figures when
``IDE_TX_REVISION=e0`` is in its environment. Any other value fails the check.

.. list-table::
   :header-rows: 1

   * - Item
     - A0 to D0
     - E0
   * - Notch
     - a third of the width by 40% of the height, within 0.01
     - 66.528 x 69.120 um, within 0.001 um
   * - Bounding box
     - not checked
     - at most 30,100 um2
   * - Starting utilization
     - 46 +/- 0.5% (C0 not held)
     - 55 to 57%
   * - Mask and rekey pins
     - on the notch's inner edges
     - also every pin of A0's pin table (``flow/ide_tx_c0/a0_footprint.txt``)
       present, with the same direction, layer and size, and the same offset
       from the re-entrant corner, within 0.001 um. A mask or rekey pin
       missing from the table fails
   * - Scan chains
     - traced through up to 5 repair buffers a hop
     - not traced while every scan flop is unplaced and unstitched, then
       traced through up to 31 buffers a hop

Macro orientation and channels, keep-outs, the 7 um between the state
macros and the notch, pin sides, routing layers and the scan flop types use
the die polygon and need no change. E0's placement (``3_place.odb``) puts up
to 17 repair buffers between a scan port and the end of its chain, where the
old bound of 5 stopped the trace. A0's bound is kept.

The own clock-slew check (``scripts/own/targets.tcl``) takes
``CLOCK_SLEW_LIMIT_PS``. When it is set, the check holds every clock-tree pin
to the smaller of that figure and the SDC's ``set_max_transition
-clock_path`` limit, at SS, TT and FF, in the mode that ``SIGNOFF_MODE``
selects, and prints which limit holds. A value that is not a positive
number fails the check. E0's sign-off sets it to 85 ps.

Commands
--------

You run the floorplan check on an E0 database as the flow does, with the
variable in the environment::

   IDE_TX_REVISION=e0 make -f flow/e0.mk check-floorplan ODB=<database> NUM_CORES=2

or directly::

   IDE_TX_REVISION=e0 ODB=<database> openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl

The clock-slew check runs as in the sign-off, for example on B0's final
database in each mode::

   CLOCK_SLEW_LIMIT_PS=85 make -f scripts/own/own.mk own-targets OWN_THREADS=2 \
     ODB=build/eco/ide_tx/b0/results/6_final.odb SDC="constraints/ide_tx.sdc eco/ide_tx_b0.sdc"
   CLOCK_SLEW_LIMIT_PS=85 SIGNOFF_MODE=shift make -f scripts/own/own.mk own-targets OWN_THREADS=2 \
     ODB=build/eco/ide_tx/b0/results/6_final.odb SDC="constraints/ide_tx_scan.sdc eco/ide_tx_b0.sdc"

and the same with ``SIGNOFF_MODE=capture``, and each of the three again
without ``CLOCK_SLEW_LIMIT_PS``.

Floorplan check results
-----------------------

The inputs are E0's first floorplan (die 200.448 x 150.120 um, notch at
(133.920, 81.000)), its global and detailed placements, A0's floorplan, and
three copies of E0's databases made wrong on purpose. The notch copy has its
die polygon reset to a third of the width by 40% of the height (66.798 x
60.048 um) and nothing else changed.

.. list-table::
   :header-rows: 1

   * - Database
     - Variable
     - Result
     - FAIL lines
   * - E0 floorplan
     - e0
     - pass
     - 0
   * - E0 global placement (``3_3_place_gp.odb``)
     - e0
     - pass, 8 chains traced
     - 0
   * - E0 detailed placement (``3_place.odb``)
     - e0
     - pass, 8 chains traced
     - 0
   * - E0 floorplan, notch at the proportions
     - e0
     - fail
     - 922
   * - E0 global placement, first scan input of chain 3 disconnected
     - e0
     - fail
     - 3
   * - E0 global placement, every scan input disconnected
     - e0
     - fail
     - 17
   * - A0 floorplan
     - e0
     - fail on box and utilization, all 460 notch pins match
     - 2
   * - E0 floorplan
     - a0
     - fail, unknown revision
     - 1
   * - E0 floorplan
     - none
     - fail on the notch, utilization and chains
     - 19

The E0 floorplan passes::

   check: outline 200.448 x 150.120 um, notch 66.528 x 69.120 um at (133.920, 81.000)
   check: bounding box 30091.3 um2, goal at most 30100 um2
   check: starting utilization 55.71% (cells 8505.6 um2, macros 5276.8 um2, notched core 24740.3 um2)
   check: A0's re-entrant corner at (134.784, 106.920), the database's at (133.920, 81.000), 460 mask and rekey pins in A0's table
   check: 460 of 460 mask and rekey pins match A0's table
   check: scan: 8769 scan flops, all unplaced and unstitched, so the chains are not traced before global placement
   check: pass

The notch at the proportions fails on the notch, the utilization, all 460
notch pins against A0's table and all 460 notch pins against their edges.
A few of its lines::

   FAIL: outline: notch is 66.798 x 60.048 um, not E0's 66.528 x 69.120 um
   FAIL: utilization: starting utilization 54.42% is outside E0's 55 to 57%
   FAIL: notch pins: msk_req_counter[0] sits at (1.902, -9.372) from the re-entrant corner, not (1.632, -0.300)
   FAIL: notch pins: rky_valid sits at (-0.030, 58.392) from the re-entrant corner, not (-0.300, 67.464)
   FAIL: pins: msk_req_counter[0] on M5 at (135.552, 80.700) is not on the notch_south edge
   check: 922 failures

Without the variable, the same E0 floorplan is held to A0's rules and fails::

   check: outline 200.45 x 150.12 um, notch 33.2% of the width and 46.0% of the height
   FAIL: outline: notch is not a third of the width by 40% of the height
   FAIL: utilization: starting utilization 55.71% is not 46%
   FAIL: scan: 8769 of 8769 scan flops are on no chain
   check: 19 failures

Without the variable, the check's output was compared with that of the
committed check on five databases (E0's floorplan, both placements and the
notch copy, and A0's floorplan). All five were identical.

Note that the check's notch obstruction test passed on the notch copy. OpenROAD
adds obstructions outside a notched die polygon on every layer when the
polygon is set, so that test cannot tell the flow's own notch obstructions
from the database's.

Clock-slew check results
------------------------

No routed E0 database exists yet. The check was first run on E0's
floorplan database with ``constraints/ide_tx_e0.sdc`` to test how it reads
the variable. That database has no clock tree, so every run fails on the
unbuffered clock nets.

.. list-table::
   :header-rows: 1

   * - ``CLOCK_SLEW_LIMIT_PS``
     - Line printed
     - Limit used (ps)
   * - not set
     - ``the SDC limits clock-path transitions to 90 ps``
     - 90
   * - 85
     - ``CLOCK_SLEW_LIMIT_PS holds the clock-tree slews to 85 ps``
     - 85
   * - 95
     - ``CLOCK_SLEW_LIMIT_PS is 95 ps, not under the SDC's limit, so 90 ps holds``
     - 90
   * - abc
     - ``targets: FAIL, CLOCK_SLEW_LIMIT_PS is 'abc', not a slew in ps``
     - none

With the variable unset, the output and ``clock_slew.txt`` were identical to
those of the committed check.

B0's final database of run a0_r10 (``make signoff`` at commit 4a78a1e, whose
DEF and netlist digests equal release 1.0's) is the bad input. Its tree root
is over 85 ps at every corner, so the check fails there in every mode with
the limit at 85 ps, and passes as before with the limit unset
(``CLOCK_SLEW_LIMIT_PS`` unset or 85, ``SIGNOFF_MODE`` func, shift and
capture, ``SDC`` as in B0's sign-off, two threads).

.. list-table::
   :header-rows: 1

   * - Mode
     - Limit unset
     - Limit 85 ps
   * - func
     - ``targets: PASS``
     - ``targets: FAIL, 3 problems``
   * - shift
     - ``targets: PASS``
     - ``targets: FAIL, 3 problems``
   * - capture
     - ``targets: PASS``
     - ``targets: FAIL, 3 problems``

The three problems in each mode are the root's input at each corner::

   targets: FAIL: SS corner: 1 clock-tree pins over the 85 ps clock-path limit, worst 89.2 ps at clkbuf_0_clk/A
   targets: FAIL: TT corner: 1 clock-tree pins over the 85 ps clock-path limit, worst 86.8 ps at clkbuf_0_clk/A
   targets: FAIL: FF corner: 1 clock-tree pins over the 85 ps clock-path limit, worst 86.2 ps at clkbuf_0_clk/A

E0 has no routed database yet, so the check has not run on E0 itself.
