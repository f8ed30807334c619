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

The block is one flat partition in the ASAP7 kit. It is planned at about
48,000 standard cells and 11 SRAM macros. This page describes how the block
works inside and how it is placed and clocked. What can be seen at the ports
and registers is specified in *Interface of ide_tx*, which you should read
first. Revision A0 is described first and revision B0 at the end.

Data flow
---------

A beat goes through the ingress register, the framer and the counter read, and
the counter stamp. It then goes down two branches at once. The hashed branch
feeds the GF(2^128) multiplier, which takes one block per cycle and has no
stall of its own. The data branch enters a skid buffer and the hold line,
which delays every beat by ``HOLD_DEPTH`` cycles so that a closing flit's tag
is ready when its trailer reaches the exit. The trailer is then replaced by
the tag or by zero, and the beat goes to the egress output buffer.

The hold line advances in every cycle unless its exit holds a valid beat that
egress does not take. ``ing_tready`` is driven from a flop on the skid
buffer's fill level, and egress has a two-entry output buffer, so back-pressure
never needs a path across the die within one cycle. The skid buffer holds
about five beats, enough for the beats that are already in the framer stages
when ``ing_tready`` falls.

Every unit runs on ``clk`` except the register-port front end, which runs on
``clk_csr``.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Function
     - Storage
   * - Ingress framer
     - AXI4-Stream slave. Counts beats, checks ``tlast`` and the first-beat
       bit against its count, writes the header fields of beat 0, holds a
       beat 0 whose stream is unkeyed or has a rekey pending
     - registers
   * - Counter allocator
     - Stamps the counter as read and writes back that value plus one.
       The position is the stamped counter mod 4
     - ``fakeregfile_128x64``, one entry per stream: counter [55:0],
       keyed [56], spare [63:57]
   * - Replay logs
     - Counter and stream per sequence number, written at allocation. Tag
       per sequence number, written at finalization. A tag-written bit per
       entry
     - ``fakeram_256x64`` (counter, stream, valid), ``fakeram_256x128``
       (tag), 256 flops
   * - GHASH
     - One 128 x 128 carry-less multiplier with reduction in two pipeline
       stages, two interleaved accumulators A and B
     - eight ``fakeram7_128x64``
   * - Finalization
     - Y = A xor B, tag = Y xor mask, tags queued in flit order
     - registers
   * - Hold line
     - ``HOLD_DEPTH`` beats behind the skid buffer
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

The counter file is a two-port register file with one entry per stream. The
framer reads the entry when beat 0 of a new flit arrives, and the stamp stage
writes back the counter plus one. The stamped value goes into the header, so
the first flit after a reset or a rekey is stamped with a multiple of 4 and
sits at position 0 of its aggregate. Two flits of one stream are at least 16
cycles apart, so the write-back always lands before the next read of the same
entry and no bypass is needed.

At allocation the counter log entry of the flit's sequence number is written
with the stamped counter and the stream, and its tag-written bit is cleared.
A closing flit (position 3) also sends its mask request at this point.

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

The multiplier's two pipeline stages make the accumulate loop two cycles long.
A block that enters in cycle c gives a result that can be used in cycle c + 2,
exactly when the next block of the same accumulator arrives, so one block per
cycle is sustained with no stall. The loop is never retimed beyond two cycles,
because each stream stores only H and H^2. The key operand (H^2, or H for the
length block) comes from registers loaded one cycle ahead, outside the loop.
The block operand, acc xor X, is formed inside the loop. Both are held in four
register copies, so each copy bit drives 32 partial products instead of 128.
For the block operand the copies are loop registers that all load the same
value, which moves part of the fan-out onto the return path.

The trailer's cycle is not hashed. It carries the length block of a closing
flit and is idle otherwise, so a flit always occupies 16 cycles of the
multiplier.

.. list-table:: Closing flit whose beat 0 enters the multiplier in cycle m
   :header-rows: 1
   :widths: 25 75

   * - Cycle
     - Event
   * - m to m + 14
     - Blocks 45 to 59, alternating B and A, each multiplied by H^2
   * - m + 15
     - Length block into A, multiplied by H
   * - m + 16
     - Final B available
   * - m + 17
     - Final A available. A and B are written back as zeros
   * - m + 18
     - Y = A xor B registered and queued for its mask

