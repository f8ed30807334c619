Specification of ide_tx
=======================

``ide_tx`` is the transmit side of the die-to-die integrity and replay
protection engine of the confidential-compute chiplet. It takes flits from the
protocol layer, stamps every new flit with its stream's next counter, hashes
each flit into its stream's GHASH accumulators, closes an aggregate tag in the
trailer of every fourth flit of a stream, logs what a replay needs, and passes
the flits on to the die-to-die adapter. The chiplet carries eight copies, two
for each x16 module at 16 GT/s, so one copy serves a 128 Gb/s slice, which is
one 128-bit beat per cycle at 1.0 GHz.

The block is one flat partition in the ASAP7 kit with 11 SRAM macros and
about 64,000 standard cells at the hold depth that is built (see Budgets). This page describes how the block
works inside and how it is placed and clocked. What can be seen at the ports
and registers is specified in *Interface of ide_tx*, which you should read
first. Revision A0 is described first, and revisions B0, C0 (the 1.1 GHz
grade), D0 (the register port safe at a 4-cycle core reset) and E0 (the
area-reduced part) at the end.

The RTL is frozen at commit 9b920e2. At that commit all twelve bench runs,
coverage and the mutant bars pass. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded with the runs.

Data flow
---------

A beat taken at the port enters a skid buffer of two entries. From there it
moves into the ingress register, where the framer checks it and holds it if
it may not go on yet, and then into the allocation register, where beat 0 of a
new flit is stamped with the counter read from the counter file in the cycle
before. A replayed beat 0 reads the counter log instead. From the allocation
register every beat enters the hold line, and beats 0 to 14 of a new flit
also go to the GHASH unit, which takes one block per cycle and has no stall of
its own. The hold line delays every beat by ``HOLD_DEPTH`` cycles so that a
closing flit's tag is ready when its trailer reaches the exit. There the
trailer is replaced by the tag or by zero, and the beat moves into the
two-entry egress buffer.

.. list-table:: Pipeline of one beat
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Work
   * - Skid buffer
     - Two entries at the port. ``ing_tready`` is a flop set from the fill
       level
   * - Ingress register
     - Beat count, ``tlast`` and first-beat checks, holds of beat 0 (rekey,
       unkeyed stream, full window) and of a replayed closing trailer.
       Counter file or counter log read for beat 0, tag log read for a
       replayed trailer
   * - Allocation register
     - Header fields written into beat 0, counter stamped, replayed tag
       placed in the trailer, mask request of a closing flit
   * - Hold line
     - ``HOLD_DEPTH`` stages behind clock gates
   * - Finalization
     - Tag formed and logged at the hold-line exit
   * - Egress buffer
     - Output register and one spare entry

The first beat of a flit leaves egress ``HOLD_DEPTH`` + 4 cycles after the
port took it, which is 16 cycles at the built depth of 12, and 64 beats pass
in 64 cycles. Both figures are measured by the bench run ``test=workload``
with egress always ready.

The hold line advances in every cycle unless its exit holds a valid beat that
egress does not take. ``ing_tready`` is driven from a flop on the skid
buffer's fill level (on D0 gated with the synchronized core reset), and egress
decides its space from a register of its own, so back-pressure never needs a
path across the die within one cycle.
Each skid entry has its own clock gate, enabled by ``ing_tready`` and the
write pointer, which are both registered. The free entry therefore takes the
port's data in every ready cycle, and ``ing_tvalid`` only moves the pointer
and the fill count that make the entry valid. No port input reaches a clock
gate's enable, whose clock pin arrives well ahead of the registers.

The plan put a skid buffer of about five beats behind the counter stamp. The
buffer is built at the port instead, with two entries, which is the least that
keeps full rate with a registered ready. Two reasons decided this. A stall of
one cycle ahead of the framer leaves no backlog, because the buffer refills
only as fast as the port delivers, whereas a deeper buffer would keep the
backlog of every stall while the source sends back to back and every later
first beat would leave late. The holds for a rekey and for an unkeyed stream
also act in the ingress register behind the buffer, so the port's ready stays
a registered fill-level flag and never waits on the stream lookup.

Every unit runs on ``clk`` except the register-port front end, which runs on
``clk_csr``.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Function
     - Storage
   * - Ingress skid buffer and framer
     - AXI4-Stream slave with a two-entry skid buffer. Counts beats, checks
       ``tlast`` and the first-beat bit against its count, holds a beat 0
       whose stream is unkeyed or has a rekey pending
     - registers
   * - Counter allocator
     - Writes the header fields of beat 0, stamps the counter as read and
       writes back that value plus one. The position is the stamped counter
       mod 4
     - ``fakeregfile_128x64``, one entry per stream: counter [55:0],
       keyed [56], spare [63:57]
   * - Replay logs
     - Counter and stream per sequence number, written at allocation. Tag
       per sequence number, written at finalization. A tag-written bit per
       entry, and on D0 a logged bit
     - ``fakeram_256x64`` (counter, stream, valid), ``fakeram_256x128``
       (tag), 256 flops
   * - GHASH
     - One 128 x 128 carry-less multiplier with reduction in two pipeline
       stages, two interleaved accumulators A and B
     - eight ``fakeram7_128x64``
   * - Finalization
     - Y queued in flit order, tag = Y xor mask formed and logged at the
       hold-line exit
     - registers
   * - Hold line
     - ``HOLD_DEPTH`` beats behind the allocation register
     - flops behind clock gates
   * - Egress
     - AXI4-Stream master with a two-entry output buffer, trailer
       replacement
     - registers
   * - Retry control
     - Acknowledgement window, retry requests, replay requests to the
       protocol layer, ``ing_new_ready``
     - registers
   * - Mask and rekey ports
     - Mask requests and responses, rekey writes of H and H^2
     - registers
   * - Register port
     - Request and acknowledge on ``clk_csr``, handshake crossing into
       ``clk``, status counters
     - registers

Flits and the header
--------------------

The flit format, the TUSER fields and the header fields that the engine writes
into beat 0 are given in the Flit format section of *Interface of ide_tx*.
Beats 0 to 14 of a flit are hashed, with beat 0 taken after the engine has
written its header fields. Beat 15, the trailer, is never hashed.

The framer counts beats itself. After a core reset it discards beats until
one has the first-beat bit (TUSER [16]) set, because the protocol layer may
still be in the middle of a flit that it began before the reset. Egress sets
the same bit on every beat 0, so the adapter can drop a flit that it holds
unfinished.

Counter allocation
------------------

The counter file is a two-port register file with one entry per stream. It
is read while beat 0 of a new flit waits in the ingress register, and the
data arrives one cycle later, when the beat is in the allocation register and
is stamped. The write-back of the counter plus one follows three cycles after
the read (capture, add, write), with the carry of the 56-bit increment split
by nibble across the first two. The stamped value goes into the header, so
the first flit after a reset or a rekey is stamped with a multiple of 4 and
sits at position 0 of its aggregate. Two flits of one stream are at least 16
cycles apart, so the write-back always lands before the next read of the same
entry and no bypass is needed.

At allocation the counter log entry of the flit's sequence number is written
with the stamped counter and the stream, and its tag-written bit is cleared.
A closing flit (position 3) also queues its mask request at this point.

A flit of a stream whose keyed bit is clear is held at beat 0 before
allocation until a rekey of that stream is taken. The hold blocks ingress. A
core reset clears every keyed bit, so you must rekey each stream after a core
reset before it can send.

GHASH schedule
--------------

An aggregate has 61 blocks. Blocks 0 to 59 are beats 0 to 14 of its four
flits in counter order, and block 60 is the length block. Block i goes to
accumulator A when i is even and to accumulator B when i is odd. Each step is

   acc = (acc xor X_i) * H^2

except the length block, which is the last step of A and is multiplied by H.
After the 61 steps

   A = X_0 H^61 + X_2 H^59 + ... + X_58 H^3 + X_60 H

   B = X_1 H^60 + X_3 H^58 + ... + X_59 H^2

so Y = A xor B is the GHASH of the 61 blocks, and no merge multiply is needed.
The flit at position p starts at block 15p, so beat 0 of a flit at position 0 or 2 goes
to A and beat 0 of a flit at position 1 or 3 goes to B.

The multiplier has two pipeline stages. The first sums the 128 x 128 partial
products in four groups of 32 rows into a group-sum register of 636 flops
(four groups of 159 bits). The second adds the groups and folds the upper
half of the 255-bit product back with x^128 = x^7 + x^2 + x + 1. The
accumulate loop is therefore two cycles long. A block that is issued in cycle
c gives a result that can be used in cycle c + 2, exactly when the next block
of the same accumulator is issued, and the product is forwarded to that issue
before it reaches the accumulator register. One block per cycle is sustained
with no stall. The loop is never retimed beyond two cycles, because each
stream stores only H and H^2.

Both operands are held in four register copies, each behind its own clock
gate, so each copy bit drives 32 AND gates instead of 128. The separate gates
also keep synthesis from merging the copies. The key copies (H^2, or H for the
length block) load only at beat 0 and at the length block. The block operand,
acc xor X, is formed inside the loop from a start value (zero, the row, the
forwarded product or the accumulator) and loads every copy with the same
value.

Beats enter the GHASH unit from the allocation register and wait three cycles
in a delay line inside the unit while the state row is read and captured. The
trailer's cycle is not hashed. It carries the length block of a closing flit
and is idle otherwise, so a flit always occupies 16 cycles of the multiplier.

.. list-table:: Closing flit whose beat 0 is issued to the multiplier in cycle m
   :header-rows: 1
   :widths: 25 75

   * - Cycle
     - Event
   * - m - 3
     - Beat 0 enters the unit, row read issued
   * - m to m + 14
     - Blocks 45 to 59, alternating B and A, each multiplied by H^2
   * - m + 15
     - Length block into A, multiplied by H
   * - m + 16
     - Final B available
   * - m + 17
     - Final A available
   * - m + 19
     - Y = A xor B valid, exactly 8 cycles after beat 14 entered the unit

A closing flit writes nothing back, because the stream's next flit is at
position 0 and ignores the A and B of the row. A flit at positions 0 to 2 ends
with block 14 at m + 14, and its A and B are set up for write-back at m + 17.

Hash state rows
~~~~~~~~~~~~~~~

The eight ``fakeram7_128x64`` macros are addressed by stream and read together
as one 512-bit row.

======== ========
Macros   Content
======== ========
0 and 1  H
2 and 3  H^2
4 and 5  A
6 and 7  B
======== ========

A flit's row is read when its beat 0 enters the GHASH unit and is captured two
cycles later, in time for the issue of beat 0. The H and H^2 macros are read
for every flit. The A and B macros are read only when the flit uses them, that
is at positions 1 to 3 when the previous flit in the unit belonged to another
stream. A flit at position 0 starts A and B at zero. At positions 1 to 3, when
the previous flit in the unit belonged to the same stream, the live
accumulators are used, because the row is stale until the write-back.

Each macro has one port. The operation of each cycle is decided a cycle ahead,
so every macro input comes straight from a register. The row read goes first,
then the write-back, then the rekey. A write-back that meets a row read waits
one cycle in a one-entry buffer. Row reads come at least 16 cycles apart, so a
waiting write-back is gone before any later read could need it, and the buffer
never needs a second entry. The plan had the buffer forward A and B to a row
read of the same stream. That forward is not built, because no read can find
its stream's state still in flight. An assertion in the RTL checks that a row
read of A and B never meets a pending write-back, an accumulator or a product
of its own stream.

A rekey writes H and H^2 and zeros A and B in one free cycle of the macros.

Finalization, tags and masks
----------------------------

For each closing flit the engine queues a mask request with the flit's stream
and counter at allocation. The AES engine answers in request order, and the
answers wait in a four-entry queue. Y of each closing flit waits in a queue of
its own in flit order. When a closing trailer reaches the hold-line exit, the
tag T = Y xor mask is formed from the heads of both queues and put into the
trailer, and it is written into the tag log entry of the flit's sequence
number in the same edge in which the trailer moves into egress. The log write
and the tag-written bit take effect on the next edge, which is no later than
the edge in which the trailer can first leave egress. Trailers of flits at
positions 0 to 2 are replaced by zero.

A closing trailer that reaches the exit before its mask stops the hold line,
and with it ingress, until the mask arrives. ``MASK_LATE`` counts such a
trailer once, however long it waits.

