C0 starting paths
=================

These are the paths that C0's closure starts from. They come from B0's
signed-off database of run a0_r9 (release 1.1), timed with C0's functional
constraints (``constraints/ide_tx_c0.sdc``), at SS for setup and at FF for
hold. The layout is B0's and only the constraints are C0's, so the figures
show where 909 ps bites on a layout built for 1.0 GHz. C0's own netlist,
placement and tree will move every one of them. This run covers row C4 in
*Design review of ide_tx*.

Running it
----------

``flow/ide_tx_c0/start_paths.tcl`` times one corner in one OpenROAD session.
It reads the database, the Liberty files and the extracted SPEF that B0's
sign-off used (the sign-off's own copies of the SEQ libraries, whose clock
gate arc it mends), sources C0's constraints as written, with ``test_mode``
and ``scan_en`` held at 0, propagates the clocks and reads the SPEF again
after the constraints, as the sign-off does. From the repository's root, with
the build folder of run a0_r9 in ``B0_BUILD``:

.. code-block:: text

   for corner in SS FF; do START_CORNER=$corner B0_BUILD=/var/cache/ide_tx/r9_build openroad -no_init -no_splash -exit -threads 4 flow/ide_tx_c0/start_paths.tcl || break; done

``B0_BUILD`` defaults to ``build``, which holds ``eco/ide_tx/b0/results``
and ``signoff/ide_tx_b0`` after ``make signoff``. The reports go to
``build/c0_start`` (``START_DIR`` names another folder), and ``START_SDC``
replaces the constraint files. The SS session took 95 s and the FF session
82 s with four threads on a shared machine.

========================== ================================================================
File                       Content
========================== ================================================================
``setup_counts_SS.tsv``    endpoints under 0, 50, 100 and 150 ps by unit and by path class
``setup_endpoints_SS.tsv`` every endpoint under 150 ps with its worst path's class and start
``worst_setup_SS.tsv``     the worst ten paths with depth, fanout and the cell and wire split
``worst_setup_SS.rpt``     the same ten paths in full, clock paths expanded
``max_slew_SS.rpt``        the worst transition and every violator of the 90 ps limit
``hold_counts_FF.tsv``     the same counts for hold at FF
``hold_endpoints_FF.tsv``  every endpoint under 150 ps of hold slack at FF
``worst_hold_FF.rpt``      the worst hold paths at FF
========================== ================================================================

A unit is the ``u_*`` prefix of the endpoint's instance. Registers outside
the units (``events_q``, ``alloc_seq_q``) count as ``top`` and output ports
as ``ports``. A path's class is reg-to-reg, input from a port group
(``ing``, ``egr``, ``rty``, ``msk``, ``rky``, ``csr``, ``scan``) or output to
one. A register path that ends on a scan input (``SI``) is a scan hop. Each
endpoint counts once, in the class of its worst path. The script also
searches every class alone, where an endpoint counts in each class that
reaches it, and it stops if an endpoint under 150 ps falls in no class. Cell
delay includes the launching register's clock-to-output delay, and a port's
path is counted from the port, without its external delay.

Checking the session
--------------------

With B0's own constraints (``START_SDC="constraints/ide_tx.sdc
eco/ide_tx_b0.sdc"``, ``START_DIR=build/c0_start/b0_own``) the same two
sessions give worst setup +19.0 ps (``ing_tvalid`` to
``u_ing_skid.port_count_q[2]``) and worst hold +3.0 ps at FF, which are the
figures of B0's sign-off. The slacks of its 1,037 endpoints under 150 ps at
SS were compared once with the sign-off's timing facts
(``signoff/ide_tx_b0/timing/func/SS/sta.tsv`` of run a0_r9), and none differs
by more than 0.05 ps.

The class check stopped the script's first version, whose register search
ended at registers only and so missed the enables of the clock gates:

.. code-block:: text

   Error: start_paths.tcl, 190 endpoint u_framer.u_gate_data.u_icg/ENA at -4.9 ps falls in no path class

A ``B0_BUILD`` without the database stops before anything is read
(``Error: start_paths.tcl, 16 missing /work/main/build/eco/ide_tx/b0/results/6_final.odb``),
and so does a corner other than SS or FF.

Setup at SS
-----------

The worst setup slack is -34.1 ps. In all, 185 endpoints fail, 789 are under
50 ps and 2,199 under 150 ps. No pin exceeds the 90 ps transition limit, and
the worst is the tree's root input, 0.7 ps under it:

.. code-block:: text

   Pin                                   Limit   Slew  Slack
   ---------------------------------------------------------
   clkbuf_0_clk/A                         90.0   89.3    0.7 (MET)

