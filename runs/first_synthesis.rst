First synthesis and the hold-line depth
=======================================

The full RTL was synthesized at the slow corner with RVT first and LVT as the
second flavour (``make -f flow/Makefile synth``). Run r1 (RTL of 18:56) gave
70,440 cells, 60,669 of them without buffers, and 8,851 um2 of standard cells
besides 5,277 um2 of macros. The GHASH unit alone accounts for about 41,700
cells, of which the 128 x 128 multiplier array is about 36,700. The plan's
48,000 cells for the whole block is therefore out of reach by the hold line
alone, since each hold-line beat costs only about 290 cells.

The hold-line depth was swept on one RTL snapshot (20:50), synthesis only.

.. list-table::
   :header-rows: 1

   * - HOLD_DEPTH
     - Cells
     - Without buffers
     - Flops
     - Cell area (um2)
   * - 12
     - 63,988
     - 58,899
     - 8,792
     - 8,494
   * - 16
     - 65,157
     - 60,032
     - 9,388
     - 8,696
   * - 20
     - 66,313
     - 61,182
     - 9,984
     - 8,901

Depth 12 comes nearest the planned count and is the value built. It still
leaves the tag four cycles of margin at the hold-line exit with masks that
arrive within 20 cycles. The count stays about a third above the estimate,
and this is listed as an open item. Cutting function to meet the estimate
is not an option.

Note: SLVT is not used at all (RVT and LVT only), so the SLVT share is 0%.
