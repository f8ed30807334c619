Clock-tree slews with the routed wires
======================================

The own check ``scripts/own/targets.tcl`` (``make own-targets``) reads the
slew at every pin of the clock tree, from each clock port through the
buffers, inverters and clock gates to the register and SRAM clock pins, and
fails where one is over the SDC's ``set_max_transition -clock_path`` limit.
On C0's closed database of run c0_r1 it read 45.3 ps at SS at worst, at
``clkbuf_macro_10/Y``, while the closing stage of the same run read 71.8 ps
at SS with the stage's SPEF. The check also loaded SS and FF only.

Cause
-----

The check ran ``extract_parasitics`` on the routed database and timed
straight after it. The extraction keeps its result in the database, and the
timer sees none of it until the parasitics are written to a SPEF and read
back, which the flow's final report does. A short session on C0's
database with SS Liberty, kept in the build folder only, shows it at the net
of ``clkbuf_macro_10``:

.. code-block:: text

   [INFO RCX-0045] Extract 83257 nets, 666097 rsegs, 666097 caps, 789214 ccs
   probe: after extract_parasitics
   probe:   clkbuf_macro_10/Y    slew_max 45.319679
   Net clknet_macro_10
    Pin capacitance: 25.000
    Wire capacitance: 0.000
   Found 84096 unannotated drivers.
   probe: after write_spef and read_spef
   probe:   clkbuf_macro_10/Y    slew_max 48.649685
   Net clknet_macro_10
    Pin capacitance: 25.000
    Wire capacitance: 0.259
   Found 849 unannotated drivers.

Every net was timed on its pin loads alone. The 849 drivers left without
parasitics after the SPEF is read are the outputs of 839 clock load cells,
which drive nothing, eight unused SRAM outputs and the two unread inputs
``csr_addr[1:0]``.

Fix
---

The check now extracts the wires, writes them to a SPEF in its own folder
and reads that SPEF at SS, TT and FF. For TT it loads the kit's TT files of
the same releases as the SS ones (``asap7sc7p5t_*_TT_nldm_211120``,
``220122`` and ``220123``). The SRAMs have a typical view only, which is
read at every corner. The check fails when a Liberty file or the SPEF is
missing, when a corner has no parasitics, when a clock-tree net has none at
some corner, and when a pin's slew cannot be read. It writes every tree
pin's slew at the three corners to ``clock_slew.txt`` beside its log.
``make signoff`` now also runs it in ``shift`` and ``capture`` for A0 and
B0, with the scan constraints that their sign-off configurations list, as
it already did for C0.

On the three final databases read below, the SPEF written by the check
equals the sign-off's own extraction except for the date line. On C0 it
also equals the flow's ``6_final.spef`` of run c0_r1.

.. list-table:: C0 in func, run c0_r1's database
   :header-rows: 1

   * - Corner
     - Before: worst pin
     - Before (ps)
     - After: worst pin
     - After (ps)
   * - SS
     - ``clkbuf_macro_10/Y``
     - 45.3
     - ``clkbuf_4_6_0_u_hold_line.g_stage[2].stage_clk/A``
     - 71.8
   * - TT
     - not read
     - -
     - ``clkbuf_macro_10/A``
     - 62.9
   * - FF
     - ``clkbuf_macro_10/Y``
     - 22.9
     - ``clkbuf_macro_10/A``
     - 59.7

One run now takes 129 s to 161 s at four threads, two runs at a time, with a
peak of 2.36 GB, against 61 s and 1.25 GB before. The extra time is the SPEF
written and read three times.

Readings on the final databases
-------------------------------

Each revision was read in func, shift and capture at SS, TT and FF, with
the constraints that ``make signoff`` passes: A0 with
``constraints/ide_tx.sdc`` in func and ``constraints/ide_tx_scan.sdc`` in
the scan modes, B0 with the same files followed by ``eco/ide_tx_b0.sdc``, and
C0 with ``constraints/ide_tx_c0.sdc`` in func and
``constraints/ide_tx_scan.sdc`` with ``constraints/ide_tx_c0_scan.sdc`` in
the scan modes. A0 and B0 are run a0_r9's databases and C0 is run c0_r1's.
All nine runs pass. Every pin's slew is the same in the three modes of a
revision, because the modes change no load or driver of the tree, so one row
stands for all three modes.

.. list-table:: Worst clock-tree slew, equal in func, shift and capture
   :header-rows: 1

   * - Revision
     - Corner
     - Worst pin
     - Slew (ps)
     - Clock-path limit (ps)
     - Pins over
   * - A0
     - SS
     - ``clkbuf_0_clk/A``
     - 91.4
     - none
     - -
   * - A0
     - TT
     - ``clkbuf_0_clk/A``
     - 88.0
     - none
     - -
   * - A0
     - FF
     - ``clkbuf_0_clk/A``
     - 86.9
     - none
     - -
   * - B0
     - SS
     - ``clkbuf_0_clk/A``
     - 89.2
     - 90
     - 0
   * - B0
     - TT
     - ``clkbuf_0_clk/A``
     - 86.8
     - 90
     - 0
   * - B0
     - FF
     - ``clkbuf_0_clk/A``
     - 86.2
     - 90
     - 0
   * - C0
     - SS
     - ``clkbuf_4_6_0_u_hold_line.g_stage[2].stage_clk/A``
     - 71.8
     - 90
     - 0
   * - C0
     - TT
     - ``clkbuf_macro_10/A``
     - 62.9
     - 90
     - 0
   * - C0
     - FF
     - ``clkbuf_macro_10/A``
     - 59.7
     - 90
     - 0

