Control paths registered a cycle ahead
======================================

Runs r1 and r2 missed 1.0 GHz at global placement by 182 to 234 ps, all on
control logic (see *First placement runs*). With the same flow settings the RTL
of commit b0b8cee still gave WNS -89.2 ps and 208 failing endpoints. Its worst
path read ``beat_seq`` into the 256-entry tag-written lookup, then the framer's
hold decision, and ended on the skid buffer's fill count, 23 stages in all.

Cause
-----

The framer's hold decision made three wide lookups in the cycle it was needed:
the keyed bit of its stream (128 entries), the tag-written bit of its sequence
number (256 entries) and the compare with the pending rekey's stream. The
window compare of the retry control fed the same decision, and the decision
fanned out to the skid buffer, the allocation register's 128-bit select and
the event counters.

Fix
---

Each lookup and the window's full flag and allocated count are now registers
computed from next-state values one cycle ahead (commit 9b920e2). The
allocation register's select and the egress FIFO's non-empty flag lost two
levels each. No port behaviour changed. All twelve bench runs pass, and each
new register has an assertion against the formula it replaces.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - ci-place, commit b0b8cee
     - -89.2
     - -7.5
     - 208
   * - a0_r4, commit 9b920e2
     - +9.9
     - 0.0
     - 0

After the change the worst register-to-register path runs from the egress
buffer's full flag through the hold line's advance to the framer's rekey mark,
with +39.6 ps. The acknowledge check in the retry control is now the deepest
control logic, at 15 levels and about 725 ps without wires. Shortening it
further would add a cycle at the retry port.
