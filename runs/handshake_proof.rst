Handshake proof
===============

The register port's handshake of revision D0 is proved with SymbiYosys on
the RTL itself: the front end (``ide_csr_front``), the core side
(``ide_csr_regs``), both level synchronizers (``ide_sync``) and the reset
synchronizers (``ide_reset_sync``, ``test_mode`` held at 0), wired as
``ide_tx`` wires them, with D0's ``u_rst_sync_csr_core`` in D0's variant. The
harness ``formal/handshake_proof.sv`` instantiates the unchanged RTL files and
holds the environment, the bookkeeping of accesses and the properties. One
harness serves both variants: ``make formal-d0`` reads D0's copy in
``build/d0/rtl`` (made by ``make d0-rtl``), and ``make formal-released``
reads ``rtl/``. ``STATUS`` and the event inputs of ``ide_csr_regs`` are free
inputs.

The proof passes on D0's RTL for every property, unbounded, and fails on the
released RTL with a 4-cycle core reset. Every figure below comes from commit
f968174 on a shared machine.

Environment
-----------

The solver advances in steps. In each step at most one of the two clocks
rises, so edges that coincide are taken one after the other, in either
order. Every flop of the design starts with any value, and nothing else is
assumed about the first step.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Reason
   * - 4 or 5 rising ``clk`` edges between two rising ``clk_csr`` edges, at
       any phase
     - 1.0 ns and 0.909 ns against 4.0 ns. Both clocks therefore run
       throughout, while the resets are low too.
   * - ``rst_n`` low for at least 4 rising ``clk`` edges, ``rst_csr_n`` for at
       least 4 rising ``clk_csr`` edges, each asserted at any step
     - Their minimums. Alone, together and overlapping in either order all
       follow, since the pins are independent.
   * - Both pins low from the first step
     - Power-up. ``rst_csr_n`` is counted in ``clk_csr`` edges alone, so a
       pulse that ``clk`` samples and ``clk_csr`` misses is ruled out as
       well.
   * - The host changes ``csr_req``, ``csr_we``, ``csr_addr`` and
       ``csr_wdata`` only on a rising ``clk_csr`` edge
     - The register port belongs to ``clk_csr``, and only ``clk_csr`` flops
       sample these inputs.
   * - The host holds a request and its fields until it has seen ``csr_ack``
       high, unless ``rst_csr_n`` was low at that edge
     - The register-port protocol (*Interface of ide_tx*, Register port). The
       host shares the register-port reset.
   * - The host raises no request before both pins have been released once
     - No register access starts before both power-up resets have ended
       (*Interface of ide_tx*, Resets).

Accesses and properties
-----------------------

An access starts when ``req_q`` rises, and the front end holds it until it
raises ``csr_ack`` or its reset acts on it. The reset then abandons the
access. The solver picks one access to watch, so every property holds for
any access. Tags follow the watched request through ``u_sync_req``, and
follow the ``ack_q`` that its execution raised through ``u_sync_ack``, so
the harness knows which execution an acknowledge comes from. An execution is
a rising ``clk`` edge with ``access`` high in ``ide_csr_regs``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Assertion
     - Statement
   * - ``no_second_execution``
     - No access is carried out twice.
   * - ``acknowledge_after_execution``
     - When ``csr_ack`` answers the watched access, it was carried out, and
       while the front end still held it, so with its own address and data.
   * - ``acknowledge_with_execution_data``
     - ``csr_rdata`` then equals what the core read when it first carried the
       access out.
   * - ``no_stale_acknowledge``
     - Every ``csr_ack`` comes from an execution of the access that the front
       end held, and of no other access.
   * - ``abandoned_never_acknowledged``
     - No ``csr_ack`` comes from an execution of an abandoned access.
   * - ``abandoned_not_run_after_core_reset``
     - An abandoned access is not carried out after the end of a core reset
       that overlapped the register-port reset that abandoned it, or a later
       one.
   * - ``no_execution_in_core_reset``
     - No access is carried out on an edge at which the synchronized core
       reset ``rst`` is high.
   * - ``no_acknowledge_in_core_reset``
     - ``ack_q`` does not rise on such an edge.
   * - ``acknowledge_in_time``
     - An access that no reset abandons is acknowledged within 12 ``clk_csr``
       edges of the later of its start and the end of every reset, pin and
       synchronized.

With ``no_second_execution``, the second and third assertions mean that an
acknowledged write's effect comes from the one execution whose data the
acknowledge carries.

Engines and run times
---------------------