``HOLD_DEPTH`` must cover the time from the trailer's acceptance to the point
where both Y and the mask are present, with the mask answered within the time
that *Interface of ide_tx* allows. It is a parameter of the RTL between 12 and
20. The plan set it at 16, and it was fixed at 12 after the first synthesis,
because the depth moves the cell count more than anything else. Synthesis at
12, 16 and 20 gave 63,988, 65,157 and 66,313 cells (*First synthesis and the
hold-line depth*). At 12 the tag is ready 4 cycles before the trailer reaches
the exit when masks arrive within 20 cycles. The pipeline model puts the
smallest depth that meets this at 8.

Replay and acknowledgement
--------------------------

The window pointers ``oldest``, ``sent`` and ``next``, the rules for
acknowledgements and retries, and the status counters are specified in the
Replay and acknowledgement section of *Interface of ide_tx*. The engine
applies them as follows.

``rty_ready`` depends only on internal state. An acknowledgement or retry
outside the window is taken, dropped and counted, so it can never hold the
port. A retry inside the window is forwarded on ``ing_rpl_`` and the protocol
layer resends flits N onward with the replay bit set.

A replayed flit bypasses the allocator and GHASH and changes no counter, hash
state or pointer. At its beat 0 the framer checks its sequence number against
the window. A number that is not allocated has nothing in the logs, so the
whole flit is discarded and counted. This is what happens to a replay that the
protocol layer continues across a core reset, because the reset empties the
window. On D0 the framer also reads the number's logged bit, and discards a
replay whose bit is clear. The allocation of a new flit sets the bit. The core
reset clears every bit. A new flit whose number lies beyond ``next`` in the
window's order clears, in the next cycle, the bits of the numbers that it
skips from ``next`` up to its own. An acknowledgement of N clears the bits
from ``oldest`` up to N on the edge on which ``oldest`` moves. This matters
once a new flit behind ``next`` has let an acknowledgement move ``oldest``
past ``next``, because the window then wraps over numbers whose flits were
acknowledged earlier. A new flit behind ``next`` clears none. A0, B0 and C0
have no logged bit and send a replay of a skipped number, or of a number that
such a wrapped window holds, with whatever the logs hold for that number from
an earlier flit. When that
flit closed an aggregate and its tag-written bit has since been cleared, the
replayed trailer holds ingress until the next core reset. Otherwise the
counter log is read at beat 0 and the logged counter and stream are written
into the header. The trailer is zero unless the logged position is 3. Then it
is the logged tag, read from the tag log while the trailer waits in the
ingress register.

A replayed closing trailer whose tag-written bit is still clear holds ingress
until the tag is written. The tag of a closing flit is logged no later than
its own trailer can leave egress, so this wait ends. When the tag write and a
replayed tag read meet on the single-port tag log, the write goes first and
ingress stops for one cycle. Because the tag is written at the hold-line exit
and not as soon as it could be formed, this collision can also happen with
masks on time.

A new flit whose sequence number is not the next one expected is sent and
counted in ``SEQ_ERR``, and ``next`` becomes its number plus one. ``sent``
moves only on trailers of new flits, but ``FLITS`` counts every trailer that
leaves egress, replayed ones included.

New flits need a free log entry. ``ing_new_ready`` comes from a register and
permits new flits only while the window has room, and the protocol layer
presents a new beat 0 only while it is high. The framer stops a new beat 0
when 255 flits are allocated and unacknowledged, but it accepts replayed flits
whatever the window's state. A full window can therefore never block the
replay that empties it. Without ``ing_new_ready`` the protocol layer could
already be holding a new beat 0 on ``ing_tdata``, which the AXI4-Stream rule
does not let it withdraw, when a retry arrives.

Rekey
-----

The rekey port registers ``rky_valid``, ``rky_stream`` and ``rky_data`` at the
notch edge. The engine then carries out the rekey of stream s once

* the clear walk has finished,
* no new flit of s is between the port and the write-back of its hash state
  or its Y, and
* every mask requested for s has arrived.

A new flit counts for the second condition from the cycle in which the port
takes its beat 0. The exception is a beat 0 that the port takes while
``rky_valid`` is high for its stream. Such a beat is marked in the skid
buffer, held in the ingress register until the rekey's writes are done, and
hashed under the new key. A flit of an unkeyed stream does not count either,
because it is held in the same way. The mask condition keeps the old hash key
from ever being paired with a mask made under the new AES key, because the AES
engine switches keys at the rekey handshake.

The rekey then

* reads the stream's counter, in a cycle that does not follow the entry of a
  new beat 0 into the ingress register, because that beat needs the read port,
* writes H and H^2 into the stream's row and zeros A and B in one free cycle
  of the state macros,
* writes the counter back rounded up to the next multiple of 4 and sets the
  keyed bit, three cycles after the read, and
* counts an open aggregate in ``ABANDON`` when the stream was keyed and its
  counter was not a multiple of 4.

``rky_ready`` is raised for one cycle after both writes are done, and the held
beat 0 proceeds at position 0. A rekey of an idle stream is taken 6 to 8
cycles after the first edge that samples ``rky_valid`` high, against the 8
that *Interface of ide_tx* allows. It takes 6 unless another stream's beat 0
enters the ingress register as it starts, which delays the counter read by a
cycle, or a row read and a write-back hold the key write off the state macros.
The longest ingress stall measured for a rekey of a stream that sends back to
back is 14 cycles (bench run ``test=rekey``), against a bound of 64. The
throughput figure is measured with rekeys of idle streams only.

Resets
------

``rst_n`` resets the core on ``clk`` and ``rst_csr_n`` resets the register-port
front end on ``clk_csr``. What each clears, their minimum lengths, and what a
reset of one domain alone does to the other are specified in the Resets
section of *Interface of ide_tx*.

The flip-flops are scan flops with no reset pin, so reset reaches them through
their D logic and must arrive on a clock edge. Both the assertion and the
release of each reset therefore pass through a two-stage synchronizer of the
domain's own clock. Every flop with a reset is cleared on a single edge.
Data-path registers carry no reset and are qualified by valid bits that do.

Four cycles of the domain's clock cover the synchronizer. A reset that is low
for four rising edges reaches the logic on four edges, or on three if the
synchronizer samples the fall one edge late. That is two more than the logic
needs, and it is the minimum of ``rst_csr_n``. ``rst_n`` must last 12 ``clk``
cycles on A0, B0 and C0, because it must outlast a register-port acknowledge
that is already on its way to the front end (Revision C0, Register port and
resets). The documents released with A0 and B0 gave four cycles for ``rst_n``
as well, and the Resets section of *Interface of ide_tx* corrects that as an
erratum. Revision D0 changes the handshake so that four cycles suffice again
(Revision D0). The synchronizer delays the assertion as well. Its output is
asserted after the second rising edge after the pin falls, or after the third
if the fall is sampled late, and the flops take their reset values on the next
edge. On D0 each ready output, and the transfer that it qualifies, is gated
with the synchronized reset, so the readies are low from the edge that
asserts it and no transfer on a ready port completes on the edge that resets
the flops. The valid outputs and ``ing_new_ready`` are registered and fall on
that edge. On A0, B0 and C0 the ready outputs are flops that fall on that edge
too, so until then the block runs normally and a beat, retry, mask response or
rekey that it takes on that edge is lost. Every output but ``msk_rsp_ready``
stays low until the clear walk has ended.

After ``rst_n`` the engine walks all 128 counter-file entries in 128 cycles,
writing counter 0 and clearing the keyed bit. The hash state rows and the logs
are not cleared. A position-0 flit ignores the stale A and B, a stream's H is
loaded by its rekey before it can send, and the logs are read only for
sequence numbers in the window, which the reset empties. ``msk_rsp_ready``
is high from the synchronizer's release, during the walk too, so a mask left
over from before the reset is taken and discarded instead of being paired with
a later request.

In test mode (``test_mode`` = 1) each synchronized reset follows its pin
through a multiplexer, so the reset pins control every flop directly in
capture.

Register port
-------------

The register map and the access protocol are in the Register port section of
*Interface of ide_tx*. The front end on ``clk_csr`` holds the request fields
stable and crosses to ``clk`` with a request and acknowledge handshake through
two-flop synchronizers. The core carries out the access, and every status
register and counter lives on ``clk``. The front end starts a new access only
after the core has seen the previous request end, so an access cut short by
``rst_csr_n`` cannot be confused with the next one.

Clocks and modes
----------------

============= ============= ======================= ============================
Clock         Port          Period                  Domain
============= ============= ======================= ============================
``clk``       ``clk``       1.000 ns                everything but the front end
``clk_csr``   ``clk_csr``   4.000 ns, asynchronous  register-port front end
============= ============= ======================= ============================

=========== ============= =========== ====================================
Mode        ``test_mode`` ``scan_en`` Clocks
=========== ============= =========== ====================================
``func``    0             0           1.0 GHz and 250 MHz, asynchronous
``shift``   1             1           both at 200 MHz, ``clk_csr`` 1 ns late
``capture`` 1             0           both at 200 MHz, ``clk_csr`` 1 ns late
=========== ============= =========== ====================================

The only paths between the two clocks belong to the register port's
handshake, its request and acknowledge and the fields that they qualify. The
fields are held stable for the whole handshake, so in ``func`` these paths
are bounded by a maximum delay of one core cycle and not cut by a false path.
The reset pins are asynchronous inputs into their synchronizers.

Test clocking
~~~~~~~~~~~~~

In both scan modes the tester runs a 5 ns cycle and pulses each clock once in
every cycle, in shift and in capture alike. ``clk`` rises 2.5 ns into the
cycle and ``clk_csr`` 1 ns after it. The two clocks are then one synchronous
system, so every path between them is timed for setup and hold in both scan
modes, with no exception. A path from ``clk`` into ``clk_csr`` has 1 ns, and a
path from ``clk_csr`` into ``clk`` has 4 ns.

The offset is needed because the ``clk_csr`` tree is about 350 ps shorter
than the ``clk`` tree at SS. With both edges together, hold from the front
end into the core misses by 223.7 ps at SS and 165.0 ps at FF on revision A0
(``u_csr_front`` to ``u_csr_regs.u_sync_req.stage_q[0]``, the first stage of
the request synchronizer, and to the ``scratch_q`` register). The layouts are
frozen, so the offset is part of the test procedure. With the offset, the
worst hold between the clocks is +767.6 ps and the worst setup +365.5 ps, on
revision B0 at SS (Release 1.1, Scan modes).

In test mode each reset pin drives its domain's flops through the bypass of
its synchronizer, so the tester drives the resets like any other input, at
the times below.

Scan
----

Every flop except the two stages of each synchronizer is a scan flop
(``SDFHx1``). The clock-crossing synchronizers (``u_sync_*``) and the reset
synchronizers (``u_rst_sync_*``) are left out of the chains. The cell has only
a QN output, so every stage of a chain inverts. The scan flops are swapped in
after the floorplan and stitched by location after placement. There are eight
chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chain 7 holds the
``clk_csr`` flops and chains 0 to 6 the ``clk`` flops, so no chain crosses
clocks.

.. list-table:: Chains in the first placement runs (r1 and r2, hold depth 16)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 6
     - ``clk``
     - 1,259 or 1,260
   * - 7
     - ``clk_csr``
     - 76

The built depth of 12 has about 600 fewer ``clk`` flops than depth 16 (*First
synthesis and the hold-line depth*), which should bring chains 0 to 6 to about
1,170 flops each. This figure is an estimate until scan is stitched at that
depth.

Clock gates are ``ICGx1`` cells behind a wrapper, with their test enable
driven by ``scan_en`` so that every gated flop shifts. The SRAMs are not
scanned.

Floorplan
---------

The outline is a rectangle with its north-east corner notched, a third of the
width by 40% of the height, to leave room for the AES key and keystream
engine. Ingress is on the west edge, egress and retry on the east edge below
the notch, the mask link on the notch's south-facing edge, the rekey link on
its west-facing edge, and the register port, test and clock pins on the north
edge.

The plan drew the die as a polygon, with a rectangle as the fallback if a
later step could not handle it. The flow builds the fallback. The rows cover
the whole bounding rectangle, a hard blockage on every layer from M1 to M9
covers the notch, and the mask and rekey pins are made on the notch's edges.
Coordinates below are in um from the die's south-west corner, with the core
1.08 um inside the die.

Outline
~~~~~~~

