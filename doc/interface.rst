Interface of ide_tx
===================

``ide_tx`` stamps a per-stream counter into every flit that the protocol layer
sends to the die-to-die adapter, closes an authentication tag over every four
flits of a stream, and keeps enough of each flit to replay it with its original
counter and tag. This page states everything that can be seen at its ports and
registers. You can verify the block from it alone.

All times are in cycles of ``clk`` (1.0 GHz) unless the register port is named,
which runs on ``clk_csr`` (250 MHz, asynchronous). Every port but ``clk_csr``,
``rst_csr_n`` and the ``csr_`` group belongs to ``clk``. Inputs are sampled and
outputs change on the rising edge.

Revision C0 runs ``clk`` at 1.1 GHz (0.909 ns) and keeps ``clk_csr`` at
250 MHz. Every figure in ``clk`` cycles holds for it as stated. The figures
that involve both clocks are given for C0 in ns or ``clk_csr`` cycles under
Register port and Resets.

Revision D0 is B0 with a changed register-port handshake and two mends, and
every figure of B0 holds for it. The minimum length of ``rst_n`` and the
outcome of a register access across a reset differ, as given under Resets.
D0's ready outputs fall a cycle before its core reset acts (Resets), and D0
discards a replayed flit whose number has logged no flit since it entered the
window (Replay and acknowledgement). A0, B0 and C0 carry the faults that these
mends correct. On them a beat, retry, mask response or rekey can still be
taken on the edge on which the core reset acts, and is lost. A replay of a
number that a sequence jump skipped, or that an acknowledgement took out of
the window before the window wrapped over it again, is sent with what the
logs hold from an earlier flit of that number, or its trailer waits in
ingress until the next core reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``clk_csr``
     - in
     - 1
     - register-port clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``rst_csr_n``
     - in
     - 1
     - register-port reset, active low
   * - ``test_mode``
     - in
     - 1
     - 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs
   * - ``ing_tvalid``, ``ing_tready``
     - in, out
     - 1, 1
     - ingress handshake (AXI4-Stream)
   * - ``ing_tdata``
     - in
     - 128
     - ingress beat
   * - ``ing_tlast``
     - in
     - 1
     - last beat of a flit (beat 15)
   * - ``ing_tuser``
     - in
     - 17
     - flit attributes, see below
   * - ``ing_new_ready``
     - out
     - 1
     - new flits permitted
   * - ``ing_rpl_valid``, ``ing_rpl_ready``
     - out, in
     - 1, 1
     - replay request to the protocol layer
   * - ``ing_rpl_seq``
     - out
     - 8
     - first sequence number to resend
   * - ``egr_tvalid``, ``egr_tready``
     - out, in
     - 1, 1
     - egress handshake (AXI4-Stream)
   * - ``egr_tdata``
     - out
     - 128
     - egress beat
   * - ``egr_tlast``
     - out
     - 1
     - last beat of a flit
   * - ``egr_tuser``
     - out
     - 17
     - flit attributes, see below
   * - ``rty_valid``, ``rty_ready``
     - in, out
     - 1, 1
     - acknowledge and retry handshake from the adapter
   * - ``rty_replay``
     - in
     - 1
     - 1 for a retry, 0 for an acknowledgement
   * - ``rty_seq``
     - in
     - 8
     - sequence number
   * - ``msk_req_valid``, ``msk_req_ready``
     - out, in
     - 1, 1
     - mask request to the AES engine
   * - ``msk_req_stream``
     - out
     - 7
     - stream of the closing flit
   * - ``msk_req_counter``
     - out
     - 56
     - counter of the closing flit
   * - ``msk_rsp_valid``, ``msk_rsp_ready``
     - in, out
     - 1, 1
     - mask response
   * - ``msk_rsp_data``
     - in
     - 128
     - mask
   * - ``rky_valid``, ``rky_ready``
     - in, out
     - 1, 1
     - rekey handshake from the AES engine
   * - ``rky_stream``
     - in
     - 7
     - stream to rekey
   * - ``rky_data``
     - in
     - 256
     - H in [127:0], H^2 in [255:128]
   * - ``csr_req``, ``csr_ack``
     - in, out
     - 1, 1
     - register access request and acknowledge
   * - ``csr_we``
     - in
     - 1
     - 1 for a write
   * - ``csr_addr``
     - in
     - 8
     - byte address
   * - ``csr_wdata``, ``csr_rdata``
     - in, out
     - 32, 32
     - write and read data

