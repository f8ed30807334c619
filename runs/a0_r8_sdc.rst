Hand-off constraints on the databases of run a0_r8
==================================================

The views of release 1.0 (run a0_r8) carried ``ide_tx_func.sdc``,
``ide_tx_shift.sdc`` and ``ide_tx_capture.sdc``, each joined from the
project's constraint files, and ``ide_tx.sdc``, the flow's own constraints.
The joined files source the sign-off's SDC helper from its installed path
and take the reference register of every port delay from
``at_mean_arrival``. A timer without the sign-off installed stops at the
``source``, and with it installed the port delays follow whatever layout is
loaded. The release's views were not self-contained.

``make views`` now writes one file for each mode and corner with every
external delay resolved to a number, and checks each one in a plain ``sta``
session against the sign-off's port slacks (``flow/views.mk``, target
``views-sdc``). The Views section of *Integration notes for ide_tx*
describes both and lists the arrivals used.

Runs
----

Nothing was rebuilt. The generator read run a0_r8's routed databases
(``eco/ide_tx/a0/results`` and ``eco/ide_tx/b0/results`` of its build), and
the check read copies of that run's ``ide_tx.v`` and SPEF views and its
sign-off reports. Both revisions went through ``make -f flow/views.mk
views-sdc`` with ``VIEW_DIR`` at the copies, ``VIEW_RESULTS`` at those
databases and ``VIEW_SIGNOFF`` at the run's sign-off folders. The scan modes
were read with ``constraints/ide_tx_scan.sdc`` as it stands in this commit,
which is the file that made the release's scan-mode reports.

.. list-table:: Port paths against the sign-off (largest difference 0.001 ps in every row)
   :header-rows: 1

   * - Revision
     - Mode
     - Setup paths (SS, TT, FF)
     - Hold paths (SS, TT, FF)
     - Worst setup at a port (SS)
     - Worst hold at a port (SS)
   * - A0
     - func
     - 1,808, 1,811, 1,811
     - 1,402, 1,399, 1,398
     - +19.4 ps, ``ing_tvalid``
     - +4.6 ps, ``ing_tuser[5]``
   * - A0
     - shift, capture
     - 2,405, 2,405, 2,405
     - 1,402, 1,399, 1,398
     - +207.0 ps, ``rst_n``
     - +4.6 ps, ``ing_tuser[5]``
   * - B0
     - func
     - 1,805, 1,811, 1,811
     - 1,402, 1,401, 1,399
     - +19.0 ps, ``ing_tvalid``
     - +9.8 ps, ``ing_tuser[2]``
   * - B0
     - shift, capture
     - 2,401, 2,404, 2,404
     - 1,402, 1,401, 1,399
     - +205.3 ps, ``rst_n``
     - +9.8 ps, ``ing_tuser[2]``

All 18 files pass, and every path matched with its start and end. The
helper picked the same registers in the generator's sessions as in the
sign-off's, and the mean of each register's early and late arrival equals
the sign-off's reference figure to 0.001 ps. The worst setup slacks equal
the sign-off's figures of run a0_r8 (+19.4 ps for A0 and +19.0 ps for B0).
The scan modes show the reset path as their worst setup because the clocks
run at 200 MHz while the resets keep their 1,000 ps bound. The
generator took 370 s for A0 and 411 s for B0, and the check 208 s and
163 s, three sessions at a time on a shared machine.

The 0.01 ps limit of the check rests on these runs. The written delays and
the slacks of both reports are rounded to 0.001 ps, the views' SPEF equals
the sign-off's own extraction but for its header, and both sessions run the
same delay calculation. Anything beyond rounding is a real difference.

The check fails
---------------

The check was run once on the release's own ``views/a0/ide_tx_func.sdc`` at
SS:

.. code-block:: text

   python3 flow/lib/views_sdc.py check --views r8_build/views/a0 --signoff r8_build/signoff/ide_tx \
     --sdc func:SS:ide_tx_func.sdc --tolerance 0.01 ...
   views_sdc: ide_tx_func.sdc against .../signoff/ide_tx/timing/func/SS: not compared: fail
   views_sdc:   sta stopped with status 1
   views_sdc:   Error: the constraints read /opt/signoff/sdc.tcl, which is outside the views in .../views/a0
   views_sdc: error: 1 of 1 constraint files differ from the sign-off or did not run