The flow sizes the outline from each synthesized netlist. The notched core
area is the standard-cell and macro area over the 46% starting utilization.
The bounding box keeps the aspect of the first estimate (187 x 163 um) and is
snapped to the placement grid (0.432 um across, four rows of 0.27 um up). The
figures below are those of placement run r2 (hold depth 16). Run r1 had
8,851.0 um2 of cells, the same outline and 45.9%.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Quantity
     - Value
     - Derivation
   * - Standard-cell area
     - 8,891.5 um2
     - synthesized netlist of run r2
   * - Macro area
     - 5,276.8 um2
     - the macro table below
   * - Notched core area needed
     - 30,801 um2
     - (8,891.5 + 5,276.8) / 0.46
   * - Bounding box needed
     - 35,540 um2
     - 30,801 / (1 - 0.4/3)
   * - Core W x H
     - 201.744 x 176.040 um
     - W/H = 187/163, snapped
   * - Notch
     - 67.392 x 70.200 um
     - W/3 by 0.4 H, snapped
   * - Notched core area
     - 30,784.1 um2
     - 35,515.0 um2 less the notch
   * - Starting utilization
     - 46.0%
     - 14,168.3 / 30,784.1
   * - Die
     - 203.904 x 178.200 um
     - core plus 1.08 um on each side
   * - Re-entrant corner of the die
     - (136.512, 108.000)
     -

The first estimate was a core of 187 x 163 um for 48,000 cells of about
0.14 um2 each (6,700 um2). The synthesized cells are a third larger in area,
so the core grew by about 8% in each direction. The outline for the built
depth of 12 (8,494 um2 of cells in synthesis) has not been made. By the same
rule it comes out about 1.4% smaller in each direction (estimate).

Macros
~~~~~~

Every macro has its signal pins on the west edge on M4 in orientation R0 and
blocks M1 to M4, so M5 to M7 can pass over it. Macros are placed only in R0,
MY, MX or R180, so every pin edge stays vertical. MY puts the pins on the east
edge.

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Size (um)
     - Area (um2)
     - Signal pins each
   * - ``fakeram7_128x64``
     - hash state
     - 8
     - 16.72 x 21.60
     - 2,889.2
     - 138
   * - ``fakeregfile_128x64``
     - counter file
     - 1
     - 8.36 x 33.60
     - 280.9
     - 210
   * - ``fakeram_256x64``
     - counter log
     - 1
     - 16.72 x 42.00
     - 702.2
     - 139
   * - ``fakeram_256x128``
     - tag log
     - 1
     - 16.72 x 84.00
     - 1,404.5
     - 267
   * - Total
     -
     - 11
     -
     - 5,276.8
     -

The eight state macros form four facing pairs, two pairs in each of two rows.
In a pair the west macro is placed MY and the east macro R0, so both pin edges
face the channel between them. The flow widens the pair channels from the
planned 8 um to fill the band, up to 12 um, and keeps 2.16 um between the two
pairs of a row. The band ends 8 um or more west of the notch, which leaves the
channel for the rekey registers.

.. list-table:: Macro positions in run r2
   :header-rows: 1

   * - Macros
     - Orientation
     - x (um)
     - y (um)
   * - State, west macro of each pair
     - MY
     - 37.8 and 83.6
     - 132.8 and 155.5
   * - State, east macro of each pair
     - R0
     - 64.7 and 110.6
     - 132.8 and 155.5
   * - Tag log
     - MY
     - 1.1
     - 1.1
   * - Counter log
     - R0
     - 27.8
     - 1.1
   * - Counter file
     - R0
     - 27.8
     - 44.3

The state band therefore spans x 37.8 to 127.3 with pair channels of 10.25 um,
and its two rows, 1.08 um apart, reach the core's north edge at y 177.1. The
H and H^2 macros form the north row and the A and B macros the south row. The
tag log sits flush with the west and south edges of the core with its pins
facing east. The counter log and the counter file stand 10 um east of it with
their pins facing west, so the three share one channel.

Channels
~~~~~~~~

Revision B0 fixes hold at 10 ps uncertainty on a frozen placement, so room is
kept now beside every macro input pin for about five hold buffers. The
macros' hold constraint is 50 ps on a typical-only view, which becomes 55 ps
with its 10% derate. Adding 10 ps of uncertainty and subtracting a launching
flop's 35 ps clock-to-output at the fast corner leaves about 30 ps, which two
``BUFx2`` cells cover. The other three cover clock skew between a flop and the
macro's clock pin. A soft blockage over each macro channel, 1.08 um in from
the macro edges, keeps unrelated logic out and leaves the room to the repair
buffers.

=================== ====== =========== ============ ======== ============
Channel             Width  Input pins  Buffer area  Channel  Buffer share
                    (um)   beside it   (um2)        (um2)
=================== ====== =========== ============ ======== ============
State pair, one row 10.25  146         53           221      24%
Logs and counters   10.0   356         130          840      15%
Rekey channel       9.2    264 ports   96 (flops)   646      15%
=================== ====== =========== ============ ======== ============

The buffer area takes five ``BUFx2`` cells of 0.073 um2 for each input pin.
A state macro has 73 input pins (64 data, 7 address, chip enable and write
enable). The rekey channel runs between the state band and the notch along
the whole west-facing notch edge (70.2 um) and holds the 264 rekey input
registers (``SDFHx1``, 0.36 um2 each) next to their pins, which arrive on M4
and M6. The buffer figures are estimates until hold is repaired.

Regions
~~~~~~~

The regions below are the intended arrangement, in the coordinates of the
first estimate's 187 x 163 um core. The flow scales them by 1.079 x 1.080 to
the built core. No region is fenced, so the placer finds the arrangement from
the pins and macros, and the region densities are not yet reported by a run.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Region (um, first estimate)
     - Content
     - Area (um2)
   * - West band, x < 47 below y 118 and x < 34 above
     - Ingress pins (y 90 to 160), framer, counter allocator, replay-log
       logic, and the logs and counter file in its lower part
     - 7,080
   * - North, x 34 to 117, y 119 to 162.2
     - The state macro band
     - 3,580
   * - Centre, x 47 to 150 from y 15 to the notch, and x 47 to 124.7 from
       the notch to y 116
     - GHASH multiplier and accumulators, against the re-entrant corner,
       near 40% density
     - 9,940
   * - South strip, y < 15, x 47 to 187
     - Hold line running west to east
     - 2,100
   * - East, x 150 to 187 from y 15 to the notch
     - Finalization beside the mask pins, hold-line exit, egress buffer,
       retry control
     - 3,060
   * - North edge, west of the state macros
     - Register-port front end, test and clock pins
     - in the west band

The multiplier array alone is about 3,600 um2 of ``AND2`` and ``XOR2`` cells
(about 36,700 cells in synthesis). With the group-sum register, the operand
copies and their fan-out buffers it fills the centre region near 40%, which
suits a wire-bound unit. The notch pulls this region toward the re-entrant
corner, where tracks are scarcest, while its buses must also reach the state
band to the north. The hold line at 12 beats of 147 bits (data, TUSER,
``tlast``, valid and the finalization flags) is about 1,760 scan flops, or
640 um2, which fills the south strip to about 30% (estimate).

Pins
~~~~

The west and east edges take their pins on M4, the rekey edge of the notch on
M4 and M6 in turn, and the horizontal edges on M5. The pins are spread evenly
along each span on the layer's tracks.

=================================== ============================= ===== ================== ==========
Interface                           Edge                          Pins  Span (um)          Pitch (um)
=================================== ============================= ===== ================== ==========
Ingress, ``ing_new_ready``, replay  west                          159   y 98.3 to 173.9    0.475
Egress and retry                    east, below the notch         159   y 9.7 to 104.0     0.593
Mask link                           notch, south-facing           195   x 139.5 to 200.9   0.315
Rekey link                          notch, west-facing            265   y 111.0 to 175.2   0.242
Register port, test, clocks, resets north, west of the state band 97    x 3.0 to 34.8      0.327
=================================== ============================= ===== ================== ==========

Clock tree
~~~~~~~~~~

The core clock reaches about 3,200 ungated registers, 32 clock gates with
about 5,500 registers behind them, and the 11 SRAMs. Every register that a
port touches is judged against the mean arrival of the port registers (50 ps
at most), and each ps of spread between a launching and a capturing register
must be paid for in hold buffers, so the tree is built for a small spread
rather than for the least insertion delay.

===================================== =============================================
Setting                               Value and reason
===================================== =============================================
Buffers                               ``BUFx4``, ``BUFx8``, ``BUFx12`` in LVT. RVT
                                      buffers gave about 590 ps of insertion at the
                                      slow corner, LVT about 500 ps
Buffer distance                       30 um, so that the tree needs no repair of
                                      long wires afterwards. Buffers inserted on
                                      long wires after the tree made the depth
                                      differ by up to five cells between branches
Wire estimate and layers              M5 (``set_wire_rc -clock``); clock nets are
                                      routed on M5 to M7 only
Transition                            80 ps at the slow corner, because revision
                                      B0 lowers the limit to 90 ps and may only
                                      resize clock buffers
SRAM clock pins                       Taken off the clock before the tree is built,
                                      then each given a buffer beside its pin, fed
                                      from the nearest leaf of the register tree
Registers on a buffer that also       Moved behind a buffer of their own, because
drives the tree                       they arrive a whole level early
Clock gates and SRAMs                 Gates are balanced to the 90th percentile
                                      of the ungated registers, SRAMs to 10 ps
                                      before their mean, so that the registers
                                      writing into an SRAM need little hold
                                      repair. Early ones get buffers ahead of
                                      their clock pin, late ones are hung one
                                      level higher
===================================== =============================================

With these settings the ungated registers of run a0_r4's placement arrive
within about 45 ps of each other at the slow corner, against 85 ps with the
stock tree, and the clock gates and SRAMs within about 15 ps of the
ungated registers (clock-tree trials on that placement, see *Clock tree of
revision A0*). Hold repair runs with a 10 ps margin at both corners and may
use at most 8% of the standard-cell area.

Power grid
~~~~~~~~~~

The block is fed from micro-bumps on a 40 um pitch for each rail. VDD bumps
stand at x and y of 10 um plus a multiple of 40 um, and VSS bumps at 30 um plus
a multiple of 40 um, so the two rails are offset by half a pitch in both
directions. A bump is used only where its whole 16 um pad lies inside the
block's outline, which leaves 18 VDD and 16 VSS bumps. No VDD bump lies in the
north band above y 138, because the row at y 170 would reach past the north
edge and the notch cuts off the bump at (130, 130). The grid is therefore sized
for the north-east state macros, whose VDD current travels about 40 um from
the nearest pad.

The static drop must stay within 3% of the supply on each rail, which is 21 mV
at 0.7 V, from the bump pad to the farthest cell or macro pin. The sign-off
analyzes the workload's power at the typical corner with 5 mW added to each
SRAM's own power. In run a0_r4 this was 123.1 mW, of which the eleven SRAMs
took 88.8 mW (7.8 mW for each state macro, 10.5 mW for the counter file), so
each rail carries 176 mA. The eight state macros put 89 mA of it into the north
band, about 0.022 mA/um2 over 90 x 45 um, against 0.005 mA/um2 on average.

Layer resistance
^^^^^^^^^^^^^^^^

The sign-off uses its own sheet resistances for ASAP7, because the kit's
technology LEF states none, and it ignores the flow's ``set_layer_rc``. It
gives M8 and M9 the value of M7, so it reads them slightly more resistive than
the kit's extraction rules do.

===== ========= ================== ================== ==================
Layer Preferred Sign-off (ohm/sq)  Extraction rules   Via below,
      direction                    (ohm/sq)           sign-off (ohm/cut)
===== ========= ================== ================== ==================
M1    V         1.268
M2    H         0.832                                 17.2
M3    V         0.654                                 17.2
M4    H         0.487                                 17.2
M5    V         0.463                                 11.8
M6    H         0.380                                 11.8
M7    V         0.401              0.400              8.2
M8    H         0.401              0.338              8.2
M9    V         0.401              0.356              6.3
===== ========= ================== ================== ==================

The rails run east and west on M1 and M2 whatever the preferred direction.

The kit's rules limit M8 and M9 to 2 um of width (M8.W.5, M9.W.5 and the LEF's
MAXWIDTH), and wires of 1 um or more need 1 um of spacing. The densest top
mesh is therefore 2 um straps on a 3 um pitch with the rails alternating, which
gives each rail a third of the layer, or 1.2 ohm/sq. M5 to M7 take only the
widths of their width tables, at most 0.984 um on M5 and 0.544 um on M6 and M7.

Budget
^^^^^^

The 21 mV of each rail is shared out between three levels along the path of
the current. Most of it goes to the lateral spread in the top mesh, which
depends on the bump pitch and cannot be made local.

============================== ========= ========= ========= =========
Level                          Allotted  Estimate  Analysis  Analysis
                               (mV)      VDD (mV)  VDD (mV)  VSS (mV)