A flit at positions 0 to 2 ends with block 14 at m + 14, and its A and B are
written back at m + 16.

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

A flit's row is read ahead of its beat 0 reaching the multiplier. A flit at
position 0 starts A and B at zero and ignores both the row and the bypass,
because it opens a new aggregate. At positions 1 to 3, when the previous flit
in the multiplier belonged to the same stream, the live accumulators bypass
the row, which is stale until the write-back.

The macros have one port each. When a row read meets a write-back, the read
goes first and the write-back waits in a one-entry buffer. The buffer forwards
its A and B to a row read of the same stream. A rekey writes H and H^2 and
zeros A and B in a free cycle of each macro. Row reads come at most once per
16 cycles and write-backs likewise, so the buffer never needs a second entry.

Finalization, tags and masks
----------------------------

For each closing flit the engine requests a mask with the flit's stream and
counter at allocation. The AES engine answers in request order. The tag
T = Y xor mask is formed when both Y and the mask are present, written into
the tag log entry of the flit's sequence number (which sets its tag-written
bit), and queued in flit order. At the hold-line exit the closing flit's
trailer is replaced by the head of the queue. Trailers of flits at positions 0
to 2 are replaced by zero.

``HOLD_DEPTH`` must cover the time from the trailer's acceptance to the tag
write, with the mask answered within the time that *Interface of ide_tx*
allows. It is a parameter of the RTL between 12 and 20 and is planned at 16.
The depth moves the cell count more than anything else, so it is fixed from
the first synthesis. A mask that is late at the exit stops egress until it
arrives.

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
window. Otherwise the counter log is read at beat 0 and the logged counter and
stream are written into the header. The trailer is zero unless the logged
position is 3. Then it is the logged tag, read from the tag log when the
trailer arrives.

A replayed closing trailer whose tag-written bit is still clear holds ingress
until the tag is written. The tag of a closing flit is always written before
its own trailer leaves egress, so this wait ends. When the tag write and a
replayed tag read meet on the single-port tag log, the write goes first and
ingress stops for one cycle.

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

While ``rky_valid`` is high for stream s, the framer holds the next beat 0 of
s at the head of ingress. The engine raises ``rky_ready`` once the clear walk
has finished, no flit of s remains between the ingress register and the
write-back of its hash state, and every mask requested for s has arrived. The
last condition keeps the old hash key from ever being paired with a mask made
under the new AES key, because the AES engine switches keys at the rekey
handshake.

When the rekey is taken the engine

* writes H and H^2 into the stream's row and zeros A and B, each in a free
  cycle of its macro,
* rounds the stream's counter up to the next multiple of 4 and sets its
  keyed bit, and
* counts an open aggregate in ``ABANDON`` when the stream was keyed and its
  counter was not a multiple of 4.

The held beat 0 proceeds after those writes and is at position 0. How soon
a rekey of an idle stream is taken, and how long a rekey of a stream with
traffic may stop ingress, are given in the Rekey link section of *Interface of
ide_tx*. The throughput figure is measured with rekeys of idle streams only.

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

The minimum length of four cycles of the domain's clock follows from the
synchronizer. A reset that is low for four rising edges reaches the logic on
four edges, or on three if the synchronizer samples the fall one edge late.
That is two more than the logic needs. The synchronizer delays the assertion
as well, so the flops take their reset values on the third rising edge after
the pin falls, or on the fourth if the fall is sampled late. Until then the
block runs normally and may complete transfers. The registered ready and valid
outputs fall on that edge and stay low until the clear walk has ended.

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

=========== ============= =========== =======================
Mode        ``test_mode`` ``scan_en`` Clocks
=========== ============= =========== =======================
``func``    0             0           1.0 GHz and 250 MHz
``shift``   1             1           both at 200 MHz
``capture`` 1             0           both at 200 MHz
=========== ============= =========== =======================