A copy of the new ``ide_tx_func_slow.sdc`` of A0 with the ingress ``-max``
delay raised by 1 ps also fails, on 313 of its 1,808 setup paths:

.. code-block:: text

   views_sdc: ide_tx_func_slow.sdc against .../timing/func/SS: 1808 setup and 1402 hold paths at 860 ports,
     largest difference 1.001 ps, worst setup 18.4 ps at ing_tvalid, worst hold 4.6 ps at ing_tuser[5]: fail
   views_sdc:   max setup from ing_tvalid to u_ing_skid.count_q[0]$_SDFF_PP0_/D: 149.633 ps in the views,
     150.633 ps in the sign-off

The generator was also given 21 short constraint files, one construct each.
It wrote the inline and the variable forms of ``at_mean_arrival``, a delay
without ``-max`` or ``-min`` (as two commands), a delay against the clock
alone and a ``foreach`` body. It
stopped with the file and line on every other one: a ``source`` of any other
file or inside a block, ``mean_clock_arrival``, an arrival variable used in an
expression or set twice, a delay that is not a plain number, a
``-reference_pin`` or ``-clock_fall``, an arrival request inside a block,
``proc``, ``eval``, an unknown command, ``exec`` inside brackets, an expanded
word that is no arrival, two expanded words and unbalanced brackets.

Liberty of the clock gates
--------------------------

The generator first read the kit's own Liberty, and the shift mode of A0 at
SS gave no arrival at the register that the sign-off had picked
(``u_ghash.u_mult.group_node[223]$_DFF_P_/CLK``). Its clock comes through
``u_ghash.u_mult.u_partial_gate.u_icg``, whose test enable is at 1 in shift.
The sign-off reads the kit's ``asap7sc7p5t_SEQ_*`` libraries with the
``when`` condition ``(ENA) + (!ENA * SE)`` removed from the clock arc of
each clock gate, and with that copy the clock passes. With the kit's own
files 32 clock gates pass no clock in shift mode, and 5,530 of A0's 8,788
register clock pins have none at SS. Capture mode loses no clock either
way. Both scripts therefore read the sign-off's copy of a kit file where the
sign-off made one, two files a corner.

With the scan modes' own constraints
------------------------------------

The runs above read the scan SDC of release 1.0, which joined the functional
constraints. The scan modes now read ``constraints/ide_tx_scan.sdc`` alone,
with every delay counted from the clock edge at the pin (*Release 1.1*, Scan
modes). The files were generated and checked again against a sign-off of the
timing checks on run a0_r8's A0 with that configuration (commit 7ee1be9,
``signoff run signoff/ide_tx.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``):

.. code-block:: text

   views_sdc: mode shift reads constraints/ide_tx_scan.sdc and asks for 0 clock arrivals
   views_sdc: ide_tx_capture_slow.sdc against .../a0_timing/timing/capture/SS: 2512 setup and 826 hold paths
     at 692 ports, largest difference 0.000 ps, worst setup 1771.4 ps at rst_n, worst hold 710.6 ps at egr_tdata[56]: pass
   views_sdc: all 9 constraint files match the sign-off within 0.01 ps

B0's files, checked in the same way against a sign-off of the same timing
checks on run a0_r8's B0 (``signoff/ide_tx_b0.toml``), also all match within
0.01 ps (largest difference 0.000 ps; worst scan-mode port setup +2,015.9 ps
at ``rst_n`` and hold +512.1 ps at ``egr_tdata[56]``, both at FF).

The worst setup of the scan modes' port paths is now the reset into the
``events_q`` register (+1,771.4 ps at SS), and their worst hold an egress
output (+710.6 ps at SS, +514.3 ps at FF).

Not run
-------

The rest of ``make views`` (GDS, LEF, netlists, Liberty models, SPEF and the
notch check) was not run again, and no sign-off was run.
