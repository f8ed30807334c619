Models of ide_tx
================

``ide_tx`` has three models besides its RTL. Two Murphi models check the
replay, counter, rekey and mask rules of the engine as a protocol. The message
model follows whole flits and the messages between the protocol layer, the
engine, the adapter and the AES engine. The pipeline model follows the engine
cycle by cycle, from the ingress register to the write-back of the stream
state, with every table that the pipeline reads and writes later. Both are
explicit-state models checked with Rumur (Debian package ``rumur``). The
reference model (``model/ide_tx_ref.py``) computes what the block must send
for each event at its ports, with real data, and gives the testbench its
GHASH vectors. It is described at the end of this page.

Protocol models
---------------

Running the models
~~~~~~~~~~~~~~~~~~

Run ``make model``, or ``model/murphi/run.sh`` directly. It runs outside CI
and takes about 11 minutes. The script turns each model into C with
``rumur``, compiles it with ``gcc -O2 -mcx16``, runs it on four threads with a
limit of 300 s, and prints one line per case. Each model has a
constant ``FAULT`` that inserts one known design fault. Case 0 is the design as
specified and must pass. Every other case must give the result listed in the
tables below, so every property is seen to fail at least once. A time-out, a
crash, a build error or a cover that is never reached fails the run. Logs and
counterexample traces are kept in ``build/murphi/``, and
``build/murphi/summary.txt`` lists the results.

You can pass model names to run one model, for example
``model/murphi/run.sh ide_tx_pipeline``. ``MURPHI_THREADS`` and
``MURPHI_TIMEOUT`` change the thread count and the limit. The pipeline
model's passing cases take about 120 s on four threads, so on fewer threads
you should raise the limit to avoid a time-out.

Message model
~~~~~~~~~~~~~

``model/murphi/ide_tx_message.m`` contains the protocol layer, the engine, the
adapter with the far receiver, and the AES engine. A flit is followed as two
steps at ingress (beat 0 and the trailer), one step in the hash write-back and
one step at egress. The engine holds the counter file with its keyed bits, the
hash state of each stream, the counter and tag logs with their tag-written
bits, the three window pointers, the mask request and response queues and the
forwarded retry. A core reset clears what the interface specification says it
clears and starts the clear walk. The protocol layer restarts its numbering
after a core reset, but a replay burst that it had already queued still goes
out, which is the case of a reset in mid-replay.

The model is scaled down as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Streams
     - 128
     - 2
   * - Sequence numbers
     - 256, stop at 255 allocated, ``ing_new_ready`` below 254
     - 4, stop at 3 allocated, ``ing_new_ready`` below 2
   * - Counter
     - 56 bits
     - 0 to 8 per key (two aggregates)
   * - Key generations
     - unbounded
     - 2, which tells the key before a rekey from the key after it
   * - Queues
     - hash pipeline, hold line, masks (4)
     - one flit hashing, two flits to egress, two masks
   * - Losses, rekeys, core resets
     - any number
     - 1 lost flit, 3 rekeys (more when a held flit needs one), 1 core reset

The adapter sends a cumulative acknowledgement of what the receiver holds and
a retry of the first missing number. It asks for a retry again only after the
flit it asked for has left egress. An acknowledgement or retry that the
engine must drop is sent only in the case that checks dropping.

The model checks these properties. A message that a state does not expect
stops the run with an assertion.

* No counter is stamped twice under one key.
* Each aggregate holds the flits with counters 4k to 4k+3 under one H, and its
  tag is made with the mask for its own closing flit under the same key.
* A replayed flit leaves with its original counter and, at position 3, its
  original tag.
* The receiver takes every flit once and in order, and each one carries its
  own counter, stream and tag. No number is acknowledged before the receiver
  holds it.
* No deadlock: a state from which no rule can fire must be quiescent (the
  window empty, every flit delivered and acknowledged, no rekey pending).

Covers confirm that the hard cases are reached: a full window with a lost
flit, a replayed closing trailer waiting for its tag, a replayed flit
discarded after a core reset, a rekey pending while a closing mask is
outstanding, a stray mask after a core reset, and a second aggregate closing.