The proof uses ABC's ``pdr`` through SymbiYosys (``abc pdr``), with
``multiclock on``, so its result holds for traces of any length. D0's model
has 782 latches, 570 inputs and 7,067 AND gates. The reachability tasks use
``smtbmc`` with Yices 2.7.0 to a depth of 150 steps. Tools: Yosys 0.69+post
with ``read_slang``, SBY v0.68.

.. list-table::
   :header-rows: 1

   * - Run
     - Engine
     - Result
     - Time
   * - ``make formal-d0``
     - abc pdr
     - PASS, all 9 assertions
     - 51 s, 74 s in a later run, 106 s with three other proofs beside it
   * - ``make formal-released``
     - abc pdr
     - FAIL on ``no_execution_in_core_reset`` at step 55 (task ``released``),
       and FAIL on ``no_second_execution`` at step 69 (task
       ``released_twice``), both as expected
     - 5 s and 6 s
   * - ``d0_cover``
     - smtbmc yices
     - PASS, all 7 covers reached by step 74
     - 56 s
   * - ``released_cover``
     - smtbmc yices
     - PASS, all 8 covers reached by step 74
     - 48 s

The covers show that the rules leave the cases of interest reachable: an
access answered after a core reset that acted while the front end held it,
a write answered, an answer after a start with ``ack_q`` and ``csr_ack``
high, an access abandoned after it was carried out, an abandoned access past
the end of an overlapping core reset, and an answer on the fourth
``clk_csr`` edge.

The bound of 12 ``clk_csr`` cycles is loose. A scratch copy of the task with
only ``acknowledge_in_time`` and the harness parameter ``ANSWER_LIMIT`` at
4 passes on D0's RTL, and at 3 fails: the acknowledge can come on the fourth
``clk_csr`` edge after the core reset ends.

The released handshake
----------------------

The first property to fail is ``no_execution_in_core_reset``, and not the
second execution that was expected. The released core's ``access`` is
``req_sync && !ack_q``, so on the first edge at which the core reset acts a
request that has just arrived in ``req_sync`` still loads ``rdata_q``. The
reset wins for ``ack_q``, ``SCRATCH`` and the counters. The trace of ``make
formal-released``, with edges counted from the start:

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - ``clk``
     - ``clk_csr``
     - Event
   * - 0
     - 0
     - Both pins low, every flop at a value of the solver's choice
   * - 4 to 19
     - 1 to 5
     - ``rst_n`` released and asserted again three times at its minimum;
       ``rst_csr_n`` released after ``clk_csr`` edge 4, the core reset ends
       at ``clk`` edge 19
   * - 20
     - 6
     - The front-end reset ends, the host raises ``csr_req`` (read of
       ``ID``), and ``rst_csr_n`` falls again
   * - 24
     - 7
     - The front end takes the read (``req_q`` rises), ``rst_n`` falls, and
       the host drops ``csr_req``
   * - 26
     - 7
     - ``req_sync`` rises and the core reset starts to act
   * - 27
     - 7
     - ``access`` and ``rst`` are both high: the core reads ``ID`` into
       ``rdata_q`` on the edge at which it resets

Each assertion alone on the released RTL (a scratch copy of the task, one
assertion kept at a time):

.. list-table::
   :header-rows: 1

   * - Assertion
     - Result
     - Step
   * - ``no_second_execution``
     - FAIL
     - 67
   * - ``acknowledge_after_execution``
     - PASS
     - -
   * - ``acknowledge_with_execution_data``
     - FAIL
     - 89
   * - ``no_stale_acknowledge``
     - PASS
     - -
   * - ``abandoned_never_acknowledged``
     - PASS
     - -
   * - ``abandoned_not_run_after_core_reset``
     - FAIL
     - 64
   * - ``no_execution_in_core_reset``
     - FAIL
     - 60
   * - ``no_acknowledge_in_core_reset``
     - PASS
     - -
   * - ``acknowledge_in_time``
     - PASS
     - -

