Run a0_r4: repair stages on the routed database
===============================================

The a0 stage (``make -f eco/eco.mk eco STAGE=a0 RUN=a0_r4``) starts from the
flow's routed database of run a0_r4 and repairs what its sign-off found:
189 pins over the 120 ps transition limit at SS and two ingress clock-gate
enables short of setup (-8.1 and -1.7 ps in sign-off). The B0 ECO
(``STAGE=b0``) then starts from the stage's result.

What the a0 stage changes
-------------------------

Read with the flow's own SPEF, the stage saw the same figures as the flow's
final report.

.. code-block:: text

   eco: before slew violations 189, hold WNS 5.7 ps (0 failing), setup WNS -6.4 ps (1 failing)
   [INFO RSZ-0038] Inserted 57 buffers in 54 nets.
   eco: 17 output wires split
   eco: u_ing_skid.g_entry[0].u_gate.u_icg clocked through a buffer on clknet_gate_skew50879
   eco: u_ing_skid.g_entry[1].u_gate.u_icg clocked through a buffer on clknet_gate_skew50880
   [INFO RSZ-0032] Inserted 11 hold buffers.
   [INFO RSZ-0098] No setup violations found
   eco: 2 start cells changed, wires of 52 nets removed

A trial of the clock-gate delay on the flow's database, with placement
estimates, moved the first gate's enable from -17.0 to +12.4 ps and the
second from -11.1 to +19.0 ps. It cost 2.8 ps of hold on eleven of the
second entry's data inputs, which the stage's hold repair mends with 11
buffers.

Detailed routing of the repair
------------------------------

The incremental detailed route has not yet finished in this session. The
attempts, in order:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
     - Cause and change
   * - 1, 2
     - 1,028,576 violations at 30% of the first pass
     - ``extract_parasitics`` in the same session; a 30-net trial gave
       1,032,874 with it and 200 without it. The stages now read the start's
       SPEF and extract only after the database is written.
   * - 3
     - first pass ended at 1,084 violations (14 threads, 25 min); stopped in
       the second pass with DRT-1231 on ``rky_data[81]`` after 45 min
     - the guides of nets that keep their wires had been cleared, and the
       port's net lost its access point. The guides are now kept, and a
       DRT-1231 drops that net's wires and routes again.
   * - 4
     - first pass ended at 884 violations; DRT-1231 on ``rky_data[81]`` again
       in the second pass, with every guide kept
     - the stage dropped the port net's wires and started the route again,
       and was stopped there at the end of the session. The port's access
       point is lost whatever the guides, so the next step is to find what
       the stage placed or resized beside that rekey pin on the notch edge.

The B0 ECO has been run on the flow's database up to detailed routing
(1,495 cells added at the global-route estimate in the first trial, 1.87% of
80,068), but has not been routed or signed off.