============================== ========= ========= ========= =========
Bump pad to the M8 crossings,  14        11.3      11.3      2.8
lateral spread in M9, M8, M7
M8 crossings to M7 (V7, V8)    1         0.1       0.0       0.0
M7 to cell or macro pins       6         1.4       2.8       3.9
Total                          21        12.8      14.1      6.7
============================== ========= ========= ========= =========

The analysis splits the drop by holding every crossing of a rail's M8 and M9
straps, and then every crossing of its M7 and M8 straps, at the supply.

The lateral spread is set by the north band. Its current rises from the VDD
pads, which end at y 138, to the north edge at y 175, so L = 37 um. A strip fed
from one side that carries a uniform load q drops q Rs L\ :sup:`2`/2. With M9
alone (1.2 ohm/sq) this is 18 mV, above the 14 mV allotted. M7 straps of
0.544 um on a 2.7 um pitch add 2.0 ohm/sq in parallel, which brings the sheet
to 0.75 ohm/sq and the drop to 11.3 mV. The straps take 40% of M7, which
carries about 1.2% of the signal demand. M8 spreads the current east and west
from the pads at the same 1.2 ohm/sq.

The estimate below M7 is for a state macro (11.2 mA), since the macros carry
three quarters of the current. The worst point below M7 in the analysis is a
macro clock buffer in a macro channel (``clkbuf_macro_0``, 3.9 mV on VSS),
where the core's M5 and M6 straps stop at the macros' halos.

Straps
^^^^^^

===== ========== ========== ============ =============================
Layer Width (um) Pitch for  Share of the Purpose
                 each rail  layer for
                 (um)       each rail
===== ========== ========== ============ =============================
M1    0.018      0.54       rails        Cell rails
M2    0.018      0.54       rails        Cell rails, joined to M5
M5    0.12       5.4        2%           Core straps
M6    0.288      5.4        5%           Core straps
M7    0.544      2.7        20%          North band spread, M6 feed
M8    2.0        6.0        33%          Top mesh, east and west
M9    2.0        6.0        33%          Top mesh, bump landing
===== ========== ========== ============ =============================

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 a cut pitch of 0.114 um, because pdngen's default arrays break the cut
spacing rules.

At run a0_r4's power the hottest VDD bump, at (90, 130), carries 50 mA and the
hottest VSS bump, at (70, 150), 35 mA. The average is 10 mA for a VDD bump and
11 mA for a VSS bump. The largest current in one segment is 3.9 mA on an M9
strap and 4.6 mA on an M8 strap. The kit states no current density limit, and
the sign-off does not judge one.

Macro straps
^^^^^^^^^^^^

The SRAM supply pins are M4 bars of 0.096 um across the whole macro, 29 on
each rail in a state macro. Over each macro and its 1 um halo the macro grid
replaces the core's M5 and M6 straps, and the core's M7 straps pass over it.

===== ========== ========== ============= ==========
Layer Width (um) Pitch for  Crossings on  Drop (mV)
                 each rail  a state macro
                 (um)       for each rail
===== ========== ========== ============= ==========
M4    0.096      0.77       bars          0.09
V4                          203           0.33
M5    0.216      2.4        7 straps      0.14
V5                          56            0.40
M6    0.288      2.7        8 straps      0.10
V6                          48            0.07
M7    0.544      2.7        6 straps      0.30
===== ========== ========== ============= ==========

The drops are estimates for 11.2 mA spread evenly over the macro. The signal
pins lie within 0.024 um of the macro's west or east edge on M4, so the straps
do not cover them.

Bump model
^^^^^^^^^^

The sign-off holds each rail at its ``power.sources`` points. A pad lands on
every strap of its rail under it, so ``make -f flow/Makefile bumps`` places one
point at each crossing of the rail's M8 and M9 straps under the pad, which is
four to nine points for each bump. The sign-off holds a square of the strap's
width around each point, which covers the via array between the two straps.
The points must lie on the straps, so the [power] table of the sign-off
configuration is generated again whenever the grid changes.

Analysis
^^^^^^^^

The grid was judged on run a0_r4's routed database with the power wiring
removed and built again by this grid, which gives the same M5 to M9 shapes as
the floorplan stage. The sign-off's ir check then ran alone on it, at run
a0_r4's power and with the bump points of this grid.

======== ============================ ============================
Rail     Grid of run a0_r4            This grid
======== ============================ ============================
VDD      75.0 mV, 10.7%               14.1 mV, 2.0%
VSS      44.7 mV, 6.4%                6.7 mV, 1.0%
======== ============================ ============================

Both worst points lie in the north band, at ``u_ghash.u_state_h_lo.u_ram`` for
VDD and ``u_ghash.u_state_h_hi.u_ram`` for VSS. Note that run a0_r4's signal
wires on M7 were kept, and some of them overlap the new M7 straps. The next
routed run must confirm the figures, and its DRC must confirm the new via
arrays between M5 and M6 over the macros.

Clocking
--------

``clk`` enters on the north edge west of the state macros and drives every
flop on ``clk`` and all eleven macros. Clock gates sit at the roots of the
hold-line stages and of wide registers that load only with valid data, such
as the multiplier's group sums and operand copies. The tree is built to a
90 ps transition at the slow corner in revision A0, because revision B0 cuts
the limit to 90 ps and may only resize clock buffers. ``clk_csr`` has a small
tree of its own for the front end in the north-west corner.

In placement run r1 the first tree left clock latencies from 254 to 824 ps,
because the branches behind clock gates came out much later than the free
ones. The tree is therefore built with the gated branches balanced against
the free ones (*First placement runs*).

The loop and port budgets below are estimates from cell data. In placement
runs r1 and r2 the multiplier loop met timing at the slow corner and every
failing path was control logic.

Accumulate loop
~~~~~~~~~~~~~~~

The loop has two registers. The block operand registers feed the partial
products, whose rows are summed in four groups of 32 into the group-sum
register. From there the groups are added, the product is reduced, and the
start-value select and the XOR with the next block lead back to the operand
registers. Every operand bit fans out across the whole array and the reduced
product returns to the operand registers, so wire, not logic depth, sets this
loop. Cell delays below are
from the kit's LVT Liberty at the slow corner (SS, 0.63 V, 100 C) with 40 ps
input slew. The fan-out and return rows include an estimate of their wire.

==================================================== ==========
Stage budget                                         ps
==================================================== ==========
Period                                               1,000
Setup uncertainty                                    -30
Setup of ``SDFHx1``                                  -25
Local clock skew                                     -10
Data path after the 5% late derate (935 / 1.05)      890
Clock to QN of ``SDFHx1`` at 6 fF                    -95
Logic and wire per stage                             795
Logic and wire over the two-cycle loop               1,590
==================================================== ==========

============================================================ ========
Loop path                                                    ps
============================================================ ========
Operand copy fan-out to 32 partial products, 2 buffer levels 120
Partial product (``AND2``)                                   45
Group sum over 32 rows, 5 levels                             250
First stage                                                  415
Sum of the four groups, 2 levels                             100
Reduction by x^128 + x^7 + x^2 + x + 1, 3 levels             150
Return wire to the operand registers                         80
Start-value select (zero, row, bypass or loop)               60
XOR with the block                                           55
Second stage                                                 445
Loop                                                         860
============================================================ ========

Each stage keeps about 350 ps of its 795 ps, and the loop 730 ps or 46%, for
detours around the state band and the re-entrant corner and for placement.
The position of the cut also sets the width of the group-sum register. After
the whole tree it would hold the 255 product bits, and every level earlier
roughly doubles that. Four groups of 159 bits take 636 flops, and the four
copies of each operand another 1,024.

Port budgets
~~~~~~~~~~~~

Each interface's external delay is counted from the mean clock arrival at the
port registers. What remains of the period after the external delay and the
30 ps setup uncertainty is the budget inside the block. Every input goes to a
register and every output comes from one, so no path crosses the block in one
cycle. A ready that followed the other side's valid in the same cycle would
have 1,000 - 400 - 550 - 30 = 20 ps across the die between egress and ingress.

=================== ================= ================ ====================
Interface           Clock             External delay   Budget inside
                                      (ps)             (ps)
=================== ================= ================ ====================
Ingress and replay  ``clk``           550              420
Egress and retry    ``clk``           400              570
Mask link           ``clk``           350              620
Rekey link          ``clk``           350              620
Register port       ``clk_csr``       1,800            2,170
=================== ================= ================ ====================

The port registers stand next to their pins. An output then needs about
100 ps for the derated clock-to-output, 60 ps for its buffer into the 5 fF
load and some wire, which fits the tightest budget, the 420 ps of ingress,
with room for the clock insertion delay. In ``func`` the test ports take 400
ps against the clock of their chain and are held by case analysis.

In ``shift`` and ``capture`` every port is timed against the tester, which
sees the clocks at the pins. The tester applies every input at the start of
its cycle and strobes every output 2.0 ns into it, each within 0.25 ns. With
``clk`` rising at 2.5 ns and ``clk_csr`` at 3.5 ns (Test clocking), an input
changes 2.25 to 2.75 ns after a ``clk`` edge at the pin and 1.25 to 1.75 ns
after a ``clk_csr`` edge. An output must be valid 0.75 ns before the next
``clk`` edge, or 1.75 ns before the next ``clk_csr`` edge, and may change
from 0.25 ns or 1.25 ns before it.

Like every other budget, the scan budgets count from the mean clock arrival
at the registers, which comes one insertion delay after the edge at the pin.
Each window at the pins is therefore widened by 500 ps on the side that the
insertion delay shortens: the minimum of an input and the maximum of an
output. The constraints are then at least as strict as the tester's timing
for any insertion delay from 0 to 500 ps, at every corner. The arrivals that
the timer adds are at most about 410 ps, the late arrival of ``clk`` at SS
(integration notes, Clock insertion delay and Views).

.. list-table:: Port budgets in ``shift`` and ``capture``
   :header-rows: 1

   * - Ports
     - Clock
     - Tester's input delay at the pin, min and max (ps)
     - Tester's output delay at the pin, min and max (ps)
     - Timed input delay, min and max (ps)
     - Timed output delay, min and max (ps)
   * - Every port of the core, with ``test_mode``, ``scan_en``,
       ``scan_in[6:0]``, ``scan_out[6:0]`` and ``rst_n``
     - ``clk``
     - 2,250 and 2,750
     - 250 and 750
     - 1,750 and 2,750
     - 250 and 1,250
   * - Register port, ``scan_in[7]``, ``scan_out[7]`` and ``rst_csr_n``
     - ``clk_csr``
     - 1,250 and 1,750
     - 1,250 and 1,750
     - 750 and 1,750
     - 1,250 and 2,250

A0, B0 and C0 hold ``scan_en`` at its mode's value by case analysis and do
not time it, while D0's sign-off times its paths to every scan flop's SE pin
and every clock gate's test enable in both modes against these budgets, setup
at SS and hold at FF.

On revisions A0 and B0 these budgets leave at least 1.36 ns of setup slack and
0.73 ns of hold slack on every input path, and 2.51 ns and 0.29 ns on every
output path, at all three corners (Release 1.1, Scan modes).

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Item
     - Budget in revision A0
     - Result so far
   * - Cells
     - About 64,000 at ``HOLD_DEPTH`` 12, the depth nearest the plan. The
       128 x 128 multiplier array alone is about 36,700 cells
     - 63,882 at depth 12 in synthesis (run a0_r4)
   * - Outline
     - Bounding box at most 35,800 um2, the 46% starting utilization of the
       netlist synthesized at RTL freeze (35,439 um2) with 1% for later RTL
       changes
     - 201.3 x 176.0 um, 35,439 um2 (run a0_r4)
   * - Setup
     - Slow corner (SS, 0.63 V, 100 C), 5% OCV, 30 ps uncertainty, 10%
       derate on the typical-only SRAM views
     - Met, worst +2.8 ps, in the sign-off of run a0_r6's flow database
   * - Hold
     - Slow and fast corners, 5 ps uncertainty. Hold buffers under 8% of the
       standard-cell area
     - Met, worst +4.3 ps (run a0_r6); 5,138 hold buffers after the tree
   * - Transition
     - 120 ps on every net. The clock tree is built to 80 ps
     - No data pin over in run a0_r6; nine clock pins over (the clock port's
       wire and four SRAM clock buffers), mended by the a0 stage
   * - Threshold voltage
     - SLVT at most 35% of cells, LVT unrestricted
     - 0% SLVT, RVT and LVT only
   * - Utilization
     - 46% at the start
     - 45.9% (run a0_r6)
   * - Routing
     - Signal nets on M1 to M7
     - Routed with no violation in run a0_r6 (1 h 28 min)
   * - IR drop
     - 3% of the supply on each rail, with 5 mW for each SRAM
     - 2.01% (14.0 mV) on the worse rail, run a0_r6
   * - Throughput
     - 64 beats accepted in at most 66 cycles
     - 64 in 64 cycles, bench run ``test=workload``
   * - Latency
     - First beat of a flit leaves at most ``HOLD_DEPTH`` + 6 cycles after
       ingress took it
     - ``HOLD_DEPTH`` + 4, 16 cycles at depth 12, bench run
       ``test=workload``