.. list-table:: Message model results
   :header-rows: 1

   * - Case
     - Fault inserted
     - Expected
     - Result
   * - 0
     - none
     - pass
     - no error, 11,747,157 states, about 45 s
   * - 1
     - protocol layer ignores ``ing_new_ready``
     - fail
     - deadlock
   * - 2
     - full window also stops a replayed beat 0
     - pass
     - no error
   * - 3
     - replayed trailer waits for the tag-written bit at every position
     - fail
     - deadlock
   * - 4
     - tag-written bit not cleared on allocation
     - fail
     - replayed flit leaves without its original tag
   * - 5
     - rekey taken with a mask request of the stream outstanding
     - fail
     - tag made with a mask of another key than H
   * - 6
     - rekey taken with a flit of the stream in the pipeline
     - pass
     - no error
   * - 7
     - core reset leaves the keyed bits set
     - fail
     - counter reused under one key
   * - 8
     - mask response taken with no request outstanding
     - fail
     - tag made with the mask of another flit or key
   * - 9
     - a mask requested before a core reset arrives after the clear walk
     - fail
     - mask paired with another flit
   * - 10
     - adapter keeps an acknowledgement across a core reset
     - fail
     - acknowledgement of a flit the receiver lacks
   * - 11
     - replayed flit of a number not allocated is sent from the log
     - fail
     - receiver takes a flit that is not allocated
   * - 12
     - out-of-window retry waits instead of being dropped
     - fail
     - deadlock
   * - 13
     - a replayed trailer moves ``sent``
     - pass
     - no error
   * - 14
     - a flit at position 0 continues from the stored A and B
     - pass
     - no error
   * - 15
     - an acknowledgement clears the tag-written bit
     - fail
     - deadlock

Pipeline model
~~~~~~~~~~~~~~

``model/murphi/ide_tx_pipeline.m`` fires one rule per ``clk`` cycle. The rule
parameters choose what the protocol layer presents, whether the AES engine
raises a rekey, and whether the mask requested in that cycle is answered after
4 cycles or as late as allowed. Flits have their full 16 beats and the hold
line its planned depth of 12. Data is abstract. A and B are kept as the
aggregate they belong to, the number of flits folded into them and the key
generation of their H.

The pipeline schedule, counted from the cycle in which the framer takes
beat 0 (c) or beat 14 (c14), is as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - c + 1
     - counter read and state row read, which has the port
   * - c + 2
     - stamp, counter write-back, mask request of a closing flit, forward
       from the write-back buffer
   * - c + 3
     - block 0 enters the multiplier with A and B taken from zero
       (position 0), the live accumulators (previous hashed flit of the same
       stream) or the row
   * - c14 + 5
     - A and B written back, zero after a closing flit, through the
       one-entry buffer if a row read has the port
   * - c14 + 7
     - Y registered after the length block
   * - trailer + 13
     - trailer leaves egress (hold depth plus one, egress always ready)

The rekey writes H and H^2, zero A and B, and the rounded counter in free
cycles of the H macros, the A and B macros and the counter write port. The row
read and the write-back go before them. The tag is written into the tag log as
soon as Y and its mask are both present.

The model checks that every flit hashes with the H of the current key and
starts from A and B of its own aggregate at the right length, that the
write-back buffer never needs a second entry, that every closing trailer
finds its tag written when it leaves egress, that a held beat 0 waits at most
64 cycles, that a rekey of an idle stream is taken within 8 cycles, and that no
beat 0 passes a pending rekey of its stream.

The protocol layer may pause before beats 0, 1 and 15 only. These are the
places where a pause changes the order of events in the pipeline. Replayed
flits come in three kinds: not closing, closing with its tag long written, and
a replay of the latest closing flit, whose tag may still be pending.

.. list-table:: Pipeline model results
   :header-rows: 1

   * - Case
     - Fault inserted
     - Expected
     - Result
   * - 0
     - none
     - pass
     - no error, 8,633,436 states, about 125 s
   * - 1
     - position 0 takes the live accumulators of its stream
     - fail
     - flit starts from A and B of another length
   * - 2
     - write-back buffer does not forward to a row read
     - pass
     - no error
   * - 3
     - held beat 0 released at the rekey transfer, before the rekey writes
     - pass
     - no error
   * - 4
     - rekey taken with a flit of the stream in the pipeline
     - fail
     - flit hashed with the H of another key
   * - 5
     - bypass follows the previous flit at ingress, replays included
     - pass
     - no error
   * - 6
     - hold line of 7 beats
     - fail
     - closing trailer leaves before its tag is written
   * - 7
     - beat 0 not held while a rekey is pending
     - fail
     - beat 0 passes a pending rekey of its stream