Every valid/ready pair follows the AXI4-Stream rule: a transfer takes place in
a cycle where both are high, and the sender keeps valid and its data stable
until then. Every output of the block comes from a register, on D0 with each
ready gated by the synchronized core reset (Resets), so no ready depends
combinationally on a valid or on data.

Flit format
-----------

A flit is 16 beats of 128 bits. Beat 0 is the header, beats 1 to 14 are
payload, and beat 15 is the trailer. ``ing_tlast`` is high on beat 15. The
128-bit value of a beat is read as a GCM block with ``tdata[127:120]`` as its
first byte and ``tdata[127]`` as its first bit (NIST SP 800-38D, section 6.3).

.. list-table:: TUSER, on ingress and egress
   :header-rows: 1

   * - Bits
     - Field
     - Ingress
     - Egress
   * - [6:0]
     - stream
     - valid on beat 0
     - the flit's value on every beat
   * - [14:7]
     - sequence number
     - valid on beat 0
     - the flit's value on every beat
   * - [15]
     - replay
     - valid on beat 0
     - the flit's value on every beat
   * - [16]
     - first beat
     - 1 on beat 0, 0 on the others
     - 1 on beat 0, 0 on the others

The engine changes two parts of a flit. It writes four header fields into
beat 0, and it replaces beat 15 with the tag or with zero. Everything else
leaves as it came, in the order in which ingress accepted it.

.. list-table:: Header fields written by the engine (beat 0)
   :header-rows: 1

   * - Bits
     - Field
   * - [55:0]
     - counter
   * - [62:56]
     - stream
   * - [70:63]
     - sequence number
   * - [72:71]
     - position in the aggregate (counter mod 4)

Bits [127:73] of beat 0 are the protocol layer's own header and pass
unchanged. For a new flit the stream and sequence number come from TUSER. For
a replayed flit the counter and stream come from the log entry of its sequence
number, and the sequence number from TUSER. Egress TUSER always carries the
ingress TUSER of the flit.

Counters and tags
-----------------

Each of the 128 streams has a 56-bit counter and a hash key H (with H^2).
A new flit of stream s is stamped with the stream's counter C, and the counter
becomes C + 1. The flit's position is C mod 4. A counter only increases. At one flit every 16 ns a
56-bit counter cannot wrap in service, so the engine does not check for it.

The four flits of one stream with counters 4k, 4k+1, 4k+2 and 4k+3, under one
key, form an aggregate. Its 61 blocks are beats 0 to 14 of each flit in counter
order (beat 0 with the header fields written), followed by the length block
L = ``{64'd7680, 64'd0}``. The flits' trailers are not hashed. With blocks
X_0 to X_60,

   Y = X_0 H^61 + X_1 H^60 + ... + X_60 H

in GF(2^128) as GCM defines it (NIST SP 800-38D, sections 6.3 and 6.4). This is
GHASH of 60 blocks of authenticated data and no ciphertext. The tag is
T = Y xor M, where M is the mask that the AES engine returns for the closing
flit (counter 4k+3). The trailer of the closing flit carries T. The trailers of
the flits at positions 0 to 2 are zero.

Mask link
---------

For each new closing flit, ``msk_req_valid`` is raised with the flit's stream
and counter once its counter is allocated. The AES engine answers in request
order. The block is specified for answers within 20 cycles of the request's
transfer. A mask may arrive later than that: if it has not arrived when the
closing flit's trailer reaches the exit of the hold line, egress stops until it
does, and the event is counted in ``MASK_LATE``. Replayed flits make no request.