The throughput and latency figures hold with egress always ready, masks
within the interface's response time, keyed streams and rekeys of idle
streams only.

The first plan of about 48,000 cells left out most of the 128 x 128 multiplier
array, which alone is about 36,700 cells, against about 290 cells for each
hold-line stage. The planned size is therefore about 64,000 cells at depth 12,
the depth nearest the first plan. Every unit serves the function, so nothing
is padded or cut.

Revision B0
-----------

Revision B0 is an ECO on the routed A0 database. Hold uncertainty rises to
10 ps and the maximum transition falls to 90 ps. Macros, pins, the power grid
and every flop are frozen, and clock buffers may only be resized. The ECO may
add or resize buffers and drivers, adding at most 3% of the instances, and
moves existing cells only to legalize them. It is proved equivalent to the
frozen netlist, and setup must still meet with no new failing endpoint.

Revision A0 prepares for it in three ways. The clock tree is already built to
90 ps. The channels beside the macro input pins keep room for hold buffers,
as derived under Channels. The multiplier region stays near 40% density, so
drivers can be upsized and buffers added where the transition limit tightens.

Revision C0
-----------

Revision C0 is the 1.1 GHz speed grade of ``ide_tx``. Its chiplet runs the
die-to-die links at 17.6 GT/s, so each copy serves a 140.8 Gb/s slice, which
is one 128-bit beat per cycle at 1.1 GHz. C0 is built from the RTL that A0
and B0 were built from, unchanged in releases 1.0 and 1.1, at ``HOLD_DEPTH``
12, so its function and every figure in ``clk`` cycles are A0's: 64 beats in
at most 66 cycles, the first beat within ``HOLD_DEPTH`` + 6 cycles, and masks
within 20 cycles. Its layout is new and is made from the RTL by the flow with
C0's own constraints and block files. C0 drops into A0's slot on the chiplet,
and A0 and B0 stay as released.

Clocks and limits
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - C0
     - A0, and B0 where it differs
   * - ``clk`` in ``func``
     - 0.909 ns (1.1 GHz)
     - 1.000 ns
   * - ``clk_csr`` in ``func``
     - 4.0 ns, asynchronous
     - the same
   * - Both clocks in ``shift`` and ``capture``
     - 5 ns, ``clk_csr`` 1 ns after ``clk``
     - the same
   * - Setup uncertainty
     - 30 ps
     - the same
   * - Hold uncertainty
     - 10 ps in every mode
     - 5 ps (B0 10 ps)
   * - Maximum transition, data and clock paths
     - 90 ps in every mode
     - 120 ps (B0 90 ps)
   * - Paths between the clocks, and the reset pins, in ``func``
     - at most 909 ps, no hold check
     - at most 1,000 ps
   * - Corners
     - SS (0.63 V, 100 C), TT and FF, 5% OCV, 10% derate on the typical-only
       SRAM views
     - the same
   * - SLVT
     - at most 35% of cells
     - the same
   * - Hold buffers
     - under 8% of the standard-cell area
     - the same
   * - Static IR drop
     - 3% of the supply on each rail, with 5.5 mW for each SRAM
     - 3%, with 5 mW

The package correlation that set B0's hold uncertainty and transition limit
holds for every later revision, so C0 takes both limits in the functional and
the scan modes. In the scan modes ``constraints/ide_tx_c0_scan.sdc`` is read
after the scan modes' own constraints and changes nothing else. The bound on
the paths between the clocks stays one core cycle, as in A0.

Port budgets
~~~~~~~~~~~~

The protocol layer, the adapter and the AES engine move to the same grade and
keep their share of the cycle, so each external delay of A0 is scaled by
0.909 and rounded to the ps. The register port keeps its 1.8 ns, because
``clk_csr`` keeps 250 MHz. As for A0, the share inside the block is what
remains of the period after the external delay, and the 30 ps setup
uncertainty comes out of that share.

=================== ============ ========== =========== ============= =============
Interface           Clock        External   Inside      Inside, after A0, inside
                                 delay (ps) (ps)        uncertainty   after
                                                        (ps)          uncertainty
                                                                      (ps)
=================== ============ ========== =========== ============= =============
Ingress and replay  ``clk``      500        409         379           420
Egress and retry    ``clk``      364        545         515           570
Mask link           ``clk``      318        591         561           620
Rekey link          ``clk``      318        591         561           620
Register port       ``clk_csr``  1,800      2,200       2,170         2,170
=================== ============ ========== =========== ============= =============

A register-to-register path loses 91 ps against A0, and a port path 41 to
59 ps, because its inside share shrinks with the period as well. An output
from a register next to its pin needs about 160 ps (Port budgets), which still
fits the 379 ps of ingress. In ``func`` the test ports take 364 ps against the
clock of their chain and are held by case analysis. The scan modes keep A0's
tester model and budgets (Port budgets), because they follow the tester's
5 ns cycle and not the speed grade.

The accumulate loop keeps less room than in A0. With the cell figures of the
Accumulate loop section:

==================================================== ========== ==========
Stage budget                                         A0 (ps)    C0 (ps)
==================================================== ========== ==========
Period                                               1,000      909
Setup uncertainty, setup of ``SDFHx1``, local skew   -65        -65
Data path after the 5% late derate                   890        804
Clock to QN of ``SDFHx1`` at 6 fF                    -95        -95
Logic and wire per stage                             795        709
Logic and wire over the two-cycle loop               1,590      1,418
Loop estimate                                        860        860
Left for wire detours and placement                  730 (46%)  558 (39%)
==================================================== ========== ==========

The paths that decide C0's closure are taken from B0's signed-off database
timed with C0's clocks and budgets (*C0 starting paths*), because B0's repairs
for its limits used setup slack that A0's figures do not show.

Footprint
~~~~~~~~~

C0 fits A0's slot with no change to the slot. Three things are therefore
A0's and must stay exactly so:

* the outline, a die of 201.312 x 176.040 um (a 35,439 um2 bounding box) with
  the 66.528 x 69.120 um notch at its north-east corner and the re-entrant
  corner at (134.784, 106.920),
* every signal pin, with A0's name, layer and rectangle (875 pins, listed in
  the integration notes), and
* the M8 and M9 mesh of 2 um straps on a 6 um pitch for each rail, and the
  bump points at which the sign-off feeds it.

The macro placement, the regions, the grid below M8, the clock tree and the
netlist are C0's own. The first C0 flow places the macros and builds the
grid with A0's scripts, and either can change without touching the slot.

The notched core is 30,030 um2 (199.152 x 173.880 um less the 66.528 x
69.120 um notch). A0's netlist at RTL freeze, 8,494 um2 of cells with
5,276.8 um2 of macros, fills 45.9% of it. C0's netlist is synthesized for
909 ps and comes out larger, and every 300 um2 of cells raises the starting
utilization by 1%. The floorplan step of C0's flow reports the figure for its
own netlist.

``make c0-dropin`` (``scripts/c0_dropin.tcl``) checks the slot. It writes a
table of the outline, the signal pins, the M8 and M9 straps and the bump
points from C0's database and compares it with the same table written from
A0's released database (``flow/ide_tx_c0/a0_footprint.txt``). Any difference
fails it. It runs after C0's global placement (``make c0-ci-place``) and on
the final database in ``make signoff-c0``. Given an abstract (``LEF=``) in
place of a database, it compares everything but the bump points, which an
abstract does not carry.

Threshold voltages
~~~~~~~~~~~~~~~~~~

A0 closes with RVT and LVT cells only. At 909 ps some cones will need SLVT,
and the share must stay within 35% of the cells, so SLVT is kept to the paths
that fail without it. Synthesis maps to RVT and LVT only. The SLVT libraries
are loaded for timing repair alone, and sizing keeps each cell's flavor
(``set_opt_config -keep_sizing_vt``), so a cell becomes SLVT only through a
flavor swap of the repair on a failing path. The share is counted after each
step that can add SLVT: the timing repairs after placement, after the clock
tree and after global routing, and the closing stage on the routed database.
The own check of the final database (``scripts/own/targets.tcl``) fails above
35%.

Power
~~~~~

The sign-off adds 5.5 mW to the power of each SRAM for the IR limit, which is
the 5 mW of A0 scaled with the access rate. The limit stays 3% of the supply
on each rail, 21 mV at 0.7 V. A0's sign-off measured 14.0 mV (2.01%) on the
worse rail. With A0's netlist the switching power and the SRAM allowance
grow in proportion to the clock, which gives about 15.4 mV (2.2%) on A0's
mesh and bumps. C0's larger netlist and its faster cells add to that, so the
figure is an estimate until C0's own ir check.

Clock tree
~~~~~~~~~~

The 90 ps limit holds at every clock pin from the first route on, and after
that only the closing stage on the routed database can still change the
tree. The tree is therefore built at SS to 80 ps at every clock pin, the
tree's root and the SRAM clock inputs included, and its wires are mended
before detailed routing, so that no later stage has to route the whole block.
A0's flow left the clock port's wire unbuffered after the tree, so its routed
database had a 200 ps edge at the tree's root and slow SRAM clock buffer
inputs, and stage a0 mended them with 13 clock buffers at the cost of a route
of the whole block.

=================================== ========== ===============================
Step                                Target at  Work
                                    SS (ps)
=================================== ========== ===============================
After the tree, placement estimates 72         Each clock port's wire gets a
                                               buffer beside its pin. Long
                                               wires to slow clock pins are
                                               split and tree buffers sized up
After global routing, its estimates 76         Long wires split and tree
                                               buffers sized up again, inside
                                               an incremental global route
After detailed routing              80         The tree's target
After the closing stage's route     90         The limit
=================================== ========== ===============================

The 10 ps between the tree's 80 ps and the limit cover extraction and the
coupling that the closing stage's incremental route adds beside clock wires.
B0's second round raised the tree's root input by 1.0 ps in that way (89.3
to 90.3 ps, *Release 1.1*). Every clock pin is measured again after each
route. The closing stage lists every clock pin over 80 ps at SS after its
route, and ``make signoff-c0`` runs the own check on the final database with
C0's constraints of each mode. The check reads every clock-tree pin at SS,
TT and FF with the extracted wires and fails on a pin over 90 ps.

Register port and resets
~~~~~~~~~~~~~~~~~~~~~~~~

