Integration notes for ide_tx
============================

``ide_tx`` is placed eight times on the chiplet, two for each x16 module,
between the protocol layer on its west side, the die-to-die adapter on its
east side and the AES key and keystream engine in its notch. This page lists
what you must provide to each copy and what its neighbours must do. The ports
and registers are specified in *Interface of ide_tx*, and the floorplan and
budgets in *Specification of ide_tx*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Port
     - In functional use
     - Notes
   * - ``clk``
     - 1.0 GHz
     - Shared with the protocol layer, the adapter and the AES engine,
       because every port but the register port is on it
   * - ``clk_csr``
     - 250 MHz, asynchronous to ``clk``
     - Register port only
   * - ``rst_n``
     - active low, any time
     - Core reset. Synchronized inside, so it may come from any clock
   * - ``rst_csr_n``
     - active low, any time
     - Register-port reset. Synchronized inside on ``clk_csr``

Hold each reset low for at least the minimum length in the Resets section of
*Interface of ide_tx*. Both the assertion and the release pass through a
two-stage synchronizer. The synchronized reset is asserted after the second
rising edge of the domain's clock after the pin falls (the third if the fall
is sampled late), and the registered outputs fall on the next edge. Until then it runs
normally and may still complete transfers. After ``rst_n`` the block clears
its counters in a walk of 128 cycles and keeps every ready low until the walk
ends, except ``msk_rsp_ready``. Bit 0 of ``STATUS`` shows when the walk is
done.

A core reset also has to reach the protocol layer, which restarts its
sequence numbers at 0, and the AES engine, which must rekey each stream with
a new key before the stream can send again.

Port timing
-----------

Every input of the block goes to a register and every output comes from one,
so your side of each interface gets a whole external delay of its own. The
delays are in the Port budgets table of *Specification of ide_tx*, and the pin
sides and spans in its Pins table. An external delay counts from the mean
clock arrival at the block's port registers. For an input of the block it is
the latest time at which the signal may reach the pin, and for an output it is
the time that your side may take from the pin to its register. Skew between
your registers and the block's port registers comes out of your share.

The block is timed with a ``BUFx2`` driving each input and a 5 fF load on each
output. The order of the pins along each edge is in the block's LEF view.

AES engine
----------

The AES engine must

* answer every mask request in the order of the requests, within 20 cycles of
  the request's transfer. A later answer is still correct, but it stops
  egress at the hold-line exit and is counted in ``MASK_LATE``,
* answer any request made before a core reset before the clear walk ends, so
  that no old answer meets a new request,
* keep accepting mask requests and answering them while ``rky_valid`` is
  high, because ``rky_ready`` waits for every mask that was requested for
  the stream,
* keep ``rky_valid``, ``rky_stream`` and ``rky_data`` stable until
  ``rky_ready``, and supply H^2 = H * H with H. A rekey of an idle stream
  takes 6 cycles, and a rekey of a stream that sends back to back stopped
  ingress for at most 14 cycles in the bench (bound 64),
* make every mask for a request accepted before the rekey handshake under the
  old key, and every mask after it under the new key, and
* rekey every stream after each core reset before the stream sends, with a
  key that has not been used before, because the counters restart at 0.

``msk_rsp_ready`` is high from the end of the core reset. A response that
arrives while no request is outstanding is discarded and counted in
``MASK_STRAY``.

Adapter
-------

The adapter must

* take egress beats by the AXI4-Stream rule. It may lower ``egr_tready`` in
  any cycle,
* drop a flit that it holds unfinished when it sees a beat with the first-beat
  bit (TUSER [16]) set, which happens after a core reset of the block,
* send acknowledgements that are cumulative, so an acknowledgement of N
  covers every flit up to N, and only for flits whose trailer it has
  received,
* keep ``rty_valid``, ``rty_replay`` and ``rty_seq`` stable until
  ``rty_ready``, and
* set its replay timer from the latency of the first beat, which is at most
  ``HOLD_DEPTH`` + 6 cycles from acceptance at ingress while egress is ready.
  ``HOLD_DEPTH`` is in bits [7:0] of ``CONFIG`` and is 12. The block as built
  takes ``HOLD_DEPTH`` + 4 cycles (16), measured by the bench run
  ``test=workload``, so the bound leaves 2 cycles.

A retry or an acknowledgement outside the window is taken, dropped and
counted in ``RTY_DROP``. It never blocks the port.

Protocol layer
--------------

The protocol layer must

* give new flits consecutive sequence numbers modulo 256, starting at 0
  after each core reset of the block,
