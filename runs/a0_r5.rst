Run a0_r5: global routing with M2 and M3 held back
==================================================

Run a0_r5 starts from the clock-tree database of run a0_r4 (same RTL, commit
9b920e2, same placement and tree) and routes it globally again with the layer
adjustments of ``flow/ide_tx/route.tcl``. In run a0_r4 the platform's flat
adjustment of 0.25 left M2 and M3 at 46% and 43% of their tracks and M5 to M7
near 10%, and the detailed router met 13,622 violations after its first pass,
most of them on M2 and M3. Holding back 0.55 of M2 and 0.45 of M3, and only
0.15 of M5 to M7, moves the demand up the stack:

.. list-table::
   :header-rows: 1

   * - Layer
     - a0_r4 demand
     - a0_r5 demand
     - a0_r5 use
   * - M2
     - 297,135
     - 200,736
     - 55.7%
   * - M3
     - 380,309
     - 294,355
     - 49.1%
   * - M4
     - 145,010
     - 216,875
     - 32.1%
   * - M5
     - 71,196
     - 147,663
     - 18.6%
   * - M6
     - 57,478
     - 78,336
     - 13.7%
   * - M7
     - 6,334
     - 7,692
     - 1.3%

Overflow stays at zero. Setup after the global-route repair is -27.4 ps
(a0_r4: -28.2 ps) on the same clock-gate enable of the ingress skid buffer,
and hold repair added 194 buffers (a0_r4: 167).

The flow now uses these adjustments. Detailed routing of run a0_r5 has not
been run, so its effect on the router's violations and run time is not
measured.