Every figure in ``clk`` cycles holds for C0. A figure that involves both
clocks does not, because ``clk_csr`` keeps 4.0 ns and the two clocks meet at
other phases. The testbench's time precision is 100 fs, so its core clock
runs at exactly 0.909 ns. A ``clk`` edge then follows the ``clk_csr`` edges
by five offsets in turn (720, 356, 901, 537 and 173 ps after the start), and
each moves 2 ps earlier every five ``clk_csr`` cycles, so the offset passes
through all 909 values on a 1 ps grid every 3.64 us. At 1.0 ns a ``clk`` edge
follows every ``clk_csr`` edge by 130 ps. *Interface of
ide_tx* therefore gives these figures for C0 in ns or in ``clk_csr`` cycles
(Register port, Resets). They are worked out below from the RTL for every
phase, with each crossing taking up to the 909 ps that the constraints allow
(d for the request, d' for the acknowledge) and each synchronizer taking its
input one edge late when it samples during a change.

The front end (``ide_csr_front``) takes an access on the ``clk_csr`` edge
that finds ``csr_req`` high, its state idle and its synchronized acknowledge
low, and raises ``req_q`` on that edge (E). In the core (``ide_csr_regs``)
the request passes the two stages of ``u_sync_req``, whose first stage takes
it at most one ``clk`` cycle after it arrives, and on the next edge
``access`` loads ``rdata_q``, writes ``SCRATCH`` or clears a counter, and
raises ``ack_q``. The core therefore acts between 2 x 0.909 + d and
3 x 0.909 + d after E, which is 1.82 to 3.64 ns.

``ack_q`` passes the two stages of ``u_sync_ack``, and the front end raises
``csr_ack`` on the next edge. ``ack_q`` reaches the front end at most
3 x 0.909 + d + d' = 4.55 ns after E. When it arrives before the first
``clk_csr`` edge after E, which needs d + d' below 4.0 - 2.727 = 1.27 ns,
``csr_ack`` rises on the third edge after E (12 ns). Otherwise it rises on the
fourth (16 ns). The edge that raises ``csr_ack`` drops ``req_q``. The core
sees the request fall and drops ``ack_q`` by the same arithmetic, the front
end needs two edges to see that and one more to go idle, and it takes the
next access on the fourth edge after ``csr_ack`` rose (16 ns), or on the
fifth (20 ns) under the same condition.

``rst_csr_n`` forces ``req_q`` low. Once released, the front end can take a
new access on the first edge without reset, with its acknowledge synchronizer
cleared. ``ack_q`` of the old access must be low by then, or it would answer
the new access. The core drops it at most d + 3 x 0.909 + d' = 4.55 ns after
the first edge on which the reset acts, so the reset must act on two edges
(8 ns). A pin low for four ``clk_csr`` cycles acts on at least three edges
(12 ns), so the minimum stays four ``clk_csr`` cycles (16 ns).

``rst_n`` clears ``ack_q`` and ``u_sync_req``, and here the handshake sets the
length. The front end may have taken ``ack_q`` into its synchronizer just
before the reset cleared it. It then raises ``csr_ack`` two ``clk_csr`` edges
later, takes ``rdata_q`` on that edge, and only then drops ``req_q``. A core
that leaves reset while ``req_q`` is still high carries the access out a
second time. A write is then applied after the reset that should have cleared
it, ``rdata_q`` can change on the edge at which the front end takes it, and
the second acknowledge can reach the front end after it has gone idle and
answer the next access with this one's data. The reset must therefore act
until the fall of ``req_q`` has reached the core, which is up to
d' + 2 x 4.0 + d = 9.82 ns after the first edge on which it acts. At 0.909 ns
that takes 11 edges (10.0 ns), and a pin low for 12 ``clk`` cycles acts on
at least 11, so the minimum for C0 is 10.908 ns. The same case at
1.0 ns needs 12 ``clk`` cycles as well. The four cycles that the documents
released with A0 and B0 gave count only the synchronizer, and *Interface of
ide_tx* (Resets) now gives 12 for A0 and B0 as an erratum.

The run ``test=resets`` holds ``rst_n`` low from each ``clk`` cycle of a
register access and starts the next access in the first cycle after the reset.
Its crossings take no time and its synchronizers never sample late, so the
fall of ``req_q`` reaches the core up to 8.0 ns after the first edge on which
the reset acts, and the arithmetic above asks for 8 ``clk`` cycles at 1.0 ns
and 9 at 0.909 ns. The bench agrees. It fails at 4 to 7 cycles at 1.0 ns and
at 4 to 8 cycles at 0.909 ns, and passes from 8 and from 9 (run record *Reset
length*, commit 1755c87). The minimum of 12 cycles keeps 4 cycles at 1.0 ns
and 3 at 0.909 ns over the bench's shortest length, for crossing delays of up
to one ``clk`` period each and a fall sampled one edge late, which the bench
does not model.

Revision D0
-----------

Revision D0 is revision B0 with the core side of the register-port handshake
changed, so that the core reset again needs only the four ``clk`` cycles that
its synchronizer needs. It runs at 1.0 GHz with B0's limits. Its function and
every other figure are B0's: 64 beats in at most 66 cycles, the first beat
within ``HOLD_DEPTH`` + 6 cycles, the register access times and the clear
walk. D0 also mends faults that A0, B0 and C0 keep. Its ready outputs are
gated with the synchronized core reset, so that none takes a transfer on the
edge on which the reset acts (Resets), and it discards a replay of a number
that has logged no flit since it entered the window, one that a sequence jump
skipped or one that an acknowledgement took out of the window before the
window wrapped over it again (Replay and acknowledgement). D0 is laid out
from its own RTL in B0's slot. A0, B0 and C0 stay as released.

The RTL is frozen, so the change needs a reason from a failing test or a
review. The bench run ``test=resets`` fails with a core reset of 4 ``clk``
cycles across a register access, at 1.0 ns and at 0.909 ns and from every
start (run record *Reset length*, commit 1755c87). Review row C5 (*Design
review of ide_tx*, Revision C0 review) turned that into the erratum that gives
``rst_n`` a minimum of 12 ``clk`` cycles on A0, B0 and C0. With the erratum,
every source of ``rst_n`` on the chiplet must guarantee a pulse of 12 cycles.
D0 removes the hazard from the design instead.

The released RTL, bench and scripts stay byte for byte as they are, so no
stage of A0, B0 or C0 runs again. D0's RTL change is ``eco/d0/rtl.patch`` and
its bench change ``eco/d0/tb.patch``. ``make d0-sources`` applies them to
copies in ``build/d0``, and D0's design file names those copies.

Handshake
~~~~~~~~~

As released, the front end raises ``req_q`` for an access and holds its
address, write enable and data. In the core, ``u_sync_req`` gives
``req_sync``, and ``access = req_sync && !ack_q`` loads ``rdata_q``, writes
``SCRATCH`` or clears a counter, and sets ``ack_q``. ``ack_q`` falls when
``req_sync`` falls. The core reset clears ``ack_q`` and both stages of
``u_sync_req``, which is what forces the 12 cycles of the erratum (Revision
C0, Register port and resets). D0 changes only the core side, in two parts.

.. list-table:: Core side of the handshake (``ide_csr_regs``)
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - B0, as released
     - D0
   * - ``u_sync_req``
     - cleared by the core reset
     - not reset
   * - ``ack_q``
     - cleared by the core reset, set by ``access``, cleared when
       ``req_sync`` is low
     - not reset, set by ``access``, cleared when ``req_sync`` is low, also
       while a reset acts
   * - ``access``
     - ``req_sync && !ack_q``
     - ``req_sync && !ack_q && !(rst || csr_rst)``
   * - ``rdata_q``
     - loaded by ``access``, no reset
     - the same, so it keeps the last result through a reset
   * - Register-port reset
     - not seen by the core
     - ``u_rst_sync_csr_core``, an ``ide_reset_sync`` on ``clk`` fed by
       ``rst_csr_n`` and bypassed in test mode, gives ``rst_csr_core``
       (``csr_rst`` inside ``ide_csr_regs``)

First, the core keeps through its own reset the fact that it has answered an
access whose request has not fallen yet. While the core reset acts,
``ack_q`` can follow ``req_sync`` down but cannot rise, and no access is
carried out. An access that the core carried out before the reset stays
answered until the front end drops ``req_q``, so it is acknowledged once
with the result of that execution and never carried out again. The reset
itself then clears whatever a write or a counter clear changed. An access
that the core had not carried out waits in ``req_sync`` and is carried out
on the first edge without reset, and then acknowledged.

Second, the core sees the register-port reset. Without it, a core reset that
ends before the front end's own reset has cleared ``req_q`` lets the core
carry out an access that the front end then abandons, after the core reset
that should have cleared it (review row D1, worked below). With
``rst_csr_core`` the core carries out nothing while either reset acts, and
the register-port reset acts in the core until the fall of ``req_q`` has
reached ``req_sync``.

The front end and the handshake's timing outside a reset are B0's, and so is
every other unit but for the two mends above. No port accepts a transfer
while the logic behind it is in reset.

Resets as the ports see them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every revision uses one model of its resets. Each reset enters its domain
through two flops of its own clock, on assertion and on release, and "in
reset" at the ports means the synchronized reset. On D0 ``rst_csr_n`` enters
two domains, ``clk_csr`` through ``u_rst_sync_csr`` for the front end and
``clk`` through ``u_rst_sync_csr_core`` for the core side of the handshake.
The two copies act at different times, because they count different edges.

A synchronized reset acts on a flop at a rising edge of its clock. It acts
from the third edge after the pin falls, or the fourth if the fall is
sampled late, through the second edge after the pin rises, or the third if
the rise is sampled late. The logic runs again from the next edge. A pin that
is low for n cycles therefore acts on n edges, or n - 1 if the fall is
sampled late.

Whether two resets overlap is decided by their synchronized copies in
``clk``. They overlap when they act on a common edge or on consecutive ones,
so that no ``clk`` edge lies between them on which neither acts. Pins that
overlap by less than one ``clk`` cycle can reach the core one after the
other. When ``rst_n`` comes first, the core may then carry out a held access
on the edge between them, and that access has one of the outcomes of a
register-port reset alone.

Timelines at the minimum lengths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables below use the phase of the testbench at 1.0 ns, where a ``clk``
edge follows every ``clk_csr`` edge by 130 ps. ``clk_csr`` rises at every
multiple of 4 ns and ``clk`` at 0.13, 1.13, 2.13 ns and so on. Each pin
changes at the time given, just before the edges that follow, so every
synchronizer samples it on time, and the crossings take no time. ``rst_n``
is low for 4 ``clk`` cycles and ``rst_csr_n`` for 4 ``clk_csr`` cycles.

.. list-table:: Edges on which each synchronized reset acts (ns)
   :header-rows: 1
   :widths: 24 14 16 16 15 15

   * - Pins low
     - ``rst`` (core)
     - ``rst_csr_core`` (core side of the handshake)
     - ``rst_csr`` (front end)
     - Core side runs again
     - Front end runs again
   * - ``rst_n`` 0 to 4
     - 2.13 to 5.13
     - none
     - none
     - 6.13
     - running
   * - ``rst_csr_n`` 0 to 16
     - none
     - 2.13 to 17.13
     - 8 to 20
     - 18.13
     - 24
   * - both, ``rst_n`` 0 to 4 and ``rst_csr_n`` 0 to 16
     - 2.13 to 5.13
     - 2.13 to 17.13
     - 8 to 20
     - 18.13
     - 24
   * - ``rst_n`` first, ``rst_n`` 0 to 4 and ``rst_csr_n`` 2 to 18
     - 2.13 to 5.13
     - 4.13 to 19.13
     - 12 to 24
     - 20.13
     - 28
   * - ``rst_csr_n`` first, ``rst_csr_n`` 0 to 16 and ``rst_n`` 8 to 12
     - 10.13 to 13.13
     - 2.13 to 17.13
     - 8 to 20
     - 18.13
     - 24

Two accesses show every outcome. Access A is taken by the front end at
-4 ns, reaches ``req_sync`` at -2.87 ns and is carried out at -1.87 ns, before
any reset acts. Its ``ack_q`` is taken into ``u_sync_ack`` at 0 and 4 ns, so
``csr_ack`` is due at 8 ns. Access B is taken at 0 ns and reaches
``req_sync`` at 1.13 ns, one edge before a reset that falls at 0 ns acts. In
each row one of them is in flight.

.. list-table:: Outcome of an access in flight on D0
   :header-rows: 1
   :widths: 20 40 40

   * - Pins low
     - Access A, carried out at -1.87 ns
     - Access B, taken at 0 ns
   * - ``rst_n`` 0 to 4
     - ``ack_q`` stays high through the reset. ``csr_ack`` rises at 8 ns
       with A's result, ``req_q`` falls, and ``ack_q`` falls at 10.13 ns. A
       write of A is cleared at 2.13 ns
     - Held from 2.13 ns, carried out at 6.13 ns, ``csr_ack`` at 16 ns with
       the result from after the reset
   * - ``rst_csr_n`` 0 to 16
     - Not acknowledged, because the front end's reset acts at 8 ns. Carried
       out once, and its effect stays
     - Held from 2.13 ns. ``req_q`` is cleared at 8 ns and ``req_sync`` is
       low after 9.13 ns, so B is never carried out
   * - both
     - Not acknowledged. A write of A is cleared at 2.13 ns
     - Never carried out, as for ``rst_csr_n`` alone
   * - ``rst_n`` first
     - ``csr_ack`` at 8 ns with A's result, before the front end's reset
       acts at 12 ns. A write of A is cleared at 2.13 ns
     - Held from 2.13 ns. ``req_q`` is cleared at 12 ns, ``req_sync`` is
       low after 13.13 ns, and B is never carried out
   * - ``rst_csr_n`` first
     - Not acknowledged. A write of A is cleared at 10.13 ns
     - Never carried out

The released handshake fails three of these rows at 4 cycles. Under
``rst_n`` alone it clears ``ack_q`` and ``u_sync_req`` from 2.13 ns, refills
``u_sync_req`` at 6.13 and 7.13 ns and carries A out again at 8.13 ns. The
acknowledge at 8 ns then belongs to the first execution, whose write the
reset cleared, while the second execution writes ``SCRATCH`` again (review
row C5). It does the same to A when ``rst_n`` comes first. With both resets,
and with ``rst_n`` first, it carries B out at 8.13 ns, after the core reset,
and B is never acknowledged. D0's first part alone closes the case of A, but
it would still carry B out at 6.13 ns, as soon as the core reset ends
(review row D1). ``rst_csr_core``, which acts until 17.13 ns or later, closes
that case.

After a register-port reset the next access can be taken on the first edge
on which the front end runs again. Its request reaches ``req_sync`` two ``clk``
edges later, when ``ack_q`` of the old access has long fallen, and it is
answered by its own acknowledge only.

Minimum lengths
~~~~~~~~~~~~~~~

The tables hold one phase and no crossing delay. The bounds below hold at any
phase, with each crossing taking up to the 1.0 ns that the constraints allow
(d for the request, d' for the acknowledge) and any synchronizer sampling a
change one edge late.

``rst_n`` needs 4 ``clk`` cycles on D0. The core reset no longer clears any
flop of the handshake, so it no longer has to last until the fall of
``req_q`` has reached the core, which on the released handshake takes up to
d' + 2 x 4.0 + d = 10.0 ns after the first edge on which the reset acts.
What remains is what every other flop on ``clk`` needs. Each is cleared on a
single edge, and a pin low for 4 cycles acts on at least 3. The clear walk
follows the reset as before.

``rst_csr_n`` keeps its 4 ``clk_csr`` cycles (16 ns), which must now cover two
things.

* In the front end, ``ack_q`` of an abandoned access must be low before the
  front end runs again, because its acknowledge synchronizer restarts from
  zero. The fall of ``ack_q`` reaches the front end at most
  d + 3 x 1.0 + d' = 5.0 ns after the first ``clk_csr`` edge on which the
  reset acts. A pin low for 4 cycles acts on at least 3 edges, so the front
  end runs again at least 12 ns after that edge.
* In the core, ``rst_csr_core`` must act until ``req_sync`` has fallen. The
  front end clears ``req_q`` on the third ``clk_csr`` edge after the pin
  falls, or the fourth if the fall is sampled late, at most 12 ns after the
  fall. The low request reaches the core within d, the first stage of
  ``u_sync_req`` takes it within one ``clk`` cycle, late sample included,
  and ``req_sync`` is low after the next edge, at most
  12 + 1.0 + 2 x 1.0 = 15.0 ns after the fall. ``rst_csr_core`` acts through
  the second ``clk`` edge after the pin rises, at least 17 ns after the fall,
  so the core can carry out an access again only from 18 ns. Three ``clk``
  cycles are left.

Neither bound depends on the other reset, so each reset needs only its own
minimum, alone, together with the other or overlapping it in either order.
A core reset of 12 cycles, as given for A0, B0 and C0, also works on D0.

Power-up
~~~~~~~~

Every flop holds any value at power-up, ``ack_q`` and ``u_sync_req``
included, and D0's core reset does not clear them. Both clocks must
therefore run while the resets are low, at power-up too, because each reset
acts only on its clock's edges. The register-port reset, at least 16 ns, then
flushes the flops that the core reset leaves alone. The front end clears
``req_q`` on the first edge on which its reset acts. ``u_sync_req`` takes the
low request in two ``clk`` edges and ``ack_q`` falls on the next, so the fall
of ``ack_q`` reaches the front end at most 5.0 ns after that first edge. The
front end runs again at least 12 ns after it, with ``u_sync_ack`` cleared.
``rdata_q`` is not flushed, but every access loads it on the edge that raises
``ack_q``. The reset synchronizers fill with the low pin in two edges of
their own clock.

No register access may start before both resets have ended. ``SCRATCH`` and
the counters are undefined until the core reset has acted, and the handshake
until the register-port reset has flushed it. If ``clk`` were stopped while
``clk_csr`` runs (review row D3), ``ack_q`` could power up high and stay
high, and the front end would raise ``csr_ack`` for the first access although
the core never ran.

Layout and limits
~~~~~~~~~~~~~~~~~

D0 is laid out from its own RTL by its own flow (``flow/d0.mk``) and closing
stage (``eco/d0_close.mk``). Its outline and notch, signal pins, macros and
power grid with the M8 and M9 mesh and its bump points are A0's, which B0
keeps, and the drop-in check compares them with A0's footprint table
(``flow/ide_tx_c0/a0_footprint.txt``). The cells, clock tree and wires are
D0's own. The reset synchronizers' flops are not scan flops, so the chains
hold the same registers as B0's, stitched by place. The sign-off's
equivalence check compares the final netlist with the flow's synthesized
netlist of D0's RTL, and its rtl check compares the layout with the RTL.

D0 is held to B0's limits: ``clk`` at 1.0 GHz and ``clk_csr`` at 250 MHz,
setup uncertainty 30 ps, hold uncertainty 10 ps, maximum transition 90 ps on
data and clock paths, every port budget, SLVT at most 35% of cells, hold
buffers under 8% of the standard-cell area, static IR drop within 3% with
5 mW for each SRAM, and signal routing on M1 to M7. Its scan modes time
``scan_en`` to every SE pin (Port budgets in shift and capture).

Verification
~~~~~~~~~~~~

The bench's crossings take no time and see one phase between the clocks, and
the released handshake's late acknowledge never showed in it (*Reset
length*). The claims above therefore rest on a formal proof of the handshake,
the front end, the core side and both synchronizers, with the clocks at any
phase, 4 or 5 ``clk`` edges between two ``clk_csr`` edges, coinciding edges
taken in either order, and each reset asserted at any time for at least its
minimum. It checks these properties:

* no access is carried out twice,
* an acknowledge answers only an access that was carried out, with that
  execution's read data, and an acknowledged write's effect comes from that
  execution,
* an access that the register-port reset abandons is never acknowledged, and
  is not carried out after a core reset that overlaps that register-port
  reset has ended,
* no access is carried out and ``ack_q`` never rises while the core reset
  acts, and
* an access that no reset abandons is acknowledged within 12 ``clk_csr``
  cycles of the later of its start and the end of the resets.

The proof must fail on the released handshake with a 4-cycle core reset and
pass on D0's. D0's sign-off runs the bench's reset cases with ``rst_n`` at 4
``clk`` cycles (``+core_reset_cycles=4``) and every other run as for B0. The
review table names the proof and bench runs that check these claims
(*Design review of ide_tx*, Revision D0 review).

Revision E0
-----------

Revision E0 is the area-reduced part of ``ide_tx``. The next chiplet gives
each engine a smaller slot beside an unchanged AES engine, and E0 fills that
slot with D0's function at 1.0 GHz in a bounding box of at most 30,100 um2,
15% under A0's 35,439 um2. E0 is laid out anew from the RTL by a separate
flow, with a new outline, macro and pin placement, grid and clock tree. A0,
B0, C0 and D0 stay as released and rebuild unchanged.

E0's function is D0's. Its RTL is the patched copy that ``make d0-sources``
writes to ``build/d0``, at ``HOLD_DEPTH`` 12, so every figure of D0 holds: 64
beats in at most 66 cycles, the first beat within ``HOLD_DEPTH`` + 6 cycles,
and a minimum of 4 ``clk`` cycles for ``rst_n`` and 4 ``clk_csr`` cycles for
``rst_csr_n`` (Revision D0). An RTL change for E0 needs a reason from a
report, such as a path or a congested region that the floorplan cannot mend,
and must leave D0's bench passing unchanged. None has been made.

E0 has been placed and globally routed at trial outlines (*E0 floorplan
trials*). Its detailed routing, its closing stage and its sign-off have not
run yet, so every figure below comes from synthesis, placement or global-route
estimates, and each names its run.

Clocks and limits
~~~~~~~~~~~~~~~~~

E0 is held to B0's limits from its first placement, because the package
correlation that set them holds for every later revision (Revision C0, Clocks
and limits).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - E0
     - A0, and B0 where it differs
   * - ``clk`` in ``func``
     - 1.000 ns
     - the same
   * - ``clk_csr`` in ``func``
     - 4.0 ns, asynchronous
     - the same
   * - Both clocks in ``shift`` and ``capture``
     - 5 ns, ``clk_csr`` 1 ns after ``clk``
     - the same
   * - Setup uncertainty
     - 30 ps
     - the same
   * - Hold uncertainty
     - 10 ps in every mode
     - 5 ps (B0 10 ps)
   * - Maximum transition, data and clock paths
     - 90 ps
     - 120 ps (B0 90 ps)
   * - Clock-tree pins in the own check
     - 85 ps at SS, TT and FF in every mode
     - none on the clock path (B0 90 ps)
   * - Port budgets
     - A0's: ingress and replay request 550 ps, egress and retry 400 ps,
       mask and rekey links 350 ps each way, register port 1.8 ns
     - the same
   * - Corners
     - SS (0.63 V, 100 C), TT and FF, 5% OCV, 10% derate on the
       typical-only SRAM views
     - the same
   * - SLVT
     - at most 35% of cells
     - the same
   * - Hold buffers
     - under 8% of the standard-cell area
     - the same
   * - Static IR drop
     - 3% of the supply on each rail, with 5 mW for each SRAM
     - the same
   * - Signal routing
     - M1 to M7
     - the same
   * - Bounding box
     - at most 30,100 um2
     - at most 35,800 um2

The functional constraints are ``constraints/ide_tx_e0.sdc``. As in C0,
synthesis maps to RVT and LVT only, the SLVT libraries are loaded for timing
repair alone, and sizing keeps each cell's flavor, so a cell becomes SLVT only
through a flavor swap on a failing path. E0's sign-off configuration
(``signoff/ide_tx_e0.toml``) carries these limits, with the area goal on
``die_area_um2``.

Outline
~~~~~~~

The notch is the AES engine's room, and the engine beside E0 is the one beside
A0, unchanged. E0 therefore keeps A0's notch at its exact size. A0's final DEF
of the ``make signoff`` run a0_r10 (commit 4a78a1e) gives the die in nm as

::

   DIEAREA ( 0 0 ) ( 0 176040 ) ( 134784 176040 ) ( 134784 106920 ) ( 201312 106920 ) ( 201312 0 )

which is a die of 201.312 x 176.040 um with its re-entrant corner at
(134.784, 106.920), and a notch of 66.528 x 69.120 um. A0's pin table, written
from A0's released database (``flow/ide_tx_c0/a0_footprint.txt``), gives the
same outline.

The mask and rekey pins keep A0's layer, size and offset from the re-entrant
corner, so the corner may move only by steps that keep each of these pins on
its track. The rekey pins lie on M4 and M6, whose tracks repeat every 0.048
and 0.064 um, so the corner moves up or down only by multiples of 0.192 um.
The rows are 0.27 um high and alternate in orientation, and the corner also
moves only by whole pairs of rows (0.54 um), which keeps the rows along the
notch's south edge as they are in A0. The least
common multiple of the two is 8.64 um, so E0's height is A0's 176.040 um less
a whole number of 8.64 um steps. The mask pins lie on M5, whose 0.048 um
tracks divide the 0.432 um placement column, so the width moves by whole
columns.

The flow sizes the outline from the synthesized netlist
(``flow/ide_tx_e0/outline.tcl``). The width is a setting
(``IDE_TX_E0_WIDTH``), the height is the tallest step within the goal at that
width, and the floorplan stops if the bounding box is over the goal. The
figures below are those of trial T1 (run e0_t1, commit 6725860), whose outline
E0 takes.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Quantity
     - Value
     - Derivation
   * - Standard-cell area
     - 8,505.6 um2
     - synthesized netlist of run e0_t1, 63,811 cells
   * - Macro area
     - 5,276.8 um2
     - the eleven macros of A0
   * - Notch
     - 66.528 x 69.120 um
     - A0's, from the DEF of run a0_r10
   * - Die width
     - 200.448 um
     - A0's 201.312 um less two placement columns
   * - Die height
     - 150.120 um
     - 176.040 - 3 x 8.64, the tallest step within the goal
   * - Bounding box
     - 30,091.3 um2
     - 200.448 x 150.120, goal at most 30,100
   * - Re-entrant corner of the die
     - (133.920, 81.000)
     - (200.448 - 66.528, 150.120 - 69.120)
   * - Core W x H
     - 198.288 x 147.960 um
     - the die less 1.08 um on each side
   * - Notched core area
     - 24,740.3 um2
     - 29,338.7 um2 less the notch's 4,598.4 um2
   * - Starting utilization
     - 55.71%
     - 13,782.4 / 24,740.3

At A0's width the tallest step, 150.120 um, gives 30,221 um2, over the goal,
and the next step down, 141.480 um, only 28,482 um2. One column less than
A0's width still gives 30,156 um2 at 150.120 um, so the width is two columns
under A0's. The core is the polygon (1.080, 1.080), (199.368, 1.080),
(199.368, 79.920), (132.840, 79.920), (132.840, 149.040), (1.080, 149.040).
The notched die covers 25,492.9 um2.

Notch and utilization against the requirements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

E0 is a derivative, and it departs on purpose from two figures of the
requirements. The notch of a third of the width by 40% of the height and the
46% starting utilization describe A0 and B0, which keep them. E0's notch is
33.2% of its width and 46.0% of its height, and E0 started at 55.71% (run
e0_t1). With D0's repaired RTL, whose logged bits and their clears add about
430 um2 of cells, it starts at 57.44% in the same outline (the placement of
``make ci``), and that start has not been routed.

The notch keeps the unchanged AES engine's room at A0's size. A notch at the
proportions in E0's die would be 60.048 um high (0.4 x 150.120), 9.07 um
lower than the engine, and its mask and rekey pins would no longer meet the
engine's.

The cells do not shrink with the outline. E0's synthesized cells and the
macros, 13,782.4 um2 (run e0_t1), fill 55.7% of the 24,740.3 um2 notched core.
At 46% they would need 29,962 um2 of notched core, while a die within the
goal leaves at most 25,502 um2 beside A0's notch (30,100 - 4,598.4), so no
outline within the goal can start at 46%. The
multiplier is still wire-bound, so each trial outline is judged by the density
of the GHASH region and the track use of its global route instead (Trials).

With ``IDE_TX_REVISION=e0``, which E0's flow sets, the floorplan check holds
E0 to E0's figures: the notch at 66.528 x 69.120 um, each mask and rekey
pin against A0's pin table, a start of 55 to 58%, and a bounding box of at
most 30,100 um2 (*Floorplan and clock-slew checks of revision E0*).

Macros
~~~~~~

E0 has A0's eleven macros with A0's orientation rule (Macros). Their
arrangement follows the data flow as in A0, derived again for the smaller
outline by ``flow/ide_tx_e0/floorplan.tcl``, which finds them by master.

.. list-table:: Macro positions in run e0_t1 (lower-left corners)
   :header-rows: 1

   * - Macros
     - Orientation
     - x (um)
     - y (um)
   * - State, west macro of each pair
     - MY
     - 35.800 and 81.400
     - 104.760 and 127.440
   * - State, east macro of each pair
     - R0
     - 62.520 and 108.120
     - 104.760 and 127.440
   * - Tag log
     - MY
     - 1.080
     - 1.080
   * - Counter log
     - R0
     - 27.800
     - 1.080
   * - Counter file
     - R0
     - 27.800
     - 44.280

The eight state macros form four facing pairs in two rows, the A and B macros
in the south row and the H and H^2 macros in the north row. The band is
placed as near the notch as the rekey channel allows, because the rekey link
writes the state macros and GHASH beside the re-entrant corner reads them.
Its east edge stands 8 um west of the core's notch edge (x 132.840), and the
8 um between them are the rekey channel, which holds the rekey registers.
Four macros of 16.72 um, two pair channels
of 10 um and 2.16 um between the pairs make the band 89.04 um wide, from
x 35.800 to 124.840. Its rows are 1.08 um apart, and the north row reaches the
core's north edge at y 149.040.

The tag log sits flush with the core's west and south edges with its pins
facing east. The counter log and the counter file stand 10 um east of it with
their pins facing west, so the three share one channel. As in A0, a soft
blockage over each macro channel, 1.08 um in from the macro edges, keeps the
channel for the buffers that repair places at the macro pins.

Regions
~~~~~~~

The regions keep A0's arrangement in the smaller outline. The west band holds
the ingress pins, the framer, the counter allocator and the replay-log logic,
with the logs and the counter file in its lower part (x below 44.52, y below
85.08). The state band fills the north between the register-port pins and the
rekey channel. GHASH takes the centre against the re-entrant corner, the hold
line runs along the south edge, and finalization, the hold-line exit, the
egress buffer and the retry control sit in the east below the notch, beside
the mask pins. No region is fenced.

GHASH is 60% of A0's standard-cell area and sat near 57% density in A0's
centre region (the plan, Revision E0). In run e0_t1 the GHASH region, the
10.8 um bins in which GHASH holds at least half of the cell area, is 108 bins
with 90% of GHASH at 56.4% density (*E0 floorplan trials*).

Pins
~~~~

The interfaces are on A0's edges, in A0's order within each interface. The
west, east and north pins are spread evenly over the segments below and
snapped to the layer's tracks. The west segment starts 2 um above the tag log
and ends 3 um below the north edge, the east segment runs from 8 um to 4 um
below the notch, and the north segment ends 3 um west of the state band.

.. list-table:: Pins of run e0_t1
   :header-rows: 1

   * - Interface
     - Edge
     - Layers
     - Pins
     - Span (um)
     - Pitch (um)
   * - Ingress, ``ing_new_ready``, replay request
     - west
     - M4
     - 159
     - y 87.1 to 147.1
     - 0.378
   * - Egress and retry
     - east, below the notch
     - M4
     - 159
     - y 8.0 to 77.0
     - 0.434
   * - Mask link
     - notch, south-facing
     - M5
     - 195
     - x 135.564 to 198.780, pin centres
     - A0's, 0.326 on average
   * - Rekey link
     - notch, west-facing
     - M4 and M6
     - 265
     - y 82.620 to 148.476, pin centres
     - A0's, 0.250 on average
   * - Register port, test, clocks, resets
     - north, west of the state band
     - M5
     - 97
     - x 3.0 to 32.8
     - 0.307

The mask and rekey pins are placed one by one from A0's pin table, each with
A0's layer and size at A0's offset from the re-entrant corner. Against A0 each
moves with the corner by (-0.864, -25.920) um, two placement columns and three
height steps. The integration notes (Revision E0) give the first and last pin
of each interface.

Power grid
~~~~~~~~~~

E0's grid is A0's (Power grid). A0's grid script is used unchanged, because
every strap is set by a pitch and an offset from the core's origin, so it
fills E0's outline in the same way: M1 and M2 rails, M5 and M6 straps, M7
joining M6 to the M8 and M9 mesh, and macro grids on the SRAMs' M4 supply
pins. The mesh keeps A0's 2 um straps on a 6 um pitch for each rail, VDD at
5.580 um and VSS at 2.580 um.

The bumps keep A0's 40 um grid and offsets. Those whose whole 16 um pad lies
inside E0's outline are 16 for VDD and 13 for VSS, against A0's 18 and 16.
``make -f flow/e0.mk bumps`` puts 113 VDD and 89 VSS source points on their
M8 and M9 crossings in run e0_t1's floorplan, and E0's sign-off configuration
carries them. No ir check has run on E0. The plan (Revision E0) estimates the
worst drop at about 2.3% on VSS, against the 3% limit.

Clock tree
~~~~~~~~~~

E0 takes C0's method (Revision C0, Clock tree). The tree is built at SS to
80 ps at every clock pin with A0's settings, the SRAM clock pins held back and
each given a buffer beside its pin. Each clock port's wire then gets a buffer
beside its pin, and long clock wires are split until every clock pin meets
72 ps on placement estimates. After global routing they are mended again to
76 ps inside an incremental global route.

.. list-table:: Clock-tree slew at SS in run e0_t1
   :header-rows: 1
   :widths: 30 12 58

   * - Step
     - Target (ps)
     - Run e0_t1
   * - After the tree, placement estimates
     - 72
     - ``clk`` and ``clk_csr`` buffered beside their pins at (31.7, 147.0)
       and (32.0, 147.0), 61 clock wires split, worst pin 130.3 ps before and
       71.7 ps after
   * - After global routing, its estimates
     - 76
     - one flop's clock pin at 99.2 ps (``u_ghash.row_h2_q[62]``, 48 um from
       its driver) split, worst pin 74.5 ps
   * - After detailed routing
     - 80
     - not run
   * - After the closing stage's route
     - 85
     - not run

