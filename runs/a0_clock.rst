Clock tree of revision A0
=========================

Run a0_r4's tree spread its sinks over 165 ps at the slow corner and needed
7,996 hold buffers, about a tenth of the instances. Each trial below rebuilt
the tree on run a0_r4's placement (``3_place.odb``) with the flow's clock-tree
step and its hold repair, and was read at the slow corner with placement
estimates (M5 for clock wires), which is where the spread of run a0_r4 was
first seen.

Where the spread came from
--------------------------

The register clock pins of run a0_r4's tree were traced back to the port.
Their depth differed from 14 to 19 cells, and each level cost about 35 ps:

.. code-block:: text

   depth 14  1437 registers  493.8..546.2 ps  mean 520.2   (routed, SPEF)
   depth 15  1654 registers  530.0..582.0 ps  mean 555.2
   depth 17    11 registers  576.8..614.6 ps  mean 588.7
   661.1 clkbuf_macro_5 ... wire42314,max_length42315,wire42316,max_length42317,clkbuf_5_24__f_clk_regs,...

Three causes stood out:

* ``repair_clock_nets -max_wire_length 40`` after the tree put ``wire*`` and
  ``max_length*`` buffers on some branches and not on others, so depth, not
  wire, set the spread.
* The SRAM clock pins sit in the macro channels, far from any leaf. Their
  buffers were fed through chains of wire buffers and arrived up to 120 ps
  after the registers.
* Some registers hung directly on buffers that also drive the next level of
  the tree, a whole level early. The tree builder's dummy loads
  (``clkload*``) hide this from a count of buffer loads.

Fixes
-----

The tree is built with LVT buffers every 30 um and no wire repair afterwards,
the SRAM buffers are balanced with the clock gates against the ungated
registers, and registers on a mixed buffer are moved behind a buffer of their
own (``flow/ide_tx/clock_post.tcl``, ``flow/ide_tx/clock_balance.tcl``).
A further step that delayed early branches of the register tree from the
root down was tried and dropped: a buffer ahead of a large tree buffer
delayed by 25 to 40 ps, so it moved both ends of the spread and gained
nothing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Ungated registers (ps)
     - Registers behind gates (ps)
     - SRAMs (ps)
     - Hold buffers
   * - a0_r4
     - RVT, 60 um, wire repair at 40 um
     - 543.8 to 628.7
     - 525.9 to 634.6
     - 582 to 709
     - 7,996
   * - cx_a
     - as a0_r4, SRAMs balanced
     - 543.8 to 651.4
     - 525.9 to 634.6
     - 582 to 656
     - 7,346
   * - cx_b
     - RVT, 30 um, no wire repair
     - 568.2 to 661.9
     - 580.9 to 663.5
     - 619 to 647
     - 6,942
   * - cx_c
     - LVT, 30 um, no wire repair
     - 465.9 to 533.4
     - 480.0 to 528.6
     - 501 to 512
     - 5,193
   * - cx_j
     - cx_c, mixed buffers split
     - 482.9 to 526.2
     - 506.5 to 556.6
     - 510 to 533
     - 5,620

Setting cx_j went into the closing run: the ungated spread falls from 85 to
43 ps, the SRAMs come within 10 to 30 ps of the registers instead of up to
80 ps after them, the insertion delay falls by about 90 ps and the hold
buffers by 30%. The clock gates sit about 20 ps after the ungated mean,
because they are balanced to the 90th percentile. These figures are from
placement estimates. Routed and extracted, run a0_r6 spreads its ungated
registers over 50 ps (413 to 463 ps) against 88 ps in run a0_r4 (see *Run
a0_r6: the closing run of revision A0*). Not tried: a tree of the tool's own with fixed taps,
and clustering settings.