``msk_rsp_ready`` is high from the cycle after the core reset ends (the reset
synchronizer's release). The clear walk lasts 128 cycles, so a mask requested
before a core reset and answered within 20 cycles arrives while no request is
outstanding. A response that arrives while no request is outstanding
(transferred on ``msk_req_`` and not yet answered) is taken and discarded, and
counted in ``MASK_STRAY``. A request that is presented but not yet taken,
or taken in the same cycle as the response, is not outstanding. The engine
keeps no limit on outstanding requests beyond its own pipeline, which holds at
most four.

Rekey link
----------

A rekey loads H and H^2 of ``rky_stream``. The AES engine keeps ``rky_valid``,
``rky_stream`` and ``rky_data`` stable until ``rky_ready``. The AES engine must supply
H^2 = H * H in GF(2^128), because the hash uses both. The engine raises
``rky_ready`` for exactly one cycle, and only when

* the core is out of reset and the clear walk has finished,
* no new flit of that stream is between the ingress port and the write-back
  of the stream's hash state, counting a flit from the cycle in which its
  beat 0 is taken, and
* every mask requested for that stream has arrived.

A beat 0 of that stream that ingress takes while ``rky_valid`` is high for
it is held inside the engine until the rekey's writes are done, and that flit
uses the new key. A flit whose beat 0 was taken before uses the old key, and
the rekey waits for its write-back. Replayed
flits are never held for a rekey or for a missing key. The AES engine must use
the old key for every mask request that it accepted before the rekey transfer,
and the new key afterwards. When the rekey is taken, the stream's H and H^2
are loaded, its partial aggregate is cleared, its counter is rounded up to the
next multiple of 4 (a multiple of 4 stays), and the stream becomes keyed. If
the counter was not a multiple of 4 and the stream was keyed, an open aggregate
is abandoned and counted in ``ABANDON``. The held flit then proceeds and is at
position 0.

A rekey of an idle stream (no flit of that stream in the pipeline and no mask
of it outstanding) is taken within 8 cycles, counted from the first edge that
samples ``rky_valid`` high to the edge of the transfer. Other streams may send
meanwhile. A rekey of a stream with traffic stops ingress for at most 64
cycles, counted from the first cycle in which the held beat 0 is at the head of
ingress, when masks arrive within 20 cycles and egress is always ready.

A flit of a stream that is not keyed is held in the same way until a rekey of
that stream is taken. A core reset clears every stream's keyed bit and counter,
so you must rekey a stream after each core reset before it can send.

Replay and acknowledgement
--------------------------

New flits carry consecutive sequence numbers modulo 256, starting at 0 after a
core reset. The engine numbers its log entries by the TUSER value. A new flit
whose number is not the next one expected is still sent and is counted in
``SEQ_ERR``, and ``next`` then becomes its number plus one.

Three pointers describe the window, all modulo 256: ``oldest`` (the oldest
unacknowledged sequence number), ``sent`` (one past the last flit whose
trailer has left egress) and ``next`` (one past the last new flit accepted).
All three are 0 after a core reset. A number N is *sent-outstanding* if
(N - oldest) mod 256 < (sent - oldest) mod 256, and *allocated* if
(N - oldest) mod 256 < (next - oldest) mod 256.

The adapter sends acknowledgements and retries on ``rty_``. ``rty_ready``
depends only on internal state. It is low only in the cycle after each retry
that it takes, while a forwarded retry waits (``ing_rpl_valid`` high), and
from the core reset to the end of the clear walk, which on D0 includes the
cycle before the core reset's first edge (Resets).

* An acknowledgement (``rty_replay`` = 0) of a sent-outstanding N acknowledges
  every flit up to N, so ``oldest`` becomes N + 1.
* A retry (``rty_replay`` = 1) of a sent-outstanding N is forwarded:
  ``ing_rpl_valid`` rises with ``ing_rpl_seq`` = N and stays high until
  ``ing_rpl_ready``.
* Any other acknowledgement or retry is taken, dropped and counted in
  ``RTY_DROP``.

The protocol layer answers a retry by resending flits N onward with the replay
bit set. A replayed flit is checked at its beat 0. If its number is not
allocated, or on D0 is allocated but not logged, the whole flit (16 beats) is
taken and discarded, and counted in ``RPL_DROP``. Otherwise it is sent with
the counter that was logged for that number in ``tdata[55:0]`` of beat 0. Its
trailer is zero unless the logged counter's position is 3, and then it is the
logged tag. A replayed flit does not change any counter, hash state or
pointer, and makes no mask request.

An acknowledgement taken before ingress takes the replayed beat 0 counts in
its check, and one taken on or after the edge that takes its beat 2 does not.
In between, either outcome is correct.

On D0 each sequence number has a logged bit. Allocating the number to a new
flit sets it. The bit is cleared in three cases, all numbers modulo 256:

* A core reset clears every bit.
* A new flit whose number N lies beyond ``next``
  ((N - oldest) mod 256 > (next - oldest) mod 256) clears the bits of the
  numbers from ``next`` up to N - 1, which are allocated with no flit.
* An acknowledgement of a sent-outstanding N clears the bits of the numbers
  from ``oldest`` up to N, on the edge on which ``oldest`` becomes N + 1. A
  new flit allocated on that edge keeps its own bit set.

A new flit whose number lies behind ``next`` clears none. The last case
matters after such a flit. An acknowledgement of a number from ``next`` up to
``sent`` - 1 then moves ``oldest`` past ``next``, and the window wraps over
numbers whose flits were acknowledged earlier, so a replay of one of them is
discarded. On A0, B0 and C0 a replay of a skipped number, or of a number that
such a wrapped window holds, is sent with the counter, stream, position and
tag that the logs hold from an earlier flit of that number. If that flit
closed an aggregate and its tag-written bit has since been cleared, the
replayed trailer waits in ingress until the next core reset.

Each log entry has a tag-written bit. Allocating the entry's number to a new
flit clears it, logging the tag sets it, and a core reset clears every bit. An
acknowledgement leaves it unchanged. Replayed trailers do not move ``sent``.
The tag of a closing flit is logged before its original trailer leaves egress.
A replayed closing trailer whose tag is not yet logged holds ingress until it
is. When the tag is written in the same cycle that a replayed trailer needs it,
the write goes first and ingress stops for one cycle.

``ing_new_ready`` comes from a register. It is high in a cycle when, at the
end of the cycle before, fewer than 254 flits were allocated and
unacknowledged ((next - oldest) mod 256 < 254). A new flit is allocated on
the edge on which its beat 0 leaves the ingress register, at the earliest the
second edge after the edge on which ingress took it, and an acknowledgement
counts from the edge that ends its transfer. You present
the beat 0 of a new flit only while it is high. Ingress stops a new flit's
beat 0 while 255 flits are allocated and unacknowledged, and it always accepts
replayed flits, so a retry can always empty the window.

Ingress and egress flow
-----------------------

``ing_tready`` comes from a register and falls when the ingress skid buffer
is nearly full. It is low during a core reset and during the clear walk that
follows it. Ingress stops for the reasons above (a held beat 0, a full window,
a replayed trailer waiting for its tag) and when the hold line stops because
egress is stopped.

The hold line delays every beat by ``HOLD_DEPTH`` cycles so that a closing
flit's tag is ready when its trailer leaves. It advances unless its exit holds
a beat that egress cannot take. Egress has a two-entry output buffer, so
``egr_tvalid`` and ``egr_tdata`` come from registers.

With egress always ready, masks within 20 cycles and keyed streams, ingress
accepts any 64 consecutive beats of new flits within 66 cycles, and the first
beat of a flit leaves egress at most ``HOLD_DEPTH`` + 6 cycles after ingress
took it. The latency bound leaves out flits taken while ingress is stopped for
one of the reasons above (a held beat 0, a full window, a replayed trailer
waiting for its tag). ``HOLD_DEPTH`` is a parameter of the RTL between 12 and 20, and the
value built is read in register ``CONFIG``.

The framer counts beats itself. A beat whose ``ing_tlast`` or first-beat bit
disagrees with that count is still taken in the framer's place for it, and
counted in ``FRAME_ERR``. After a core reset the framer takes and discards
beats until one has the first-beat bit set, and counts them in
``RESYNC_DROP``. The adapter must drop a flit that it holds unfinished when it
sees a beat with the first-beat bit.

Register port
-------------

An access starts when ``csr_req`` is high. You keep ``csr_req``, ``csr_we``,
``csr_addr`` and ``csr_wdata`` stable until ``csr_ack``, which is high for one
``clk_csr`` cycle. After a read, ``csr_rdata`` is valid in that cycle and
holds its value until the next ``csr_ack``. After a write, the value of
``csr_rdata`` is free. A new access may start in the cycle after
``csr_ack``. Each access crosses to ``clk`` and back. Only ``csr_addr[7:2]``
is decoded.

The access is taken on the first ``clk_csr`` edge (E) that finds ``csr_req``
high once the previous access has been released. The times below hold at any
phase between the clocks, with each crossing taking up to one ``clk`` period.

.. list-table:: Register access timing
   :header-rows: 1
   :widths: 30 35 35

   * - Event
     - A0, B0 and D0 (``clk`` 1.0 ns)
     - C0 (``clk`` 0.909 ns)
   * - The core samples a read or applies a write
     - 2.0 to 4.0 ns after E
     - 1.82 to 3.64 ns after E
   * - ``csr_ack`` rises
     - on the third ``clk_csr`` edge after E (12 ns), or on the fourth
       (16 ns) on a layout whose two crossings take more than 1.0 ns
       together
     - on the third ``clk_csr`` edge after E (12 ns), or on the fourth
       (16 ns) on a layout whose two crossings take more than 1.27 ns
       together
   * - The next access is taken, with ``csr_req`` held high or raised again
     - on the fourth ``clk_csr`` edge after ``csr_ack`` rose (16 ns), or on
       the fifth (20 ns) in the same case
     - the same
   * - Accesses back to back
     - one every 7 ``clk_csr`` cycles (28 ns), at most 9 (36 ns)
     - the same

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x49445458
   * - 0x04
     - ``CONFIG``
     - RO
     - [7:0] ``HOLD_DEPTH``, [15:8] number of streams minus 1 (127)
   * - 0x08
     - ``STATUS``
     - RO
     - [0] clear walk done, [1] window full (255 allocated), [2] rekey
       pending, set from the first edge that samples ``rky_valid`` high until
       the edge on which ``rky_ready`` takes the rekey, [15:8] allocated and
       unacknowledged flits, [23:16] ``oldest``, [31:24] ``next``
   * - 0x0C
     - ``SCRATCH``
     - RW
     - 32 bits, no function
   * - 0x10
     - ``RTY_DROP``
     - RO, W clears
     - dropped retries and acknowledgements
   * - 0x14
     - ``RPL_DROP``
     - RO, W clears
     - discarded replayed flits
   * - 0x18
     - ``ABANDON``
     - RO, W clears
     - aggregates abandoned by a rekey
   * - 0x1C
     - ``MASK_LATE``
     - RO, W clears
     - closing trailers that waited for their mask at the hold-line exit
   * - 0x20
     - ``MASK_STRAY``
     - RO, W clears
     - discarded mask responses
   * - 0x24
     - ``FRAME_ERR``
     - RO, W clears
     - beats whose ``tlast`` or first-beat bit disagreed with the count
   * - 0x28
     - ``RESYNC_DROP``
     - RO, W clears
     - beats discarded after a core reset
   * - 0x2C
     - ``SEQ_ERR``
     - RO, W clears
     - new flits with an unexpected sequence number
   * - 0x30
     - ``FLITS``
     - RO, W clears
     - trailers that left egress, replayed ones included
   * - 0x34
     - ``RETRIES``
     - RO, W clears
     - retries taken from ``rty_`` to be forwarded on ``ing_rpl_``

Bits that the table does not list read 0 (``STATUS`` [7:3], ``CONFIG``
[31:16] and [31:16] of every counter). Counters are 16 bits wide in [15:0]
and stop at 0xFFFF. A write of any value clears a counter. A counter takes its
event within 16 cycles of the transfer that causes it, or, for a beat that
goes on to egress, before that beat leaves egress. The beats of a discarded
replayed flit count in ``FRAME_ERR`` and ``RPL_DROP`` as they pass the ingress
register, which can be later while ingress is stopped. A write that clears
the counter within that time may leave the event counted or not. Other
addresses read 0, and writes to them and to RO registers have no effect. Every
register, ``SCRATCH`` included, belongs to ``clk`` and is cleared by the core
reset alone.

Resets
------

Each reset is asserted and released through a two-stage synchronizer of its
own clock, so the logic behind it enters and leaves reset on a clock edge. The
synchronizer passes a change of the pin on the second or third rising edge
after it, and the flops act on the next edge. When ``rst_n`` falls, call the
following edges of ``clk`` e1, e2 and e3 (each one edge later if e1 samples
the fall late). The synchronized core reset is asserted from e2, in the cycle
from e2 to e3, and the flops take their reset values on e3. After ``rst_n``
rises, the core runs again from the third edge, or the fourth if the rise is
sampled late. The outputs fall as follows.

.. list-table:: Outputs at a core reset
   :header-rows: 1
   :widths: 40 30 30

   * - Outputs
     - A0, B0 and C0
     - D0
   * - ``ing_tready``, ``rty_ready``, ``msk_rsp_ready``, ``rky_ready``
     - on e3
     - from e2, in the cycle from e2 to e3
   * - ``egr_tvalid``, ``ing_rpl_valid``, ``msk_req_valid``, ``ing_new_ready``
     - on e3
     - on e3

On D0 no transfer on a ready output completes on e3. On A0, B0 and C0 a beat,
retry, mask response or rekey can still be taken on e3 and is lost, and a
mask response taken then is neither paired nor counted as stray. On every
revision a transfer on a valid output can still complete on e3. The sentences
below that say "while the reset is low" mean the synchronized reset. In test
mode (``test_mode`` = 1) the synchronizers are bypassed and the synchronized
reset follows the pin directly, so the flops act on the first edge that
samples ``rst_n`` low, and on D0 the ready outputs fall with ``rst_n`` itself.

At power-up the registers hold any value until the first core reset has
acted, so the outputs, the valid signals included, are undefined until the
third rising edge of ``clk`` with ``rst_n`` low. Neighbours must take no
transfer before the first reset ends.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 34

   * - Reset
     - Minimum low time, A0 and B0
     - Minimum low time, C0
     - Minimum low time, D0
     - Clears
   * - ``rst_n``
     - 12 ``clk`` cycles (erratum, see below)
     - 10.908 ns (12 ``clk`` cycles)
     - 4 ``clk`` cycles
     - everything on ``clk``: pipelines, hold line, output buffer, logs'
       pointers, tag-written bits and (on D0) logged bits, counters,
       registers; then a clear walk of 128 cycles sets every stream's
       counter to 0 and clears its keyed bit
   * - ``rst_csr_n``
     - 4 ``clk_csr`` cycles
     - 16 ns (4 ``clk_csr`` cycles)
     - 4 ``clk_csr`` cycles
     - the register-port front end

On A0, B0 and C0 the core reset is longer than its synchronizer needs,
because it must last until a register-port acknowledge that is already on its
way to the front end has completed (*Specification of ide_tx*, Revision C0,
Register port and resets). On C0 the clear walk takes 116.4 ns, about 29
``clk_csr`` cycles. The register port takes accesses during the clear walk,
and bit 0 of ``STATUS`` shows when the walk has ended.

This is an erratum to the interface documents released with A0 and B0
(releases 1.0 and 1.1), which gave 4 ``clk`` cycles as the minimum low time of
``rst_n``. That length covers only the synchronizer. A core reset of 4 to 7
``clk`` cycles that starts while an acknowledge is on its way to the front end
lets the core carry the access out again after the reset, so a write stays
applied although its acknowledge belongs to the write before the reset (run
record *Reset length*, commit 1755c87). The RTL and the layouts of A0 and B0
stay as released. Only the length of the reset that you apply changes. The
erratum also adds the A0 and B0 column of the register access timing (Register
port), in place of the approximate six ``clk_csr`` cycles that the released
documents gave for an access.

Once fallen, the ready outputs ``ing_tready``, ``rty_ready`` and
``rky_ready``, the valid outputs ``egr_tvalid``, ``ing_rpl_valid`` and
``msk_req_valid``, and ``ing_new_ready`` stay low until the clear walk ends.
``ing_tready``, ``rty_ready`` and ``ing_new_ready`` rise 128 cycles after the
first edge on which the core runs again, and bit 0 of ``STATUS`` is set one
edge earlier. ``msk_rsp_ready`` is the exception: it is high from the first
edge on which the core runs again, during the walk too. Flits in flight are
lost. Egress restarts at a flit boundary, so its next beat has the first-beat
bit. A mask response that was outstanding at the reset counts as stray.

On A0, B0 and C0, a register access meets a reset as follows. A core reset
alone leaves the register-port front end running. An access in flight when
the core reset starts is acknowledged once, and its result and its effect
come from the same execution. If the core had carried the access
out and the front end had taken its acknowledge before the reset acted, the
access is acknowledged with its result, and a write's effect is then cleared
by the reset. Otherwise the access is carried out after the reset ends and is
then acknowledged, and anything that the core did for it before the reset is
cleared. Which of the two happens depends on the cycle, and either is
correct. An access carried out after the reset is acknowledged at least two
``clk_csr`` cycles after the core leaves reset, so an earlier acknowledge
always carries the result from before the reset.

A register-port reset alone leaves the core running. An access in flight is
not acknowledged, and may or may not have been carried out in the core. The
front end takes a new access only once the core has seen the old one end.

When both resets start together, the access is not acknowledged once the
register-port reset acts, and the core reset clears what the core did for it
before. The core carries it out after its reset only if the front end still
held the access when the core reset ended.

Resets on revision D0
~~~~~~~~~~~~~~~~~~~~~

On D0 the register-port reset also reaches the core side of the register
port, through a two-stage synchronizer of ``clk`` of its own. That copy acts
from the third ``clk`` edge after ``rst_csr_n`` falls, or the fourth if the
fall is sampled late, through the second edge after it rises, or the third.
While it or the core reset acts, the core carries out no register access.
The core reset no longer clears the handshake's request synchronizer and
acknowledge flop, so an access that the core has answered stays answered
through it. That is why 4 ``clk`` cycles suffice for ``rst_n`` (*Specification
of ide_tx*, Revision D0). A core reset of 12 cycles, as on A0, B0 and C0,
also works on D0.

Both clocks must run while either reset is low, at power-up too, because
each reset acts only on its clock's edges and the register-port reset must
flush the handshake in both domains. After power-up, start no register access
before both resets have ended.

.. list-table:: Outcome of a register access in flight on D0
   :header-rows: 1
   :widths: 22 39 39

   * - Resets
     - The core carried the access out before a reset held it
     - The core had not carried it out
   * - ``rst_n`` alone
     - Acknowledged once, with that result. The reset then clears whatever
       the access wrote or cleared
     - Carried out once after the core reset ends, then acknowledged with
       that result, at least two ``clk_csr`` cycles after the core leaves
       reset
   * - ``rst_csr_n`` alone
     - Acknowledged with that result if ``csr_ack`` rose before the reset
       acted on the front end, otherwise never. Its effect stays
     - Never carried out and never acknowledged
   * - Both, together or overlapping in either order
     - Acknowledged with that result if ``csr_ack`` rose before the
       register-port reset acted on the front end, otherwise never. The core
       reset clears its effect
     - Never carried out and never acknowledged

The core can carry out an access at the latest on the second ``clk`` edge
after the first of the reset pins falls, or on the third if the fall is
sampled late. Which column applies depends on the cycle, and either outcome
is correct. An access that the front end takes while the core reset acts
waits and is carried out after it, and the front end takes no access while
its own reset acts. No access is carried out twice, and no acknowledge
answers another access. An access carried out after the core reset is
acknowledged at least two ``clk_csr`` cycles after the core leaves reset, so
an earlier acknowledge carries the result from before the reset.

Two resets overlap when their synchronized copies in ``clk`` act on a common
edge or on consecutive ones. Pins that overlap by less than one ``clk`` cycle
may not. When ``rst_n`` comes first, the core can then carry out a held access
on the edge between them, and the access has an outcome of ``rst_csr_n``
alone.