What the models found
~~~~~~~~~~~~~~~~~~~~~

Every rule in the plan that the models can express holds at the model sizes.
The faults that fail reproduce the design review's findings R2, R4, R7, R8,
R9, R13, R14, R16 and R17. The models also found the following, and the design takes the decision
given.

* The tag-written bit must be cleared only when the number is allocated
  again, never by an acknowledgement. If an acknowledgement clears it, a
  replayed closing flit whose number is acknowledged between its beat 0 and
  its trailer stalls ingress for good (case 15).
* The engine cannot tell a mask answered after a core reset from the answer to
  its next request. The design relies on the AES engine answering every
  request made before the reset within the 128-cycle clear walk (case 9).
* An acknowledgement or retry that the adapter sent before a core reset and
  that the engine takes after it can acknowledge a new flit that was lost
  (case 10). The adapter must drop its acknowledgements and retries across a
  core reset.
* A replayed flit that was queued before a core reset must be discarded,
  because the receiver restarts at number 0 and would take it as the first
  new flit (case 11).
* With ``ing_new_ready`` obeyed, the window never reaches 255, so the rule
  that replayed flits pass a full window is never needed (case 2). It stays
  as protection against a protocol layer that does not obey.
* A rekey that overlaps a flit in the pipeline gives no wrong tag at message
  level (case 6), because H is read at beat 0 and position 0 ignores A and B.
  At cycle level it does (pipeline case 4): a rekey transferred three cycles
  after a beat 0 of its stream changes H under that flit.
* Position 0 must start from zero only because of the live-accumulator bypass.
  The stored row is zero after a closing write-back and after a rekey (message
  case 14, pipeline case 1).
* The write-back buffer holds an entry for one cycle at most. A row read of the
  same stream in that cycle always belongs to a flit that takes the bypass,
  so the forward from the buffer is never used (pipeline case 2). The RTL
  leaves the forward out and checks with an assertion that a row read never
  finds its stream's state in flight.
* The rekey writes always complete in the cycle after the transfer, because
  the held beat 0 itself keeps ingress empty. Releasing the beat at the
  transfer would also work (pipeline case 3).
* The bypass may be selected by the previous hashed flit or by the previous
  flit at ingress. Both work, because a replayed flit lasts longer than the
  write-back delay (pipeline case 5).
* With masks within 20 cycles, the tag is in the log before any later
  trailer can ask for it. The tag-written wait and the write-first rule on the
  tag log therefore act only on late masks. This holds when the tag is
  written as soon as it is formed. A tag written at the hold-line exit would
  meet replayed reads. The RTL writes the tag at the hold-line exit, so the
  write-first rule also acts with masks on time. The model has not been
  changed to that timing.
* A rekey of an idle stream is taken within 8 cycles only if idle also means
  no mask outstanding for the stream.
* With masks within 20 cycles, the smallest hold depth at which every tag is
  ready when its trailer leaves is 8 (pipeline case 6 fails at 7). The planned
  depth of 12 leaves 4 cycles. This figure rests on the model's shortest exit
  path of the hold depth plus one cycle.

Counterexamples as bench cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each failing case gives a short trace. The last column names the bench run
that drives the trace into the RTL and checks the outcome, or says why none
does.