The only paths between the two clocks belong to the register port's
handshake, its request and acknowledge and the fields that they qualify. The
fields are held stable for the whole handshake, so these paths are bounded by
a maximum delay and not cut by a false path. The reset pins are asynchronous
inputs into their synchronizers.

Scan
----

Every flop except the two stages of each synchronizer is a scan flop
(``SDFHx1``). The cell has only a QN output, so every stage of a chain
inverts. The scan flops are swapped in and stitched by location after
placement. There are eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``.
Chain 7 holds the ``clk_csr`` flops and chains 0 to 6 the ``clk`` flops, so no
chain crosses clocks.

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
edge. The die is drawn as a polygon. If a later step cannot handle the
polygon, the fallback is a rectangle with a hard blockage on every layer over
the notch and the pins made on the notch's edges.

Note: the figures in this section are estimates until the first synthesis.

Outline
~~~~~~~

Starting utilization is standard cells and macros over the notched core area.
The outline is recomputed from the synthesized netlist once it exists.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Quantity
     - Value
     - Derivation
   * - Standard-cell area
     - 6,700 um2
     - 48,000 cells at about 0.14 um2 each
   * - Macro area
     - 5,277 um2
     - the macro table below
   * - Notched core area
     - at least 26,040 um2
     - (6,700 + 5,277) / 0.46
   * - Width W
     - 187.0 um
     - 2W/3 = 124.7 um must hold the west band (34.0 um), the state macro
       band (82.9 um) and the rekey channel (7.8 um)
   * - Height H
     - 163.0 um
     - W H (1 - 0.4/3) must reach 26,040 um2, so H is at least 160.7 um,
       rounded up
   * - Notched core area at 187 x 163
     - 26,417 um2
     - 30,481 um2 less the notch
   * - Notch
     - 62.3 x 65.2 um
     - W/3 by 0.4 H
   * - Re-entrant corner
     - (124.7, 97.8)
     - (2W/3, 0.6 H)
   * - Starting utilization
     - 45.3%
     - 11,977 / 26,417, under the 46% target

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
face the channel between them. A pair is 16.72 + 8.0 + 16.72 = 41.44 um wide
and two pairs abut back to back along their pinless edges, so the band spans
x 34.0 to 116.9. The two rows abut along their pinless north and south edges
and the band is 43.2 um tall, from y 119.0 to 162.2, which leaves 0.8 um below
the north edge.

The tag log sits flush with the west and south edges (x 0 to 16.7, y 0 to 84),
placed MY so that its pins face east. The counter log (y 0 to 42) and the
counter file above it (y 42 to 75.6) stand at x 24.7, placed R0 with their
pins facing west, so the three share one channel.

Channels
~~~~~~~~

Revision B0 fixes hold at 10 ps uncertainty on a frozen placement, so room is
kept now beside every macro input pin for about five hold buffers. The
macros' hold constraint is 50 ps on a typical-only view, which becomes 55 ps
with its 10% derate. Adding 10 ps of uncertainty and subtracting a launching
flop's 35 ps clock-to-output at the fast corner leaves about 30 ps, which two
``BUFx2`` cells cover. The other three cover clock skew between a flop and the
macro's clock pin.

=================== ====== =========== ============ ======== ============
Channel             Width  Input pins  Buffer area  Channel  Buffer share
                    (um)   beside it   (um2)        (um2)
=================== ====== =========== ============ ======== ============
State pair, one row 8.0    146         53           173      31%
Logs and counters   8.0    356         130          672      19%
Rekey channel       7.8    264 ports   96 (flops)   508      19%
=================== ====== =========== ============ ======== ============

The buffer area takes five ``BUFx2`` cells of 0.073 um2 for each input pin.
A state macro has 73 input pins (64 data, 7 address, chip enable and write
enable). The rekey channel runs from the state band to the notch along the
whole west-facing notch edge (65.2 um) and holds the 264 rekey input registers
(``SDFHx1``, 0.36 um2 each) next to their pins, which arrive on M4 and M6.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Region (um)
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
     - Skid buffer and hold line running west to east
     - 2,100
   * - East, x 150 to 187 from y 15 to the notch
     - Finalization beside the mask pins, hold-line exit, egress buffer,
       retry control
     - 3,060
   * - North edge, west of the state macros
     - Register-port front end, test and clock pins
     - in the west band