The table gives the number of endpoints under each limit (ps) by unit, for
setup at SS and hold at FF, and the worst slack (ps). A dash means that no
endpoint of the unit is under 150 ps.

=================== ===== ===== ====== ====== ======== ====== ====== ========
Unit                Setup at SS                        Hold at FF
------------------- ---------------------------------- ----------------------
\                   < 0   < 50  < 100  < 150  Worst    < 50   < 100  Worst
=================== ===== ===== ====== ====== ======== ====== ====== ========
all endpoints       185   789   1,528  2,199  -34.1    14,744 17,370 +3.0
``u_ghash``         14    157   584    882    -34.1    4,909  6,080  +4.1
``u_mask_port``     113   481   630    718    -17.9    1,658  1,765  +5.2
``u_egress``        34    109   200    291    -28.3    488    588    +6.5
``u_counter_alloc`` 0     1     25     114    +47.7    595    929    +4.4
``u_ing_skid``      12    15    19     90     -22.0    620    626    +3.0
``u_retry_ctrl``    8     16    30     39     -23.6    58     107    +5.9
``u_framer``        2     3     17     26     -13.6    315    356    +5.4
``u_rekey_port``    1     1     1      12     -33.4    528    541    +5.9
``u_csr_regs``      0     0     11     11     +60.2    305    452    +8.2
``u_hold_line``     1     2     2      2      -9.3     3,435  3,550  +4.4
``u_replay_log``    0     0     0      1      +136.9   612    945    +4.8
``u_finalize``      \-    \-    \-     \-     \-       967    1,042  +4.9
``u_csr_front``     \-    \-    \-     \-     \-       118    154    +5.4
``u_rst_sync_core`` \-    \-    \-     \-     \-       1      1      +16.8
``u_rst_sync_csr``  \-    \-    \-     \-     \-       1      1      +13.9
top                 0     2     4      5      +43.8    26     43     +12.9
ports               0     2     5      8      +28.2    108    190    +45.2
=================== ===== ===== ====== ====== ======== ====== ====== ========

By the class of each endpoint's worst path:

=================== ===== ===== ====== ====== ======== ====== ====== ========
Class               Setup at SS                        Hold at FF
------------------- ---------------------------------- ----------------------
\                   < 0   < 50  < 100  < 150  Worst    < 50   < 100  Worst
=================== ===== ===== ====== ====== ======== ====== ====== ========
reg-to-reg          16    163   712    1,194  -34.1    4,770  7,255  +4.4
in from ``msk``     113   480   575    595    -17.9    513    517    +5.9
in from ``egr``     42    117   201    288    -28.3    2      2      +27.0
in from ``ing``     12    15    19     90     -22.0    306    307    +3.0
in from ``rty``     0     8     11     11     +6.5     \-     \-     \-
in from ``rky``     1     1     1      8      -33.4    256    256    +5.9
in from ``scan``    1     3     4      5      -9.3     2      3      +9.2
in from ``csr``     \-    \-    \-     \-     \-       41     42     +5.4
out to ``ing``      0     0     1      2      +82.2    0      9      +60.5
out to ``rty``      0     0     1      1      +62.4    \-     \-     \-
out to ``scan``     0     2     3      5      +28.2    0      2      +72.9
out to ``egr``      \-    \-    \-     \-     \-       108    138    +45.2
out to ``msk``      \-    \-    \-     \-     \-       0      8      +76.4
out to ``csr``      \-    \-    \-     \-     \-       0      33     +53.6
out to ``rky``      \-    \-    \-     \-     \-       0      0      +130.1
scan hop            \-    \-    \-     \-     \-       8,744  8,761  +4.1
reg-to-reg, clk_csr \-    \-    \-     \-     \-       2      37     +13.9
=================== ===== ===== ====== ====== ======== ====== ====== ========

Searched alone, reg-to-reg reaches 748 endpoints under 100 ps and 1,326 under
150 ps. The 132 endpoints more than in the table have a worse path from a
port, so a register path waits behind each of those port paths once it is
mended. No path between ``clk`` and ``clk_csr`` is under 150 ps.

The worst ten setup paths:

.. list-table::
   :header-rows: 1
   :widths: 7 20 26 9 7 11 20

   * - Slack (ps)
     - Start
     - End
     - Levels (buffers)
     - Fanout
     - Cells, wire (ps)
     - Cause
   * - -34.1
     - ``u_ghash.op_q[9]`` (``op_q.closing``)
     - ``u_ghash.g_copy[3].key_copy_q[92]``
     - 16 (14)
     - 12
     - 782.9, 71.5
     - ``issue_length`` selects H or H^2 for all four key copies through 7 buffers, and bit 92 takes 6 more to copy 3
   * - -33.4
     - ``rky_valid``
     - ``u_rekey_port.u_gate_data.u_icg/ENA``
     - 9 (8)
     - 2
     - 309.4, 56.2
     - the rekey valid enables a clock gate whose clock pin sees the edge 161.2 ps before the register that the budget counts from
   * - -28.4
     - ``u_ghash.op_q[9]``
     - ``u_ghash.g_copy[2].key_copy_q[92]``
     - 16 (14)
     - 12
     - 782.9, 71.4
     - as the first path, to copy 2
   * - -28.3
     - ``egr_tready``
     - ``u_egress.out_data[142]``
     - 10 (7)
     - 8
     - 423.0, 34.6
     - the egress pop decision reaches the output register's data select through five buffers
   * - -28.1
     - ``egr_tready``
     - ``u_egress.out_data[137]``
     - 10 (7)
     - 8
     - 422.1, 34.6
     - as above
   * - -26.8
     - ``egr_tready``
     - ``u_egress.out_data[139]``
     - 10 (7)
     - 8
     - 421.3, 34.2
     - as above
   * - -25.6
     - ``egr_tready``
     - ``u_egress.out_data[136]``
     - 10 (7)
     - 8
     - 420.6, 34.5
     - as above
   * - -25.5
     - ``egr_tready``
     - ``u_egress.out_data[140]``
     - 10 (7)
     - 8
     - 420.4, 34.3
     - as above
   * - -25.5
     - ``egr_tready``
     - ``u_egress.out_data[143]``
     - 10 (7)
     - 8
     - 421.3, 33.9
     - as above
   * - -25.4
     - ``egr_tready``
     - ``u_egress.out_data[138]``
     - 10 (7)
     - 8
     - 420.2, 34.4
     - as above

Only three causes make up the ten. The key copies load H or H^2 according to
``issue_length``, which is ``op_valid_q`` and the last and closing bits of
``op_q``. The select is carried to 128 multiplexers by a tree of 7 buffers,
and each multiplexer output reaches its four copies through up to 6 more.
Fourteen key-copy endpoints fail, all from ``op_q[9]``, and ``op_valid_q``
itself reaches the same registers at +34.2 ps. The wire share of the path is
small only because the buffers carry the distance. The report shows the
start of the select tree and the gated capture clock:

.. code-block:: text

                   18.1    0.3  383.6 ^ u_ghash.op_q[9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        4    3.0   61.9  101.9  485.5 ^ u_ghash.op_q[9]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        2    1.6   31.3   30.9  516.4 v _059788_/Y (INVx1_ASAP7_75t_R)
        5   14.3   45.0   50.1  566.6 v _059789_/Y (AND3x4_ASAP7_75t_L)
        3    9.1   34.8   63.6  646.7 v place34489/Y (BUFx5_ASAP7_75t_R)
   ...
                   46.2    7.0 1238.0 ^ u_ghash.g_copy[3].key_copy_q[92]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   ...
                   19.3    0.6 1266.2 ^ u_ghash.g_copy[3].key_copy_q[92]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         -30.0 1236.2   clock uncertainty
                           7.0 1243.2   clock reconvergence pessimism
                         -39.3 1203.9   library setup time
                                -34.1   slack (VIOLATED)

The port paths lose twice. Their external delay counts from the mean clock
arrival at the registers (410.8 ps after the edge at the launch), while the
capturing clock pins sit earlier in B0's tree. The rekey gate's clock pin
sees the edge at 249.6 ps and the egress output register's at 349.3 ps, so
those paths have 161.2 ps and 61.5 ps less than their budget suggests before
any logic.

Outside the ten, the groups that fail are these:

- ``msk_rsp_valid`` writes the mask response queue, four entries of 128 bits,
  and 111 of its 512 registers fail (worst -17.9 ps at
  ``u_mask_port.u_response_queue.entry_q[0][110]``). ``msk_req_ready`` fails
  at 2 bits of ``msk_req_counter``. The mask port holds the most endpoints
  under 50 ps (480).
- ``ing_tvalid`` and ``ing_tuser`` fail at 12 skid-buffer registers, worst
  -22.0 ps at ``u_ing_skid.port_count_q[2]``, the worst path of A0 and B0.
- ``egr_tready`` also fails at 8 bits of ``u_retry_ctrl.sent_q`` and at
  ``u_egress.spare_q``.
- ``u_hold_line.out_data[146]`` fails into the framer's clock gate enable
  (-4.9 ps) and ``u_framer.f_rekey_match_q`` (-13.6 ps).
- ``scan_in`` fails into a hold-line scan input by 9.3 ps, against the 364 ps
  that the functional constraints give the test inputs.

The multiplier's stage cut is balanced and not in the list. Its first half
(key copies to ``u_ghash.u_mult.group_node``) has +99.5 ps, and its second
half back to the block copies through the product bypass has +87.8 ps.

Hold at FF
----------

No endpoint fails hold at FF. The worst is +3.0 ps from ``ing_tuser[10]`` to
``u_ing_skid.g_entry[0].entry_q[139]``, as in B0's sign-off. The counts are
those of the session with B0's own constraints, because C0 keeps B0's 10 ps
hold uncertainty and minimum port delays of 0, and hold does not depend
on the period. Scan hops and reg-to-reg paths make up 13,514 of the 14,744
endpoints under 50 ps.

Against A0 and B0 at 1.0 GHz
----------------------------

C0 was first planned from A0's figures at 1.0 GHz: the worst reg-to-reg path
at +57.6 ps, 24 endpoints under 100 ps and 275 under 150 ps, and 562 port
paths into the mask port and 176 into egress under 150 ps. The A0 column
below was counted once, outside the script, from the timing facts of A0's
sign-off of run a0_r9 at SS, each endpoint by its worst path. It gives the
same reg-to-reg figures, and 561 mask and 185 egress inputs. The B0 column is
this script with B0's own constraints.

=================================== ============ ============ ============
Figure at SS                        A0, 1.0 GHz  B0, 1.0 GHz  B0, 909 ps
=================================== ============ ============ ============
Worst setup (ps)                    +19.4        +19.0        -34.1
Worst reg-to-reg (ps)               +57.6        +56.9        -34.1
Reg-to-reg under 100 ps             24           25           712
Reg-to-reg under 150 ps             275          256          1,194
Inputs from ``msk`` under 150 ps    561          557          595
Inputs from ``egr`` under 150 ps    185          183          288
Endpoints under 0                   0            0            185
Transition violators (B0's 90 ps)   \-           0            0
=================================== ============ ============ ============

B0's repairs cost little slack in bulk. The worst reg-to-reg path lost 0.7 ps
and the counts barely moved, but a few endpoints lost much more. Each slack
of A0's sign-off was shifted by the change that its class sees at 909 ps
(next section) and compared once, outside the script, with this list. Three
endpoints that A0's figures put above 0 fail on B0's layout, which is the
case of row C4:

=========================================== ========= ============== ============
Endpoint                                    A0 (ps)   A0 at 909 ps   B0 at 909 ps
=========================================== ========= ============== ============
``u_framer.u_gate_data.u_icg/ENA``          +132.1    +41.1          -4.9
``u_ghash.g_copy[3].key_copy_q[105]``       +113.4    +22.4          -1.3
``u_egress.out_data[144]``                  +57.3     +2.3           -0.6
=========================================== ========= ============== ============

In the same way, 14 endpoints are under 100 ps at 909 ps although their
shifted A0 slack is above it, and 5 are under 50 ps.

What the list means for C0
--------------------------

At 909 ps every reg-to-reg path needs 91 ps more. A port path needs less,
because its external delay shrinks with the period. The worst path of each
class moved by exactly that amount between the two B0 sessions:

============= ================= =============== =============== =======
Class         External delay    B0, 1.0 GHz     B0, 909 ps      Moved
============= ================= =============== =============== =======
reg-to-reg    \-                +56.9           -34.1           91.0
``ing``       550 to 500 ps     +19.0           -22.0           41.0
``egr``       400 to 364 ps     +26.7           -28.3           55.0
``rty``       400 to 364 ps     +61.5           +6.5            55.0
``msk``       350 to 318 ps     +41.1           -17.9           59.0
``rky``       350 to 318 ps     +25.6           -33.4           59.0
============= ================= =============== =============== =======

The list is therefore led by port paths, not by GHASH. Of the 185 failing
endpoints, 169 start at a port, and the mask response queue alone holds 111.
The key-copy select is the only reg-to-reg group that fails in number. C0's
placement matters most at the mask response queue, the egress output register
and the skid buffer's count, which must sit near their pins, and at the
key-copy select, whose buffer tree must follow the copies' placement. Clock
gates and port registers that the tree reaches early (the rekey gate at 249.6
ps against a mean of 410.8 ps) lose the difference from their budget, and C0's
tree can give part of it back by reaching them later. B0's tree leaves 0.7 ps
of transition margin at its root, which is why C0 builds its tree to 80 ps
(*Specification of ide_tx*, Revision C0, Clock tree).

Not covered
-----------

This is B0's layout under C0's constraints, not C0. The reference register
that ``at_mean_arrival`` chose is B0's, and C0's tree will choose its own.
Only setup at SS and hold at FF were run, in the functional mode. TT, setup
at FF, hold at SS and the scan modes were not. The comparison with A0 uses
A0's sign-off, which ran with 5 ps of hold uncertainty and a 120 ps
transition limit. Neither enters a setup slack.