.. list-table::
   :header-rows: 1
   :widths: 12 34 28 26

   * - Case
     - Trace
     - Outcome to check
     - Bench run
   * - Message 1
     - Window full. Flit ``oldest`` is lost. A retry arrives while the
       protocol layer has no new beat 0 presented.
     - The replay passes ingress and the window empties.
     - ``test=replay``, full window and a retry from the oldest
   * - Message 3
     - Retry of a flit at position 0, 1 or 2 whose number has no tag
       written.
     - The replayed trailer is zero and ingress does not stall.
     - ``test=replay``, a retry from each position
   * - Message 4
     - A number is reused by a new closing flit whose mask is late. The
       closing flit is replayed before its tag is formed.
     - The replayed trailer waits and then carries the new tag.
     - ``test=replay``, closing flit 73 replayed behind itself at mask
       latencies of 2 and 20
   * - Message 5
     - A closing flit's mask request waits for ``msk_req_ready`` while a
       rekey of the same stream is pending.
     - ``rky_ready`` stays low until the mask has arrived.
     - ``test=masks``, rekeys of streams 21 and 20 with a mask of stream
       20 outstanding
   * - Message 7
     - Rekey, send two flits, core reset, send on the same stream.
     - The flit is held until a new rekey, and the counter restarts at 0.
     - ``test=resets``, unkeyed stream after reset
   * - Message 8 and 9
     - Core reset with a mask outstanding. The mask arrives during the
       walk, then the next closing flit is sent.
     - The old mask is counted in ``MASK_STRAY`` and the new tag is right.
     - ``test=masks``, core reset with a mask outstanding
   * - Message 10
     - Flit 0 sent, the acknowledgement of 0 is queued at the adapter, core
       reset, new flit 0 lost.
     - The adapter drops the old acknowledgement, and a retry of 0 resends
       the new flit.
     - None. The outcome is at the adapter, outside the block
   * - Message 11
     - Flit 0 lost, retry, the protocol layer presents replayed flit 0, core
       reset, the replayed flit is sent after the walk.
     - The replayed flit is discarded and counted in ``RPL_DROP``.
     - ``test=resets``, replay continuing across a core reset
   * - Message 12
     - Retry of a number outside the window, then an acknowledgement.
     - The retry is counted in ``RTY_DROP`` and the acknowledgement is taken.
     - ``test=replay``, stray acknowledgements and out-of-window retries
       during traffic
   * - Message 15
     - Replay of a closing flit, and the acknowledgement of its number
       arrives between its beat 0 and its trailer.
     - The replayed trailer carries the logged tag without stalling.
     - None yet. The bench's adapter sends no acknowledgement while a
       replay is in progress
   * - Pipeline 1
     - Closing flit of stream s followed by flit of s, back to back and with
       every gap up to 20 cycles.
     - The second aggregate's tag is right.
     - ``test=single_stream`` (back to back) and ``test=gaps`` (random
       gaps of 0 to 20 over three streams). No run sweeps every gap on
       one stream
   * - Pipeline 4
     - Beat 0 of stream s taken, then ``rky_valid`` for s in the next
       cycle.
     - ``rky_ready`` waits for that flit's write-back, and the flit uses the
       old H.
     - ``test=rekey``, rekeys raised behind a taken beat 0
   * - Pipeline 6
     - Closing flit sent back to back with its mask answered 20 cycles
       after the request transfer.
     - The trailer leaves with its tag and ``MASK_LATE`` stays 0.
     - ``test=masks``, mask latencies of 0 to 20 cycles
   * - Pipeline 7
     - ``rky_valid`` for stream s while s sends back to back.
     - The next beat 0 of s is held, ``rky_ready`` rises, and the held
       flit is at position 0 under the new H.
     - ``test=rekey``, rekeys of a stream that sends back to back

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The models leave out the register port, the ``clk_csr`` domain, scan, the
framer's resynchronization after a reset, ``FRAME_ERR`` and ``SEQ_ERR``
handling, and data values. The message model has no cycle timing, so it says
nothing about latencies or the bounds on stalls. The pipeline model has no
retry window, acknowledgements or core reset, keeps egress always ready, and
answers masks on time, so late masks and egress back-pressure are not
checked there. Both models use two streams. The message model bounds losses,
rekeys and core resets as listed above.

Reference model
---------------