The multiplier array alone is about 3,600 um2 of ``AND2`` and ``XOR2`` cells. With the
loop registers, the key operand copies and their fan-out buffers it fills the
centre region near 40%, which suits a wire-bound unit.
The notch pulls this region toward the re-entrant corner, where tracks are
scarcest, while its buses must also reach the state band to the north. The
hold line at 16 beats of 147 bits (data, TUSER, ``tlast`` and valid) with its five-beat skid buffer is about
3,100 scan flops, or 1,130 um2, which fills the south strip to about 54%.

Pins
~~~~

A vertical edge takes its pins on M4 and M6 and a horizontal edge on M5 and
M7.

=================================== ============================= ===== ======== ==========
Interface                           Edge                          Pins  Span     Pitch
                                                                        (um)     (um)
=================================== ============================= ===== ======== ==========
Ingress, ``ing_new_ready``, replay  west, y 90 to 160             159   70       0.44
Egress and retry                    east, below the notch         159   97.8     0.62
Mask link                           notch, south-facing           195   62.3     0.32
Rekey link                          notch, west-facing            265   65.2     0.25
Register port, test, clocks, resets north, x 0 to 34              97    34       0.35
=================================== ============================= ===== ======== ==========

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh fed at
modeled micro-bumps on a 40 um pitch for each rail, which is about 16 bumps
per rail over the notched core. Macro grids join the macros' M4 supply pins to
the straps. The static IR drop must stay within 3% of the supply on each rail
with 5 mW for each SRAM. The eleven SRAMs draw 55 mW, about 79 mA on each rail
at 0.7 V, and the eight state macros put 57 mA of it into the north band.

Clocking
--------

``clk`` enters on the north edge west of the state macros and drives every
flop on ``clk`` and all eleven macros. Clock gates sit at the roots of the
hold-line stages and of wide registers that load only with valid data, such
as the multiplier's group sums. The tree is built to
a 90 ps transition at the slow corner in revision A0, because revision B0 cuts
the limit to 90 ps and may only resize clock buffers. ``clk_csr`` has a small
tree of its own for the front end in the north-west corner.

Note: the figures in this section are estimates until the first synthesis.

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
operand copies another 512.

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
with room for the clock insertion delay. The scan ports are timed only in
``shift`` and ``capture`` against the 5 ns period.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Budget in revision A0
   * - Cells
     - 48,000 planned. ``HOLD_DEPTH`` is set between 12 and 20 after the
       first synthesis to bring the count nearest to 48,000
   * - Setup
     - Slow corner (SS, 0.63 V, 100 C), 5% OCV, 30 ps uncertainty, 10%
       derate on the typical-only SRAM views
   * - Hold
     - Slow and fast corners, 5 ps uncertainty. Hold buffers under 8% of the
       standard-cell area
   * - Transition
     - 120 ps on every net. The clock tree is built to 90 ps
   * - Threshold voltage
     - SLVT at most 35% of cells, LVT unrestricted
   * - Utilization
     - 46% at the start
   * - Routing
     - Signal nets on M1 to M7
   * - IR drop
     - 3% of the supply on each rail, with 5 mW for each SRAM
   * - Throughput
     - 64 beats accepted in at most 66 cycles
   * - Latency
     - First beat of a flit leaves at most ``HOLD_DEPTH`` + 6 cycles after
       ingress took it

The throughput and latency figures hold with egress always ready, masks
within the interface's response time, keyed streams and rekeys of idle
streams only.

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

Protocol models
---------------

Two Murphi models check the replay, counter and rekey rules. The message
model covers the protocol layer, the engine and the adapter at the smallest
size where requests collide. The cycle model covers the pipeline that reads the counter file, the hash state
rows and the logs, and writes them later. *Protocol models of ide_tx*
describes what each model contains and leaves out, and what it found.