The own clock-tree slew check (``scripts/own/targets.tcl``) reads every
clock-tree pin of E0's final database at SS, TT and FF in ``func``, ``shift``
and ``capture``, and ``make signoff-e0`` runs it with
``CLOCK_SLEW_LIMIT_PS=85``, so it fails above 85 ps. That keeps 5 ps under the
90 ps limit for the coupling of a later ECO's route. B0 and D0 passed at 89.2
and 89.5 ps at the root (``clkbuf_0_clk/A``), and D0's route alone raised it
by 0.3 ps.

Trials
~~~~~~

The outline was chosen from placements and global routes at three outlines,
each within the goal and with A0's notch, so only the width differed (*E0
floorplan trials*). The figures are at SS on global-route estimates after the
flow's repair, with 10 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Trial
     - Die (um)
     - Channels, rekey and pair (um)
     - Start
     - Overflow
     - Setup / hold (ps)
     - GHASH region
   * - T1, run e0_t1
     - 200.448 x 150.120
     - 8, 10
     - 55.71%
     - 0
     - +8.6 / +9.6
     - 56.4%
   * - T2, run e0_t2
     - 212.544 x 141.480
     - 10, 10
     - 55.77%
     - 110, at the rekey corner
     - not reached
     - 55.6%
   * - T3, run e0_t3
     - 189.216 x 158.760
     - 8, 9
     - 55.81%
     - see the run record
     - see the run record
     - see the run record