``model/ide_tx_ref.py`` models the block at flit level with real data. Its
class ``IdeTxModel`` takes one call for each event at the ports, in the order
in which the block takes them: a new or replayed flit at ingress, a mask
response, a trailer leaving egress, an acknowledgement or a retry, a rekey, a
register access and a core reset. For each flit it returns what egress must
send, which is beat 0 with the engine's header fields, beats 1 to 14
unchanged, and a trailer that is zero, the tag, or open until its mask
arrives. The model holds each stream's counter, keyed bit, H and open
aggregate, the counter and tag logs with their tag-written bits, the window
pointers ``oldest``, ``sent`` and ``next``, the outstanding mask requests in
order and the event counters. An event that the block would hold instead of
taking it raises ``ModelError``: a flit of an unkeyed stream, a new flit with
255 flits allocated, a rekey with a mask of its stream outstanding, a trailer
that still waits for its tag, and a counter that has reached 2^56.

The hash functions of the module compute GF(2^128) products in the bit order
of ``tdata`` (bit 127 is the coefficient of x^0), GCM GHASH, the GHASH of one
aggregate (60 blocks and the length block of 7,680 bits) and the same value
from the two interleaved accumulators, which the GHASH unit forms. A rekey
whose H^2 is not H * H is refused.

The model leaves out cycle timing, back-pressure, stalls and their bounds,
the hold line, the clear walk (bit 0 of ``STATUS`` always reads 1), the
``clk_csr`` domain, and the framer's frame checks and resynchronization.
``FRAME_ERR``, ``RESYNC_DROP`` and ``MASK_LATE`` therefore always read 0.
``HOLD_DEPTH`` is only read back in ``CONFIG`` and defaults to the plan's 16,
so you must pass ``hold_depth=12`` to compare with the block as built.

Running the reference model's tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``make refmodel``, which runs ``python3 -m pytest -q
tests/test_ref_model.py``. ``make ci`` runs it too. The 53 tests take about a
second.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Group
     - What is checked
   * - GF(2^128) multiply
     - The identity, the first step of the published GCM vectors, 200 random
       products against a carry-less multiply of its own with the bits
       reflected, and powers of H
   * - GHASH known answers
     - GCM test cases 1 to 4 of *The Galois/Counter Mode of Operation (GCM)*
       (McGrew and Viega, Appendix B), typed in: every chain value, the
       GHASH, the tag as GHASH xor E(K, Y0) with E(K, Y0) taken as the mask,
       and the interleaved form. A changed figure must give a mismatch
   * - Aggregate GHASH
     - The length block, and each aggregate computed directly, as a sum of
       powers of H, with the two accumulators and as GCM GHASH of 960 bytes
       of AAD. Swapped blocks and a short aggregate must be caught
   * - Counters, positions and tags
     - The header fields and TUSER of the first aggregate after a rekey,
       back-to-back aggregates of one stream, interleaved streams, the hold of
       an unkeyed stream and counter exhaustion
   * - Rekey
     - Rounding the counter up and counting ``ABANDON``, the wait for an
       outstanding mask, the H^2 check and the first rekey after a reset
   * - Window and replay
     - Acknowledgements and retries only of sent-outstanding numbers,
       replayed flits with their logged counter and tag, the drop of a
       replay whose number is not allocated, a replayed closing trailer that
       waits for its tag, the tag-written bit cleared only on reallocation,
       ``ing_new_ready`` below 254 and the stop at 255, unexpected sequence
       numbers, and egress order
   * - Mask link and reset
     - Stray responses, and a core reset that clears the state and leaves a
       response to an earlier request stray
   * - Registers
     - The register map and ``STATUS`` fields, and event counters that stop
       at 0xFFFF and clear on a write
   * - Testbench vectors
     - The vector file is what the generator writes now, its records agree
       with the model, and a short word or a changed Y is rejected

Vectors for the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~

``model/gen_vectors.py`` writes ``tests/cases/aggregate_vectors.txt`` from
the reference model: six aggregates of four flits, each with its stream and
first counter, H, H^2, the 60 stamped blocks, the length block, A, B, Y, a
mask and the tag, as 69 words of 128 bits for ``$readmemh``. The records
cover streams 0 and 127, the last four counters before 2^56, H = 1, and
all-ones and all-zero payloads. The testbench reads the file at start-up and
checks its own GHASH package (``tb/ide_tx_ref_pkg.sv``) against every record
and against GCM test case 2 before it runs. Run ``python3
model/gen_vectors.py`` after a change to the model, because
``test_vector_file_is_current`` fails while the file is stale.
