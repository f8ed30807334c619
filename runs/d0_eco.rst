D0 ECO
======

Revision D0 is made by ``make eco-d0`` (``eco/d0/eco_d0.mk`` and
``eco/d0/eco_d0.tcl``) on B0's routed database. The start is run a0_r9's B0,
whose DEF and netlist digests equal release 1.0's (*Release 1.2*). The
reason for an RTL change after freeze is the failing ``test=resets`` runs at
a 4-cycle core reset in *Reset length* and review row C5. The change itself
is ``eco/d0/rtl.patch`` (*Specification of ide_tx*, Revision D0). This record
is of run d0_r1, made with the stage of commit b658330 at 8 threads. The
stage's last step, which names the new nets apart from the new cells (a net
and an instance of one name stopped Icarus in the own checks), came at
commit 688f00a and was run on that result; ``make eco-d0`` runs both.

Edits
-----

The stage finds the handshake's cells by query, checks that each is driven
as in B0's synthesized structure, and stops otherwise. The edits are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cell
     - Function
   * - ``u_rst_sync_csr_core.stage_q[0]``, ``stage_q[1]`` (``DFFHQNx1``),
       ``eco_d0_csr_core_stage_inv``
     - ``rst_csr_n`` into ``clk`` through two flops, not scan flops, like
       the other reset synchronizers
   * - ``eco_d0_test_mode_inv``, ``eco_d0_test_csr_reset`` (``NOR2``),
       ``eco_d0_csr_rst`` (``AO21``)
     - ``csr_rst = test_mode ? !rst_csr_n : !stage_q[1]``
   * - ``eco_d0_req_held`` (``NOR3``)
     - ``req_sync && !rst && !csr_rst``, now the input of both access
       gates in place of ``req_sync``
   * - ``eco_d0_ack_keep`` (``OAI21``)
     - ``ack_q || !(rst || csr_rst)``, in place of the inverted core reset
       at the gate that forms ``ack_q``'s next state
   * - ``eco_d0_sync_req_stage_inv``
     - ``u_sync_req`` stage 0 into stage 1 without the core reset. Stage 0
       takes ``core_req`` directly

The two old clear gates of ``u_sync_req`` (``_069274_``, ``AND2x2``, and
``_112943_``, ``NOR2x1``) stay in place with their outputs unloaded, so that
no B0 cell moves or goes. Each new cell is placed beside its loads (beside
``ack_q`` where it drives only new cells) and legalized with every B0 cell
locked. The new flops hang on the nearest leaf buffer that already clocks the
handshake: ``stage_q[0]`` on ``clknet_leaf_89_clk_regs`` (1.3 um) and
``stage_q[1]`` on ``clknet_leaf_90_clk_regs`` (1.2 um). No clock buffer is
added, moved, resized or removed.

.. code-block:: text

   start cells            79439
   cells added            9
   cells resized          0
   cells removed          0
   start cells moved      0
   cells left unloaded    2
   nets routed            22

                              before      after
   slew violations                 0          0
   hold failing                    0          0
   hold WNS (ps)                 4.1        4.1
   setup WNS (ps)               11.3       11.3
   setup failing                   0          0

   new failing setup endpoints: 0

These figures are the stage's own, with its extracted SPEF at both corners
(``build/eco/ide_tx/d0/reports/d0_counts.txt``). The worst setup path from
the request synchronizer lost 26.7 ps (341.1 to 314.4 ps of slack at SS, to
``u_csr_regs.count_q[4][5]``) through the new ``NOR3``. The worst paths of
the block are B0's, unchanged (``d0_before_setup_paths.rpt`` and
``d0_after_setup_paths.rpt``).

Routing
-------

The stage drops the wires of the 22 nets whose pins changed (13 of B0's, two
of them the clock leaves, and 9 new), routes them globally in incremental
mode and then in detail. A first run (d0_r0) did this with the design's
non-default rules in place. The detailed router found 171 spacing and short
violations on M1 and M2 in its first iteration (26 minutes), needed four
iterations and 70 minutes in all to clear them, and in doing so rerouted 130
untouched nets:
83 clock nets, the clock root's wire among them, and 47 signal nets. The
stage's own timing then read one transition over 90 ps.

Every one of the 89 nets that carry a non-default rule of the clock tree is
a clock net, and 83 of them were among the rerouted. Run d0_r1 holds those
rules off the untouched nets while the detailed router runs and puts them
back after it. The router then found 33 violations in the first iteration
and none after the fourth, in 34 minutes (the whole stage took 43 minutes,
peak 31.0 GB).

``make d0-wires`` (``eco/d0/wires.py``) compares every net's routing in B0's
DEF and D0's:

.. code-block:: text

   nets in the start       79996
   nets with a new wire    17
     of them clock nets    2 clknet_leaf_89_clk_regs clknet_leaf_90_clk_regs
   nets with new rule marks alone (TAPER), same shapes  89
   nets added              9
   nets removed            0
   neighbours moved by the router inside the window  4
     _001725_
     _019945_
     _019946_
     net83
   changed, not listed     0
   held net clk: unchanged
   held net eco_clock_port_net48123: unchanged
   held net clknet_0_clk: unchanged
   wires: PASS

The clock root's wire, the clock port's net and every clock net but the two
touched leaves keep their shapes. Four signal nets that the stage did not
touch were rerouted by the detailed router to clear shorts with the new
wires, all within 15 um of the new cells, the nearest 9 um from the clock
root's wire. The check names them and fails on any such net outside that
window. It was seen to fail on A0's DEF against B0's, where the ECO of B0
moved the clock root's wire.

Two things fall short of the plan here. The route touched these four nets
besides its own. And the 89 nets whose rules were held off keep their shapes
exactly, but the detailed router wrote their wires back without the rule,
so D0's DEF marks their segments ``TAPER`` (default rule) where B0's does
not. The drawn metal is the same, so the sign-off's checks see no change;
a later ECO on D0 would route near them at default spacing.

Clock-tree slews
----------------

``scripts/own/targets.tcl`` on D0's database (``make signoff-d0``, in func,
shift and capture, the same reading in each) against B0's (run a0_r9):

.. list-table::
   :header-rows: 1

   * - Corner
     - B0
     - D0
   * - SS
     - 89.2 ps at ``clkbuf_0_clk/A``
     - 89.5 ps at ``clkbuf_0_clk/A``
   * - TT
     - 86.8 ps
     - 87.0 ps
   * - FF
     - 86.2 ps
     - 86.5 ps

The root's wire keeps its shapes, but ``rst_csr_n``'s input-buffer net
(``net663``), which must take the new synchronizer's load and so is routed
again, now leaves the buffer on M3 at x = 34.065 um, one M3 track from the
root wire's M3 stub at x = 34.101 um, and runs south beside its M5 run to
y = 170.5 um. The coupling raised the root input by 0.3 ps at SS, to 0.5 ps
under the 90 ps limit. A blockage along the root wire during the route
would keep that net away; it was not tried, since each run of the stage
takes 45 minutes.

Picture
-------

.. image:: pictures/d0_eco_window.png

D0's GDS from x = 4 to 36 um and y = 162 to 176 um (north edge), M1 to M5,
drawn by ``eco/d0/eco_picture.py``. The nine new cells are outlined in white,
beside the handshake's registers at x = 10 to 13 um. The clock root's wire
leaves the clock port's buffer at x = 34.1 um and runs south on M5.