T1 keeps nearly A0's width. It routed globally with no overflow, and its worst
setup paths are paths that A0 also had, from ``ing_tuser[2]`` and
``ing_tvalid`` into the skid buffer's counters. Its busiest column is the
rekey channel between the state band and the notch, as in A0. T2 is wider and
lower, with the rekey channel widened to 10 um. Its global route stopped with
110 overflows, 100 of them on M6, all at x 130 to 145 um and y 100 to 135 um,
which is the rekey channel and the corner where the state band's read buses
turn south into GHASH. T3 is at A0's aspect, with the pair channels narrowed
to 9 um so that the north edge keeps room for its 97 pins. E0 takes T1's
outline.

What has not run
~~~~~~~~~~~~~~~~

Detailed routing, the closing stage (``make eco-e0``), the sign-off
(``make signoff-e0``) and the views (``make views-e0``) of E0 have not run.
E0 therefore has no figure from extracted wires, no routed clock-tree slew and
no IR drop, DRC, LVS or gate-level run. CI runs E0's flow through global
placement with the floorplan check and the early sign-off (``make
e0-ci-place``).

Protocol models
---------------

Two Murphi models check the replay, counter and rekey rules. The message
model covers the protocol layer, the engine, the adapter and the AES engine
at the smallest size where requests collide. The pipeline model covers, cycle
by cycle, the pipeline that reads the counter file, the hash state rows and
the logs and writes them later. Both pass with the design as specified, and
every inserted fault that should fail does fail. *Models of ide_tx* (Protocol models)
gives the cases, what each model leaves out and the traces that became bench
cases.

The models found the following, and the design takes the decision given.

* The tag-written bit of a log entry is cleared only when its number is
  allocated again and by a core reset, never by an acknowledgement. A
  replayed closing flit acknowledged between its beat 0 and its trailer
  would otherwise stop ingress for good.
* The tag of a closing flit is logged before its trailer can leave egress, so
  a replayed closing trailer never waits for a tag that is not coming.
* The write-back buffer of the state macros never needs a second entry, and
  its forward to a row read of the same stream is never used. The forward is
  not built.
* With masks within 20 cycles, the smallest hold depth at which every tag is
  ready when its trailer reaches the exit is 8. The built depth of 12 leaves
  4 cycles.
* The AES engine must answer every mask request made before a core reset
  within the clear walk, and the adapter must drop acknowledgements and
  retries that it holds across a core reset. A replayed flit whose number is
  not allocated is discarded.
* A rekey of an idle stream is taken within 8 cycles only if idle also means
  no mask outstanding for the stream.

The pipeline model writes the tag as soon as Y and the mask are both present.
The RTL writes it at the hold-line exit, which is the later of the two, so a
tag write can meet a replayed tag read on the tag log with masks on time.
The write-first rule covers this, and the bench run ``test=replay`` sends
replayed closing flits right behind new closing flits to reach it. The
pipeline model has not been changed to write the tag at the exit.
