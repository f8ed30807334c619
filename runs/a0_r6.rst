Run a0_r6: the closing run of revision A0
=========================================

Run a0_r6 is ``make signoff RECORD=--record`` from a clean clone of commit
149e83f, with the RTL of commit 7731566 (the ingress skid gates enabled from
registered state) at ``HOLD_DEPTH`` 12. It carries every fix that the review
of run a0_flow asked for and that could be judged before routing: the clock
tree of *Clock tree of revision A0*, the slew margin and the output buffers
at the pins, the grid derived in *Specification of ide_tx* (Power grid), the
global-route layer adjustments of run a0_r5 and the wider notch pin spans.
Three scripts were changed in the clone while the run went on, each before the
step that reads it, and committed with the same content: the output buffers
use ``insert_buffer`` (e92cb2f), the tree is built to 80 ps with the SRAMs
10 ps early (115d345, before the clock tree), and the a0 stage mends slow
clock wires (6a3b268, before the a0 stage).

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - a0_r4
     - a0_r6
   * - Cells synthesized
     - 63,882
     - 63,921 (8,512.8 um2, SLVT 0%)
   * - Outline
     - 201.3 x 176.0 um, 45.9%
     - 201.3 x 176.0 um, 45.9%
   * - Notch pin pitch, rekey and mask edges
     - 0.238 and 0.310 um
     - 0.250 and 0.326 um
   * - Hold buffers after the tree
     - 7,996
     - 5,138
   * - Setup and hold after the tree (flow's timer)
     - WNS -23.3 ps, hold +9.3 ps
     - WNS +0.4 ps, TNS 0, hold +9.8 ps
   * - Global route
     - no overflow
     - no overflow; M2 55%, M3 50% of their reduced tracks
   * - Slew repair after the last timing repair
     - none
     - 69 outputs given a buffer at their pin; 17 slew violations at the 20%
       margin, mended with 26 buffers
   * - Setup after global routing (flow's timer)
     - WNS -27.4 ps (a0_r5)
     - WNS -16.3 ps, TNS -32.2 ps

The global route ended with seven clock pins over 120 ps, which the flow's
slew repair does not touch, because it holds clock nets:

.. code-block:: text

   clkbuf_0_clk/A                        120.00  270.14 -150.14 (VIOLATED)
   delaybuf_9_clk/A                      120.00  258.50 -138.50 (VIOLATED)
   clk                                   120.00  245.22 -125.22 (VIOLATED)
   clkbuf_macro_9/A                      120.00  133.03  -13.03 (VIOLATED)

The clock port's wire was buffered by the wire repair that the new tree
leaves out, and the state SRAMs' clock buffers hang 70 to 80 um from their
leaf. The a0 stage mends both (a buffer beside the clock pin and one halfway
to each of the four SRAM buffers), which on the globally routed database
left no clock pin at or over 80 ps. The flow itself should buffer the clock
port's wire after the tree; that is left for the next run.