A0's constraints set no clock-path limit, so its figures are for
information. Its tree is held to the 120 ps limit of every pin, which the
sign-off checks. The check reads 13,419 tree pins on A0 and B0 and 13,505
on C0, 8,789 of them clock pins in each. At every pin of the three
databases the slew at SS is at least the slew at TT, and that at TT at
least the slew at FF. B0's root input is within 0.8 ps of its limit at SS
and is B0's worst tree pin at every corner:

.. code-block:: text

   targets: SS corner: worst clock-tree slew 89.2 ps at clkbuf_0_clk/A, 0 pins over 90 ps
   targets: TT corner: worst clock-tree slew 86.8 ps at clkbuf_0_clk/A, 0 pins over 90 ps
   targets: FF corner: worst clock-tree slew 86.2 ps at clkbuf_0_clk/A, 0 pins over 90 ps
   targets: PASS

Against the closing stage and the sign-off
------------------------------------------

The closing stage's report lists only the pins over 80 ps, so its reading
(``flow/ide_tx_c0/clock_slew.tcl``, with ``clock_mend::pins_over``) was run
again on run c0_r1's database and SPEF with every pin written. It reads
11,147 input pins on clock nets, each at the larger of its slow-corner and
fast-corner slews, and the check reads every one of them. Against the
check's SS column the largest difference is 0.005 ps, which is the
rounding of ``clock_slew.txt`` to 0.01 ps, so the two readings agree within
0.01 ps at every pin. The check's other 2,358 pins are the outputs of tree
cells, which the closing stage does not read.

The sign-off reports the worst slew of any pin and the worst slew at the
register clock pins. Where it names a tree pin, the check gives the same
figure:

.. list-table::
   :header-rows: 1

   * - Revision
     - Pin
     - Corner
     - Sign-off (ps)
     - Own check (ps)
   * - B0
     - ``clkbuf_0_clk/A``
     - SS, TT, FF
     - 89.25, 86.80, 86.23
     - 89.25, 86.80, 86.23
   * - B0
     - ``u_hold_line.out_data[142]$_DFF_P_/CLK``
     - TT
     - 55.31
     - 55.31
   * - C0
     - ``u_hold_line.out_data[139]$_DFF_P_/CLK``
     - TT
     - 48.086
     - 48.09

C0's 48.1 ps at TT in the sign-off covers register clock pins only. The
check's 62.9 ps at TT is at a buffer input (``clkbuf_macro_10/A``), which
that figure leaves out. The sign-off's worst pin at SS on C0,
``wire59093/A`` at 86.62 ps, is on a data net. It reads 86.62 ps with the
SPEF and 8.43 ps without.

The check fails
---------------

A copy of ``constraints/ide_tx_c0.sdc`` in the build folder, with the
clock-path limit set to 70 ps, was read on C0's database:

.. code-block:: text

   make -f scripts/own/own.mk own-targets ODB=.../c0/results/6_final.odb \
     SDC=build/bad/ide_tx_c0_clock_path_70.sdc OWN_BUILD=build/bad/c0_limit70 OWN_THREADS=4
   targets: the SDC limits clock-path transitions to 70 ps
   targets: SS corner: worst clock-tree slew 71.8 ps at clkbuf_4_6_0_u_hold_line.g_stage\[2\].stage_clk/A, 5 pins over 70 ps
   targets: FAIL: SS corner: 5 clock-tree pins over the 70 ps clock-path limit, worst 71.8 ps at clkbuf_4_6_0_u_hold_line.g_stage\[2\].stage_clk/A
   targets: TT corner: worst clock-tree slew 62.9 ps at clkbuf_macro_10/A, 0 pins over 70 ps
   targets: FF corner: worst clock-tree slew 59.7 ps at clkbuf_macro_10/A, 0 pins over 70 ps
   targets: FAIL, 1 problems
   make: *** [scripts/own/own.mk:51: own-targets] Error 1

The five pins are the four inputs of ``clkbuf_4_*_0_u_hold_line`` buffers
at 70.5 ps to 71.8 ps and ``clkbuf_macro_10/A`` at 70.9 ps. A copy of the
script that reads the SPEF at SS only fails at the other two corners:

.. code-block:: text

   targets: SS corner: parasitics on all 1521 clock-tree nets
   targets: FAIL: TT corner: no parasitics read (STA-1560)
   targets: FAIL: FF corner: no parasitics read (STA-1560)
   targets: TT corner: worst clock-tree slew 30.5 ps at clkbuf_macro_10/Y, 0 pins over 90 ps
   targets: FF corner: worst clock-tree slew 22.9 ps at clkbuf_macro_10/Y, 0 pins over 90 ps
   targets: FAIL, 2 problems

Its FF reading without the wires is the 22.9 ps of the old check.

Not checked
-----------

No sign-off was run, and ``make signoff`` with the two new scan-mode runs
for A0 and B0 was not run as a whole. The check's guard against a single
clock-tree net without parasitics was seen to pass on all nine runs but
was not seen to fail, since no input was made with one net left out of the
SPEF. The SRAM clock pins are timed with the typical SRAM view at every
corner, so their slews are estimates. The kit's FF file of the RVT simple
cells is a link to its release 250407, whose half adder and XOR cells have
other timing arcs than the SS file, which the timer reports while loading. No such
cell is in the clock tree.