``no_second_execution`` alone (task ``released_twice``) first fails on an
execution on the reset's first edge followed by one after the reset. The
erratum's own case, both executions outside the reset, is the trace of the
cover ``scratch_write_answered_after_second_execution`` (task
``released_cover``):

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - ``clk``
     - ``clk_csr``
     - Event
   * - 24
     - 7
     - The front end takes a write of 0x80000000 to ``SCRATCH``
   * - 27
     - 7
     - ``rst_n`` falls (between ``clk`` edges 26 and 27)
   * - 28
     - 7
     - The core carries the write out and raises ``ack_q``; its reset
       starts to act
   * - 28
     - 8
     - The front end samples ``ack_q`` high
   * - 29
     - 8
     - The reset clears ``SCRATCH``, ``ack_q`` and ``u_sync_req``
   * - 32
     - 8
     - The core reset ends (``rst_n`` released after 4 ``clk`` edges)
   * - 32
     - 9
     - ``ack_sync`` rises in the front end
   * - 34
     - 9
     - ``req_sync`` rises again, since ``req_q`` is still high
   * - 35
     - 9
     - The core carries the write out a second time: ``SCRATCH`` is
       0x80000000 after the reset that should have cleared it
   * - 36
     - 10
     - ``csr_ack`` rises on the first execution's ``ack_q`` and ``req_q``
       falls. Its data, 0, is what both executions read. (``rst_csr_n`` fell
       at ``clk_csr`` edge 8, and the front-end reset acts only after this
       edge.)

``abandoned_not_run_after_core_reset`` fails on the case of row D1 of
*Design review of ide_tx* (Revision D0 review): the
front end takes an access at the ``clk_csr`` edge at which its own reset
starts to act, the core reset that overlaps it ends, and the core carries
the access out at the next ``clk`` edge, after the front end has abandoned
it. ``acknowledge_with_execution_data`` fails on a read of ``STATUS`` whose
first execution's ``ack_q`` is cleared by a core reset before the front end
samples it. The read is carried out again after the reset, and ``csr_ack``
carries the second execution's value.

No stale acknowledge
~~~~~~~~~~~~~~~~~~~~

The proof found no stale acknowledge on the released RTL.
``no_stale_acknowledge`` alone (task ``released_stale``) passes with
``abc pdr`` in 11 s, so in this model no ``csr_ack`` of the released
handshake answers an access with the acknowledge of another, at any length.
The second ``ack_q`` of a repeated execution falls within three ``clk``
edges of ``req_q``'s fall, before the front end can go idle and take the
next access. The specification's late acknowledge that answers the next
access needs crossing delays, which this model does not have, so it stays
unconfirmed. ``abandoned_never_acknowledged`` passes as well.

Checks seen to fail
-------------------

Each target was run once on a patched scratch copy of its RTL in
``build/formal``. The patches are kept in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Patch
     - Outcome
   * - ``make formal-d0 FORMAL_D0_RTL=build/formal/broken_d0/rtl``
     - ``handshake_d0_without_port_reset.patch``: the core holds only for
       ``rst``, not for the register-port reset
     - FAIL on ``abandoned_not_run_after_core_reset`` at step 60 (13 s), the
       case of row D1; the target fails
   * - ``make formal-released FORMAL_RELEASED_RTL=build/formal/broken_released/rtl``
     - ``handshake_released_access_gated.patch``: ``access`` of the released
       core also needs ``!rst``
     - FAIL on ``abandoned_not_run_after_core_reset`` (12 s), a different
       property; the target fails with "expected a counterexample to
       no_execution_in_core_reset alone"

Running it
----------

You can run the proofs with ``make formal-d0`` and ``make formal-released``. To run a task yourself, name
the RTL folder in ``HANDSHAKE_RTL``:

.. code-block:: text

   cd formal
   HANDSHAKE_RTL=$PWD/../rtl sby -f -d ../build/formal/released_stale handshake.sby released_stale
   python3 trace_events.py ../build/formal/released/engine_0/trace.vcd

``trace_events.py`` prints a counterexample as events with their ``clk`` and
``clk_csr`` edge counts. ``make formal-released`` runs the tasks
``released`` and ``released_twice`` and fails unless each fails on its named
property alone. The tasks ``released_stale``, ``d0_cover`` and
``released_cover`` are not part of the two targets.

Not covered
-----------

- Delays inside a clock period: crossings take no time, and the
  synchronizers never sample late. Only the order of the edges is modelled.
- Metastability beyond the two flops of each synchronizer.
- Scan, shift and capture (``test_mode`` is held at 0, so the reset
  synchronizers are never bypassed).
- The rest of ``ide_tx``: ``STATUS`` and the events are free, and the clear
  walk is not modelled.
- A clock that stops. The ratio of 4 or 5 ``clk`` edges per ``clk_csr``
  period keeps both running, so the power-up with ``clk`` stopped of row D3
  is outside the proof, as the interface forbids it.
- The netlist: the proof reads D0's RTL, and D0's netlist is held to it by
  the sign-off's equivalence check.
