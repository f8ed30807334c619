Run a0_flow: whole sign-off of run a0_r4's flow database
=========================================================

``signoff run signoff/ide_tx.toml -D run=a0_r4 -D layout=flow/a0_r4 -j 4``
judged the flow's final database, GDS and synthesized netlist of run a0_r4
(RTL of commit 9b920e2) in the modes func, shift and capture at SS, TT and FF
with extracted parasitics. It ran for 55 minutes. The verdict is SIGNOFF
FAIL: 23 checks pass, and gatesim, ir, slack, clocks, electrical and record
fail. Each failure stands in ``signoff/pending``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  design       14 of 14 items passed, 67 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  crossings    10 of 10 items passed, 116 s
   PASS  lvs          7 of 7 items passed, 299 s
   PASS  equiv        6 of 6 items passed, 422 s
   PASS  parasitics   3 of 3 items passed, 1103 s
   FAIL  electrical   10 of 19 items passed, 1103 s
           fail slew/func/SS: 189 pins over; worst egr_tuser[11] 0.2043 ns (at most 0.12), egr_tuser[12] 0.1896 ns (at most 0.12)
           fail slew/func/TT: 54 pins over; worst egr_tuser[11] 0.1815 ns (at most 0.12), egr_tuser[12] 0.1651 ns (at most 0.12)
           fail slew/func/FF: 41 pins over; worst egr_tuser[11] 0.1705 ns (at most 0.12), egr_tuser[12] 0.1534 ns (at most 0.12)
           fail slew/shift/SS: 189 pins over; worst egr_tuser[11] 0.2043 ns (at most 0.12), egr_tuser[12] 0.1896 ns (at most 0.12)
           fail slew/shift/TT: 54 pins over; worst egr_tuser[11] 0.1815 ns (at most 0.12), egr_tuser[12] 0.1651 ns (at most 0.12)
           fail slew/shift/FF: 41 pins over; worst egr_tuser[11] 0.1705 ns (at most 0.12), egr_tuser[12] 0.1534 ns (at most 0.12)
           fail slew/capture/SS: 189 pins over; worst egr_tuser[11] 0.2043 ns (at most 0.12), egr_tuser[12] 0.1896 ns (at most 0.12)
           fail slew/capture/TT: 54 pins over; worst egr_tuser[11] 0.1815 ns (at most 0.12), egr_tuser[12] 0.1651 ns (at most 0.12)
           fail slew/capture/FF: 41 pins over; worst egr_tuser[11] 0.1705 ns (at most 0.12), egr_tuser[12] 0.1534 ns (at most 0.12)
   PASS  corners      14 of 14 items passed, 1106 s
   FAIL  slack        53 of 54 items passed, 1106 s
           fail setup/func/SS: -0.00812 ns (at least 0), ing_tvalid to u_ing_skid.g_entry[0].u_gate.u_icg/ENA; 2 of 18448 endpoints miss, by 0.009828 ns in all
   PASS  routing      5 of 5 items passed, 1615 s
   PASS  coverage     3 of 3 items passed, 1695 s
   PASS  power        4 of 4 items passed, 1824 s
   PASS  bench        16 of 16 items passed, 1837 s
   PASS  rtl          7 of 7 items passed, 2067 s
   PASS  macros       19 of 19 items passed, 2210 s
   FAIL  ir           0 of 2 items passed, 2254 s
           fail drop/VDD: 10.717 % (at most 3), 75 mV at u_ghash.u_state_h_lo.u_ram (117.323, 164.16)
           fail drop/VSS: 6.3913 % (at most 3), 44.7 mV at u_ghash.u_state_h_hi.u_ram (90.926, 163.776)
   FAIL  gatesim      20 of 24 items passed, 2379 s
           fail synth/test=resets: fails from ones: BENCH FAIL model saw no beats dropped for resynchronization (test resets, 1389 ns), after: [973 ns] resets: core reset mid-flit with traffic on every port; see /var/cache/ide_tx/build/signoff/a0_flow/gatesim/synth/run.test=resets.ones.log
           fail synth/test=registers: fails from seed1, seed3, ones: BENCH FAIL MASK_STRAY at 0x20 reads 00000001, expected 00000000 (test registers, 457 ns), after: [233 ns] registers: out of reset, HOLD_DEPTH 12; see /var/cache/ide_tx/build/signoff/a0_flow/gatesim/synth/run.test=registers.seed1.log
           fail final/test=resets: fails from ones: BENCH FAIL model saw no beats dropped for resynchronization (test resets, 1389 ns), after: [973 ns] resets: core reset mid-flit with traffic on every port; see /var/cache/ide_tx/build/signoff/a0_flow/gatesim/final/run.test=resets.ones.log
           fail final/test=registers: fails from seed1, ones: BENCH FAIL MASK_STRAY at 0x20 reads 00000001, expected 00000000 (test registers, 457 ns), after: [233 ns] registers: out of reset, HOLD_DEPTH 12; see /var/cache/ide_tx/build/signoff/a0_flow/gatesim/final/run.test=registers.seed1.log
   PASS  exceptions   3 of 3 items passed, 3021 s
   PASS  constrained  26 of 26 items passed, 3022 s
   FAIL  clocks       23 of 24 items passed, 3022 s
           fail port_skew/func/SS/clk: 0.056712 ns (at most 0.05), u_ing_skid.g_entry[1].entry_q[145]$_DFF_P_/CLK at 0.4539, mean 0.5107; 20 of 1514 port registers over
   PASS  sdc          33 of 33 items passed, 3024 s
   PASS  drc          3 of 3 items passed, 3228 s
           note: the deck ran on 76 of the die's 378 windows; --seed draws others
           note: 30995 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3321 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ide_tx: run once with --record, and commit it
   figures: bench_cycles_per_64_beats=64 bench_first_beat_latency=16 bench_hold_depth=12 synth_cells=63884 die_area_um2=35439 core_area_um2=34629 cell_area_um2=10796 wire_length_um=5.5071e+05 power_mw=123.14 period_ns=1 setup_slack_ns=-0.00812 hold_slack_ns=0.005696 timed_endpoints=56138 exceptions=11 excepted_endpoints=4720 max_delays_ns=1 first_beat_latency_over_depth=4
   SIGNOFF FAIL ide_tx (not signed off): 23 passed; failed: gatesim, ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Causes
------

The transition misses are on long wires to the egress outputs and on
high-fanout multiplier operands, left by the flow's setup repair after its
last design repair. The setup misses and the port-skew miss both come from
the ingress skid buffer's clock gates, whose clock pins arrive about 220 ps
ahead of the registers, so the enable from ``ing_tvalid`` is short and the
gated entry registers arrive 57 ps ahead of the port registers' mean. The a0
repair stage (see *Run a0_r4: repair stages on the routed database*) mends
both on the routed database.

The IR drop peaks at the GHASH state SRAMs of the north macro row, where
each SRAM draws 5 mW through the M4 pins and the grid has fewer feed points.

The gate-level simulations start from all ones and from random states, while
the RTL bench starts from zeros. After reset, the stray-mask counter reads 1
in test=registers, and test=resets sees no beat dropped for
resynchronization after a core reset mid-flit. A register that powers up set
is counted or acted on before its domain's reset reaches it, which calls for
an RTL change in the next run.

DRC ran on 76 of the die's 378 windows and found nothing beyond the 14 rule
classes that stock blocks break too (30,995 markers).