* present beat 0 of a new flit only while ``ing_new_ready`` is high,
* keep presenting a beat, with ``ing_tvalid`` high and its data and TUSER
  stable, until ``ing_tready`` takes it,
* set TUSER as the Flit format section of *Interface of ide_tx* states, with
  the first-beat bit on beat 0 only and ``ing_tlast`` on beat 15,
* on a replay request for N, finish the flit in progress and then resend
  flits N onward with the replay bit set, each with the stream, sequence
  number and data that it had when first sent, and
* send new flits of a stream only after the AES engine has rekeyed it. A flit
  of an unkeyed stream is held at beat 0 and stops ingress for every stream
  until the rekey.

A replay that the protocol layer continues across a core reset of the block
does no harm, because replayed flits whose numbers are not allocated are
discarded and counted in ``RPL_DROP``.

Power and bumps
---------------

The block has one ``VDD`` and one ``VSS`` net. Its grid ends in an M8 and M9
mesh on a 20 um pitch, joined to the M6 straps through M7 straps, and is fed
at micro-bumps on a 40 um pitch for each rail, about 16 for each rail over the
notched core. You must feed the mesh at those points, from
the chip's bumps or from its own grid on the layers above.

The static IR drop inside the block is held to 3% of the supply on each rail,
with 5 mW for each of the 11 SRAMs. That is the block's own share, from its
feed points to its cells. The drop in the chip's grid, bumps and package adds
to it and must fit in the chip's budget.

Note: the block's power is an estimate until the workload run on the final
netlist measures it. The SRAMs alone account for 55 mW.

The AES engine sits in the notch. The flow builds the rectangle fallback of
the floorplan. The die is the 203.9 x 178.2 um bounding rectangle, and a hard
blockage on every layer covers the 67.4 x 70.2 um notch at the north-east
corner. The mask and rekey pins lie on the notch's edges inside the block.
Unless the block's views are cut to the notched outline, the AES engine
cannot be placed in the notch without a chip-level change. This is an open
point for chip integration.

Scan
----

The block is full scan with eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. Chain 7 holds the ``clk_csr`` flops and chains 0 to 6 the
``clk`` flops. To test the block

1. hold ``test_mode`` at 1 for the whole test, which bypasses the reset
   synchronizers so that ``rst_n`` and ``rst_csr_n`` act on the next clock
   edge,
2. run both clocks at 200 MHz or slower,
3. set ``scan_en`` to 1 to shift and to 0 for a capture, and
4. take the chain order and the inversion of each chain from the scan
   description that the flow writes. Every scan flop has only a QN output,
   so each stage inverts.

The SRAMs are not scanned, so the pattern generator sees them as black boxes.
The clock-crossing synchronizers (``u_sync_*``) and the reset synchronizers
(``u_rst_sync_*``) are not scanned either. Clock gates pass the clock whenever
``scan_en`` is 1.

In the first placement runs (hold depth 16) chains 0 to 6 held 1,259 or 1,260
flops each and chain 7 held 76, so one load takes about 6.3 us at 200 MHz. At
the built depth of 12 chains 0 to 6 should hold about 1,170 flops each
(estimate).

Revisions
---------

Two revisions of the block are delivered, and each has its own sign-off
configuration.

.. list-table::
   :header-rows: 1

   * - Revision
     - Limits
     - Database
     - Sign-off configuration
   * - A0
     - hold uncertainty 5 ps, max transition 120 ps
     - the flow's routed database, closed by the a0 repair stage
     - ``signoff/ide_tx.toml``
   * - B0
     - hold uncertainty 10 ps, max transition 90 ps (data and clock paths)
     - the B0 ECO on the A0 database
     - ``signoff/ide_tx_b0.toml``

Both stages run ``eco/repair.tcl`` on a routed database (``make -f eco/eco.mk
eco STAGE=a0`` or ``STAGE=b0``). The a0 stage repairs slew with A0's own
limit and may put a clock buffer ahead of a clock gate whose enable misses
setup. The B0 ECO reads ``eco/ide_tx_b0.sdc`` after the mode's own
constraints. It leaves macros, pins, the power grid and every flop as they
are, holds the clock nets (a clock buffer can only be resized), adds or
resizes buffers and drivers only, and stops when it would add more than 3% of
the instances. Its counts of added and resized cells are written to
``build/eco/RUN/b0/reports/b0_counts.txt``, and sign-off's ``frozen`` and
``equiv`` checks compare it with the A0 database and netlist.
