Design review of ide_tx
=======================

This page is the review of the plan of ``ide_tx``, kept as a table of the
faults that the review found and of how each is settled. The plan was worked
through with concrete cases before design work began: ordinary traffic,
limits and mode changes, and the area, pin, timing, clock and power budgets.
Each row gives the failing case, its severity, the fix that the design now
carries or the reason for none, and the test or run that settles it. Rows R13
to R18 come from a second reading of the fixed plan. Later changes to the
architecture are reviewed in the same way and add rows below.

The last column names a bench run of the self-checking testbench (for
example ``test=replay``), a case of the protocol models (*Models of ide_tx*),
a test of the reference model, one of the project's own checks, or a run
record by its title. Every bench run passes on the RTL as committed, with the
hold line 12 deep, from zeros and from the random and all-ones starts. The
flow results come from run a0_r4 and its sign-off in *Run a0_flow*, which was
made on the RTL before the change recorded in *Power-up starts and the ingress
gate enable*. A row that no test or run settles yet says what is missing.

.. list-table::
   :header-rows: 1
   :widths: 10 33 8 33 16

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Settled by
   * - R1, hold line and back-pressure
     - The hold line moved only when egress accepted a beat, so an empty exit
       never advanced and the first flit never left. With no spare entry, a
       beat accepted in the cycle that ``egr_tready`` fell was lost. An
       ``ing_tready`` that followed ``egr_tready`` combinationally would have
       1,000 - 400 - 550 - 30 = 20 ps to cross the die.
     - serious
     - The line advances unless its exit holds a beat that egress does not
       take. A skid buffer of two entries sits at the port, ``ing_tready``
       comes from a flop on its fill level, and egress has a two-entry
       output buffer. The plan's buffer of about five beats behind the
       stamp was not built, because a buffer at the port keeps the ready
       registered with the rekey holds behind it.
     - ``test=backpressure`` (egress ready 20 to 85% of cycles, then
       bursts with egress stopped). The ready outputs meet their budgets in every mode
       and corner in *Run a0_flow*. Not yet settled: the skid entries'
       clock-gate enables from ``ing_tvalid`` missed setup by 8.1 ps there,
       and the gated entries arrived 56.7 ps from the port registers' mean
       against 50 ps. The new enable (*Power-up starts and the ingress gate
       enable*) and the delay of both gates' clock pins (*Run a0_r4: repair
       stages on the routed database*) have not been timed on a routed
       database since
   * - R2, start of an aggregate
     - A closing flit followed by a flit of the same stream. The bypass fed
       the old aggregate's A and B into the new one, and A still held block
       58's value because the length result lands a cycle later. Every tag
       after the first was wrong on single-stream traffic, and A xor B
       existed for one cycle only.
     - serious
     - A flit at position 0 starts A and B at zero and ignores the row and
       the bypass. Y is registered in the cycle after the length result and
       queued for its trailer.
     - ``test=single_stream`` (40 flits of one stream back to back) and
       ``test=gaps`` (gaps of 0 to 20 cycles). Pipeline model case 1 fails as
       expected. ``test_back_to_back_aggregates_are_independent`` in
       ``tests/test_ref_model.py``
   * - R3, state macro port
     - A row read for stream t and the write-back of stream s met on a
       single-port state macro whenever ingress paused for the read lead,
       for example two cycles after a trailer.
     - serious
     - The read goes first and the write-back waits one cycle in a
       one-entry buffer. The forward to a read of the same stream is not
       built. Row reads come at least 16 cycles apart, so a waiting
       write-back is gone before any read could need it, and an assertion
       in the RTL checks that a row read never finds its stream's state in
       flight.
     - ``test=gaps``, with the assertions of the GHASH unit active.
       Pipeline model case 2 (no forward) passes
   * - R4, replay from positions 0 to 2
     - Replaying a flit at position 0, 1 or 2 stopped ingress for good,
       because its tag-written bit is set only by a closing flit's
       finalization.
     - serious
     - A replayed trailer is zero unless the logged position is 3, and only
       then is the tag-written bit checked.
     - ``test=replay`` (a retry from each position). Message model case 3
       fails as expected
   * - R5, tag log port
     - The tag write of the last closing flit and the tag read of a replayed
       closing trailer met on the single-port tag log, with no gap at all at
       a depth of 13.
     - serious
     - The write goes first and the replayed read stops ingress for one
       cycle.
     - ``test=replay`` at the built ``HOLD_DEPTH`` of 12 (a replayed
       closing flit right behind a new closing flit, at eight offsets). The
       pipeline model writes the tag before the exit and does not reach this
       case with masks on time
   * - R6, stamp order
     - The allocator incremented before stamping, so after a reset or a
       rekey the first flit sat at position 1, and the first aggregate of
       every key had three flits under a length block of 7,680 bits.
     - serious
     - The allocator stamps the value read and writes back that value plus
       one. The position is the stamped counter mod 4, for new and replayed
       flits.
     - ``test=single_stream``, ``test=rekey`` and ``test=resets``, whose
       model checks every stamped counter. ``test_first_aggregate_after_rekey``
       in ``tests/test_ref_model.py``
   * - R7, retry port
     - A retry outside the window held ``rty_ready`` low for good and
       blocked every acknowledgement behind it. A ready that depended on
       ``rty_seq`` would also have only 1,000 - 400 - 400 - 30 = 170 ps.
     - serious
     - ``rty_ready`` depends only on internal state. A retry outside the
       window, or an acknowledgement of a number that is not outstanding, is
       taken, dropped and counted.
     - ``test=replay`` (stray acknowledgements and out-of-window retries
       during traffic). Message model case 12 fails as expected. The
       ``rty_`` ports meet their budgets in every mode and corner in *Run
       a0_flow*
   * - R8, stray mask after a reset
     - A mask requested just before a core reset was answered after it and
       taken as the first mask after the reset, so every later tag was
       shifted by one.
     - serious
     - ``msk_rsp_ready`` is high from the end of the core reset, and a
       response that arrives with no request outstanding is discarded and
       counted.
     - ``test=masks`` (a core reset with a mask outstanding, then stray
       responses). Message model cases 8 and 9 fail as expected
   * - R9, rekey under traffic
     - A rekey of a stream with back-to-back traffic was never accepted,
       because a flit spans about 18 cycles from the allocator to the
       write-back against a 16-cycle period. Once accepted, it raced a flit
       already in the ingress register, whose write-back overwrote the
       zeroed A and B.
     - serious
     - While a rekey of s is pending, the framer holds the next beat 0 of s.
       The rekey is taken once no flit of s is between the ingress register
       and the write-back, and the held flit proceeds after the writes.
     - ``test=rekey`` (rekeys of a stream that sends back to back, and
       rekeys raised just after a beat 0 of their stream). Pipeline model
       cases 4 and 7 fail as expected
   * - R10, centre density
     - The centre region of 5,396 um2 held the multiplier array (about
       3,600 um2) and the loop registers at 71 to 77% density before
       fan-out buffers and ECO room, against 46% for a wire-bound unit.
     - serious
     - The GHASH region is about 9,900 um2 (near 40%), the hold line moves
       to a south strip, and every region is sized from the first
       synthesis's unit areas.
     - The multiplier loop met timing at the slow corner in *First
       placement runs*, and global routing of run a0_r4 has no overflow
       (*Run a0_r4: clock tree and global routing at depth 12*). Not yet
       settled: the regions are not fenced, and no run reports the density
       of the GHASH region
   * - R11, state macro band
     - The band did not fit as drawn (43.2 um of rows in 43 um), and its east
       end stood 0.8 um from the notch edge, which left the 265 rekey pins
       no access.
     - minor
     - The band spans x 34 to 117 with a channel of at least 7 um to the
       notch edge for the rekey registers and their pins on M4 and M6. The
       two rows abut along their pinless edges from y 119.0 to 162.2.
     - The floorplan check of pin sides, keep-outs and macro orientation
       passes (*First placement runs*). The band spans x 37.8 to 127.3 um,
       9.2 um from the notch edge. In *Run a0_r4: clock tree and global
       routing at depth 12* global routing has no overflow, with the peak
       track use of 0.70 along the notch edge where the rekey pins enter,
       and detailed routing ends with no violation
   * - R12, SRAM simulation models
     - The kit's Verilog models of the 256-entry RAMs and of the register
       file OR each write into the old word, and the register-file model has
       one address port, so a rewritten counter reads back wrong and the
       reset walk clears nothing.
     - minor
     - Each SRAM wrapper has a simulation model of its own.
     - ``test=resets`` (the clear walk, then the counters of the next
       flits). In *Run a0_flow* every bench run passes from zeros on the
       synthesized and final netlists with these models.
       ``test=registers`` and ``test=resets`` failed there from random and
       all-ones starts, for a power-up cause that does not involve the
       memories (*Power-up starts and the ingress gate enable*). The
       gate-level runs have not been repeated since that change
   * - R13, full window
     - Flit 0 is lost and 255 flits are unacknowledged. The protocol layer
       already holds beat 0 of a new flit on ingress, which the AXI4-Stream
       rule does not let it withdraw, and the framer will not take it while
       the window is full. The retry of flit 0 is forwarded, but the
       replayed flit queues behind the held beat, so the window never
       empties.
     - serious
     - A registered output ``ing_new_ready`` permits new flits and is low
       when 254 are allocated and unacknowledged. The protocol layer
       presents new flits only while it is high, and replayed flits are
       accepted whatever the window's state.
     - ``test=replay`` (full window, then a retry from the oldest).
       Message model case 1 fails as expected. ``test_window_limit`` in
       ``tests/test_ref_model.py``
   * - R14, rekey and mask keys
     - A closing flit of s requests its mask, and a rekey of s is taken
       before the mask arrives. The AES engine answers with a mask made under
       the new key while Y was made under the old H, so the receiver rejects
       the aggregate.
     - serious
     - ``rky_ready`` rises only when no flit of s is in the pipeline and
       every mask requested for s has arrived. The AES engine uses the old
       key until the rekey handshake.
     - ``test=masks`` (rekeys of streams 21 and 20 with a mask of stream
       20 outstanding) and ``test=rekey``. Message model case 5 fails as
       expected. ``test_rekey_waits_for_outstanding_mask`` in
       ``tests/test_ref_model.py``
   * - R15, core reset in mid-flit
     - ``rst_n`` is asserted while the protocol layer is in the middle of a
       flit, and it carries on after the reset. The framer takes the next
       payload beat as beat 0 and stamps a counter into it, and every later
       flit is framed wrongly. The adapter receives an unfinished flit
       followed by a new one.
     - serious
     - TUSER [16] marks beat 0 on ingress and egress. After ``rst_n`` the
       framer discards beats until one has the bit set and counts them, and
       the adapter drops an unfinished flit when it sees the bit.
     - ``test=resets`` (a core reset whose pin falls just after beat 5 of
       a flit, with traffic on every port, and which the bench checks to
       stop ingress inside the flit) and ``test=errors`` (frame errors)
   * - R16, replay across a core reset
     - The protocol layer is replaying flits N onward when ``rst_n`` is
       asserted, and it carries on after the reset. The reset cleared every
       tag-written bit, so the first replayed closing trailer waits for a
       tag that is never written, and ingress stops for good.
     - serious
     - At beat 0 a replayed flit's sequence number is checked against the
       window, which the reset empties. A flit whose number is not allocated
       is discarded and counted.
     - ``test=resets`` (a replay continuing across a core reset) and
       ``test=replay`` (replayed flits of numbers not allocated). Message
       model case 11 fails as expected.
       ``test_replay_of_unallocated_number_is_dropped`` in
       ``tests/test_ref_model.py``
   * - R17, unkeyed stream
     - After a core reset a flit of a stream that has not been rekeyed is
       hashed with whatever H its row holds. With H = 0 the tag equals the
       mask and protects nothing.
     - serious
     - A flit of an unkeyed stream is held at beat 0 before allocation until
       a rekey of its stream is taken, and a core reset clears every keyed
       bit. The hold blocks ingress, which is accepted because such a flit
       can never be sent correctly.
     - ``test=rekey`` (stream 100 not keyed) and ``test=resets`` (an
       unkeyed stream after a reset). Message model case 7 fails as
       expected. ``test_unkeyed_stream_is_held`` in
       ``tests/test_ref_model.py``
   * - R18, reset on scan flops
     - The scan flops have no reset pin, so reset reaches them through their
       D logic. A reset asserted asynchronously arrives at any point of the
       cycle, so its capture is untimed and a flop can go metastable or miss
       it.
     - serious
     - Both the assertion and the release of each reset pass through the
       domain's two-stage synchronizer in functional mode. The minimum reset
       length of four cycles of the domain's clock covers the synchronizer.
     - ``test=resets``: minimum length, alone and together, from random
       and all-ones starts and in each cycle of a register-port transfer.
       The own reset four-state check (``make own-reset-xcheck``) passes on
       the final netlist of run a0_r4, and the sign-off's crossing check
       passes in *Run a0_flow*

Grid and clock-tree review
--------------------------

The grid budget and the tree plan were reviewed from the requirements, the
specification and the grid script alone, while the closing run (a0_r6) was
in placement. Two findings changed that run before its clock tree was built
(G12, G14); the rest are settled by its sign-off or stay open as stated.

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 36

   * - Finding
     - What could break
     - Severity
     - Disposition and what settles it
   * - G1, north-band spread
     - The pad-to-M8 allotment of 14 mV rests on a one-dimensional strip. The SRAMs reach 39 um above the last VDD pads, and only a third of the band lies over a VDD pad; a two-dimensional sheet estimate gives 13.5 to 16.8 mV.
     - should fix
     - The sign-off's ir check of run a0_r6, whose grid stops at the notch, gives the measured figure; the allotments move if it exceeds 14 mV.
   * - G2, grid in the notch
     - Nothing in the grid script stops rails and straps at the notch.
     - blocker if present
     - Checked on the floorplan of run a0_r6: no power shape and no row overlaps the notch on any layer, because the hard obstructions over it stop pdngen.
   * - G3, straps at the pin rows
     - M5 and M6 core straps end at the M5 and M6 pin rows of the notch edges and the north edge, with no gaps left in the pin spans.
     - should fix
     - The same core straps passed the sign-off's DRC in run a0_flow. The sign-off's DRC of run a0_r6 judges them again; it reads a sample of the die's windows.
   * - G4, bump assumptions
     - The bump positions, the 16 um pad and its contact to every M9 strap below it have no source in a package plan.
     - should fix
     - Stated as assumptions in the integration notes. Not settled: no package plan exists, and no bound with one source point per bump was run.
   * - G5, corner of the IR limit
     - The drop is read at the sign-off's power corner against 21 mV, while 3% of the slow corner's 0.63 V is 18.9 mV.
     - should fix
     - The specification names the corner that the sign-off uses. No slow-corner IR run was made; it stays open.
   * - G6, via pitch and wide metal
     - The V6 arrays at 0.078 um and the 2 um M8 and M9 straps at 1 um spacing sit on the kit's limits, and the grid is frozen for revision B0.
     - should fix
     - The sign-off's DRC of run a0_r6. Fallbacks: V6 cut pitch {0.34 0.08}, 1.6 um upper straps.
   * - G7, drop below M7 in the channels
     - The allotment below M7 is derived for a state SRAM only. The worst point is in a macro channel, where hold buffers go.
     - note
     - The sign-off's ir check after hold repair (run a0_r6).
   * - G8, bump and strap current
     - One VDD bump carries 50 mA, five times the mean, and the densest M8 strap about 2.3 mA/um. The kit gives no limit.
     - note
     - Recorded for chip integration. Not checked.
   * - G9, bump-grid offset
     - The VSS figure holds only for the bump offset assumed here.
     - note
     - The grid is sized for the worse rail; the offset is stated in the integration notes.
   * - G10, dense M7 over the whole core
     - The 2.7 um M7 straps take 40% of M7 everywhere, though only the north band needs them, and M7 carries clock wires.
     - should fix
     - Kept for run a0_r6. Routed clock skew and transition are compared with the tree's estimates in that run's record.
   * - G11, OCV on the insertion delay
     - With 5% OCV, 400 to 450 ps of unshared clock path adds 20 to 45 ps of skew, as much as the nominal spread.
     - should fix
     - The LVT tree cut insertion from about 590 to 500 ps. A trunk with a longer buffer distance was not tried.
   * - G12, SRAM clock target
     - SRAMs balanced to the 90th percentile of the registers capture late and need hold buffers at all 940 inputs.
     - should fix
     - Changed: SRAMs aim 10 ps before the ungated mean (flow/ide_tx/clock_balance.tcl).
   * - G13, SRAMs on a gated leaf
     - The nearest leaf could be behind a clock gate, which would stop the SRAM clock.
     - should fix
     - The hook takes leaves only from buffers reached from the clock net without passing a gate (flow/ide_tx/clock_post.tcl, tree_buffers), and skips leaves that drive gates. No separate check traces the SRAM pins.
   * - G14, tree transition against B0
     - A tree built to 90 ps leaves nothing for routing under B0's 90 ps, and B0 may only resize clock buffers.
     - should fix
     - Changed: the tree is built to 80 ps.
   * - G15, B0 cell budget
     - B0 may add about 1,900 cells, and every net between 90 and 120 ps needs one.
     - should fix
     - A0 repairs with a 20% margin (96 ps at global-route estimates); B0's counts report the cells it adds.
   * - G16, clocks in capture mode
     - Both clocks run at 200 MHz in capture; timed as related, their 400 ps insertion difference would land on every crossing.
     - should fix
     - Release 1.0 kept the functional bounds (set_max_delay with -ignore_clock_latency, no hold check) in the scan modes. With both clocks rising together, hold from ``clk_csr`` into ``clk`` misses by 223.7 ps at SS on A0. The test procedure now pulses ``clk_csr`` 1 ns after ``clk`` in shift and capture, and the scan constraints time every crossing for setup and hold with no exception: worst +365.5 ps setup and +767.6 ps hold on B0 at SS (*Release 1.1*, Scan modes; specification, Test clocking).
   * - G17, scan hops
     - Every scan hop is a zero-logic hold path, and hops between gated and ungated flops take the whole OCV skew.
     - note
     - Not counted separately.
   * - G18, IR drop on the SRAM clock
     - The north band's drop slows the SRAM clock branches by an estimated 3 to 5 ps.
     - note
     - Covered by the SRAMs' 10 ps early target; not measured.


Revision C0 review
------------------

The plan of revision C0, the 1.1 GHz grade, was reviewed from the
requirements and the plan alone, working concrete cases against its budgets,
its limits and its mode changes. The scaled port budgets, the 91 ps that
every register-to-register path loses, the SRAM power figure, the SLVT cap,
IR drop, hold at FF and the scan modes showed no fault. The four faults below
are fixed in the plan (*Specification of ide_tx*, Revision C0). Row C5
came later from the bench cases that row C3 called for, and its fix applies
to A0 and B0 as well. Rows C1,
C3 and C4 are settled by the runs that they name (*Run c0_r1*, *C0 function
checks at 0.909 ns* and the sign-off of run c0_r1, *C0 starting paths*).
Row C2's digests are recorded in *Release 1.2*; its comparison waits for the
next clean ``make signoff``, because no input of A0's or B0's stages changed
in that release.

.. list-table::
   :header-rows: 1
   :widths: 10 33 8 33 16

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Settled by
   * - C1, clock-tree margin
     - The tree was to be built to 90 ps, with a margin at its root only. A
       leaf at 89.5 ps after the tree rises to 90.5 ps with extraction and
       with the coupling of the closing stage's incremental route, as B0's
       second round raised the tree's root input from 89.3 to 90.3 ps. After
       the route only clock-buffer resizing can mend it, which moves skew
       against 10 ps of hold uncertainty.
     - serious
     - The tree is built at SS to 80 ps at every clock pin, the root and the
       SRAM clock inputs included, and each clock port's wire is buffered,
       before detailed routing. Every clock pin is measured again after each
       route.
     - The own clock-slew check (``scripts/own/targets.tcl`` with C0's
       constraints of each mode, at SS, TT and FF with the extracted wires)
       on the routed database of C0's closing stage, in ``make signoff-c0``,
       and the closing stage's list of clock pins over 80 ps at SS after its
       incremental route
   * - C2, two baselines
     - The plan built C0 from the RTL and testbench of release 1.1 and
       required A0 and B0 to rebuild equal to release 1.0. Had the RTL of
       the two releases differed, A0 rebuilt from it could not equal release
       1.0, and with no record of the released files the equality could not
       be checked.
     - serious
     - C0 is built from the RTL that A0 and B0 were built from, which
       releases 1.0 and 1.1 share. The DEF and netlist of A0 and of B0 from
       a clean ``make signoff`` are each compared with digests of that
       revision's own files in release 1.0, recorded with the runs.
     - The digest comparison of A0's and B0's DEF and netlist in *Release
       1.2*
   * - C3, figures across the clocks
     - A figure that involves ``clk_csr`` does not shrink with the ``clk``
       period. Counted in ``clk`` cycles, a register read of 3 ``clk`` and 3
       ``clk_csr`` cycles would go from 15.0 to 14.7 ns, a minimum reset of
       12 ``clk`` cycles sized to three ``clk_csr`` periods would last only
       10.9 ns, and a bench at 1.0 ns sees one phase between the clocks where
       C0 has five.
     - minor
     - *Interface of ide_tx* gives C0's register access times and minimum
       reset lengths in ns and ``clk_csr`` cycles, worked out from the RTL
       for every phase and for crossings up to the 909 ps bound. Working them
       out showed that ``rst_n`` must last until an acknowledge already on
       its way to the front end has completed: 10.908 ns (12 ``clk`` cycles)
       on C0, and 12 ``clk`` cycles at 1.0 ns as well, which is more than the
       four cycles given for A0 and B0. The bench runs at the 0.909 ns
       period.
     - The bench and gate-level runs of C0 at ``+period_ns=0.909`` in the
       sign-off of ``signoff/ide_tx_c0.toml``, whose design file sets
       ``clk`` to 0.909 ns, which the bench applies exactly since its
       precision is 100 fs. ``test=resets`` holds ``rst_n`` low for C0's
       minimum from each ``clk`` cycle of a register access (row C5)
   * - C4, starting paths
     - The plan took its starting slacks from A0, timed with 5 ps of hold
       uncertainty and 120 ps of transition. B0's repairs for its own limits
       cost setup slack, so an endpoint at +120 ps in A0 and +60 ps in B0
       fails by 31 ps at 909 ps and is missing from A0's list.
     - minor
     - C0's starting list of paths comes from timing B0's signed-off database
       with C0's clocks and budgets.
     - The timing of B0's database at 0.909 ns in *C0 starting paths*
   * - C5, core reset across a register access
     - A core reset of the four ``clk`` cycles that A0 and B0 were given
       starts after the front end has taken the core's acknowledge of a
       register access into its synchronizer. The reset clears ``ack_q`` but
       ends before the fall of ``req_q`` reaches the core, so the core
       carries the access out again. At 1.0 ns a write of ``SCRATCH`` from
       ``clk`` cycle 3 of the access stays applied although its acknowledge
       came 4.1 ns before any access carried out after the reset could be
       acknowledged, and a read then returns the value from after the
       reset. The old sweep accepted either value of ``SCRATCH`` and waited
       for the clear walk before the next access, so it could not show this.
     - serious
     - The minimum of ``rst_n`` is 12 ``clk`` cycles on every revision, as
       an erratum to the documents released with A0 and B0 (*Interface of
       ide_tx*, Resets). Their RTL and layouts stay as released. The
       interface states the outcomes of a reset during an access exactly
       and gives A0's and B0's access timing.
     - ``test=resets`` (resets across a register access, each reset alone
       and both together, over writes, reads and counter clears) at the
       minimum lengths in the sign-offs of A0 and C0 and from every start of
       ``tb/run.sh``. *Reset length* shows it failing at 4 to 7 cycles at
       1.0 ns and at 4 to 8 at 0.909 ns

Revision D0 review
------------------

The plan of revision D0 was reviewed from the requirements and the plan
alone, working concrete cases through ordinary operation, resets, power-up
and mode changes, and the budgets. D0's handshake under a core reset alone
(at every phase, and with an access carried out as the reset acts), the
released handshake's failure at 4 cycles, the flit and GHASH figures, the
outline and notch arithmetic, C0's budgets and the mask port after a 4-cycle
reset showed no fault. The five faults below are fixed in the plan
(*Specification of ide_tx*, Revision D0). The rows give no results. Each
names the check that settles it, and the run record that it names gives the
result.

.. list-table::
   :header-rows: 1
   :widths: 10 33 8 33 16

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Settled by
   * - D1, both resets at their minimums
     - With only the core's handshake flops kept through the core reset,
       both resets fall together at their minimums (``rst_n`` 4 ``clk``
       cycles, ``rst_csr_n`` 4 ``clk_csr`` cycles) while a write waits in
       ``req_sync``. At the phase of the 1.0 ns bench the core leaves its
       reset at 6.13 ns and carries the write out on that edge, while the
       front end's reset clears ``req_q`` only at 8 ns. The write is applied
       after the core reset that should clear it and is never acknowledged.
       The released handshake does the same at 8.13 ns. B0 with its 12
       cycles is safe here.
     - serious
     - The register-port reset enters ``clk`` through a two-flop
       synchronizer of its own (``u_rst_sync_csr_core``), and the core
       carries out no access while it acts. It acts in the core until the
       fall of ``req_q`` has reached ``req_sync``, with three ``clk`` cycles
       to spare at the minimum length. Each reset then needs only its own
       minimum, alone, together or overlapping in either order.
     - ``make formal-d0``, the handshake proof with each reset asserted at
       any time for at least its minimum, the two overlapping in either
       order (*Handshake proof*). ``test=resets`` of D0's bench
       (``eco/d0/tb.patch``) with ``+core_reset_cycles=4``, each reset
       alone and both together from every ``clk`` cycle of a register
       access, in ``make signoff-d0`` (*D0 bench*)
   * - D2, properties of the proof
     - The proof's first properties failed on any design. An access that
       ``rst_csr_n`` abandons is never acknowledged, so "every access is
       acknowledged once" is false, and with the clocks ticking in any order
       ``clk`` may stop, so no bounded acknowledge holds. Relaxed without
       care, they passed D1's trace.
     - serious
     - The properties are stated by outcome: at most one execution, an
       acknowledge only for an access that was carried out and with that
       execution's data, an abandoned access never acknowledged and never
       carried out after a core reset that overlaps its register-port
       reset, nothing carried out and no rise of ``ack_q`` while the core
       reset acts, and an
       acknowledge within 12 ``clk_csr`` cycles of the later of the access's
       start and the end of the resets. The clocks give 4 or 5 ``clk`` edges
       in each ``clk_csr`` period.
     - ``make formal-released``, expected to fail on the released handshake
       with a 4-cycle core reset, and ``make formal-d0``, which must pass on
       D0's (*Handshake proof*)
   * - D3, power-up with ``clk`` stopped
     - ``clk`` is stopped and ``clk_csr`` runs at power-up. ``ack_q``, which
       the core reset no longer clears, powers up high. The front end
       leaves its reset, takes the first write, sees the stale acknowledge
       and raises ``csr_ack``, though the core never ran.
     - serious
     - Both clocks run while the resets are low, at power-up too. The
       register-port reset (at least 16 ns) then flushes ``req_q``,
       ``u_sync_req`` and ``ack_q``, and no register access starts before
       both resets have ended. *Interface of ide_tx* (Resets) and the
       integration notes (Revision D0) state the rule.
     - The sign-off's gate-level bench of the netlist that ``make eco-d0``
       writes, in ``make signoff-d0``, and the own four-state reset check
       (``make own-reset-xcheck``, both resets at 4 cycles from an
       all-unknown start) on it (*D0 ECO*). D0's RTL bench
       from random and all-ones starts with both resets at their minimums
       (*D0 bench*). ``make formal-d0`` from an
       unconstrained start state (*Handshake proof*)
   * - D4, D0's RTL and bench as copies
     - D0's RTL was to be a file of its own in D0's design file and its
       bench the released bench changed in place. The requirements ask that a change made
       as an ECO leave the frozen design's RTL and scripts as they are, with
       any RTL or test change as a patch in ``eco/`` applied to a copy.
     - minor
     - D0's RTL change and any change to the bench's expected outcomes are
       patches (``eco/d0/rtl.patch``, ``eco/d0/tb.patch``) that ``make
       d0-sources`` applies to copies in ``build/d0``, which D0's design
       file names.
     - ``git diff`` of ``rtl/``, ``tb/``, ``sim/``, ``constraints/`` and
       ``flow/`` from release 1.3 (commit 77bd65a) to D0, which must be
       empty, and D0's sign-off reading the patched copies (*D0 ECO*)
   * - D5, one model of resets
     - The plan's Resets paragraph said each reset is asserted
       asynchronously, while D0, and the released RTL whose scan flops have
       no asynchronous reset, enter reset through two flops. Every reset
       timeline depends on which holds.
     - minor
     - One model on every revision. Each reset enters its domain through
       two flops of its own clock on assertion and on release, and "in
       reset" at the ports means the synchronized reset. On D0
       ``rst_csr_n`` also enters ``clk`` through a pair of its own for the
       core side of the handshake.
     - *Specification of ide_tx* (Resets, and Revision D0) and *Interface
       of ide_tx* (Resets), which count every reset timeline in edges of
       this model. The bench's reset cases, whose windows are counted in
       clock edges the same way (*Reset length*), at 4 cycles in D0's bench
       (*D0 bench*). The handshake proof, which models each reset through
       two flops of its clock (*Handshake proof*)

Revision E0 review
------------------

The plan of revision E0 was reviewed from the requirements and the plan
alone, working concrete cases through the floorplan and the flow in ordinary
operation, at the limits and in mode changes, and against the budgets. The fit
of the eleven macros and of the north edge at A0's aspect, the IR drop with
fewer bump points, the limits against the plan, and the run time and memory
showed no fault beyond the five below. Each is fixed in the plan
(*Specification of ide_tx*, Revision E0). E0 has been placed and globally
routed but not yet routed in detail or signed off, so a row whose check needs
E0's routed database says that it has not run.

.. list-table::
   :header-rows: 1
   :widths: 10 33 8 33 16

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Settled by
   * - E1, size of the notch
     - The plan gave the notch as about 67.1 x 70.4 um from A0's database,
       which is a third of A0's die width by 40% of its height, not the
       database's 66.528 x 69.120 um. Spread evenly on edges of that size,
       the rekey pins move by up to 1.3 um and the mask pins by up to 0.6 um
       against the unchanged AES engine. A0's notch in a die of 30,100 um2 is
       36% of the width by 43% of the height, so the floorplan check, which
       wants a third by 40% within 0.01, fails every E0 database. A notch at
       the proportions (61.8 x 64.9 um) passes the check and the area goal,
       and the AES engine no longer fits.
     - serious
     - The notch is A0's 66.528 x 69.120 um, confirmed from the DEF of run
       a0_r10, and E0 states that it keeps the engine's room, not the
       proportions. With ``IDE_TX_REVISION=e0`` the floorplan check takes
       E0's notch size and compares each mask and rekey pin's layer, size and
       offset from the re-entrant corner with A0's pin table.
     - The floorplan check with E0's figures in *Floorplan and clock-slew
       checks of revision E0*. It passes run e0_t1's floorplan (460 of 460
       notch pins match) and fails a copy of it with the notch at the
       proportions (66.798 x 60.048 um), with 922 failures on the notch, the
       utilization and the notch pins
   * - E2, starting utilization
     - The 30,100 um2 goal needs a start of 55.7% (13,790 um2 of A0's
       synthesized cells and the macros over a notched core of about
       24,760 um2), where the requirements state 46%, and the floorplan check
       fails outside 46 +/- 0.5% except in A0's outline. Below about
       35,040 um2 no outline meets both, and the plan did not say so.
     - serious
     - The plan and the specification state that E0, a derivative, departs
       on purpose from the 46% start and from the notch proportions, which
       describe A0 and B0. E0's floorplan check takes E0's start, 55 to
       57%, and a bounding box of at most 30,100 um2, and E0's limits carry
       the outline goal with its reason.
     - The floorplan check on E0's placed databases, which passes at 55.71%
       on run e0_t1's floorplan, global placement and detailed placement and
       fails A0's floorplan on the box and the start (*Floorplan and
       clock-slew checks of revision E0*). ``make signoff-e0`` runs it on
       E0's final database, which does not exist yet. The README's targets
       table has an E0 column beside A0's, with no E0 figure in it yet
   * - E3, density of the multiplier
     - The plan kept the multiplier near 40%, rising to near 50%. GHASH is
       60% of A0's standard-cell area and already near 57% density in A0's
       centre region. B0's cell area over E0's rows open to ordinary cells
       (about 17,950 um2) averages 60%, and holding GHASH at 50% would push
       the other cells to 86%. Cells and macros come to about 65% of the
       notched core after routing, not 63%.
     - serious
     - The figures are corrected, and each trial outline reports the GHASH
       region's density and its global route's track use by layer.
     - The trial placements and global routes in *E0 floorplan trials*, with
       their congestion maps. GHASH region at 56.4% with no overflow in run
       e0_t1, and at 55.6% with 110 overflows in run e0_t2. Run e0_t3, at
       A0's aspect, is in the same record
   * - E4, the slot and the fallback
     - The area goal alone does not fix a slot, since 185.5 x 162.2 um and
       200.0 x 150.5 um both meet it. The fallback, the smallest outline that
       signs off, can never sign off while the goal is locked.
     - minor
     - The chiplet takes E0's footprint as E0 sets it. If the goal is missed,
       the smallest outline that passes every other check stands, with
       ``die_area_um2`` and its figure in ``signoff/pending``, and the README
       says that E0 is not signed off against its area goal.
     - The integration notes (Revision E0, Footprint), with E0's footprint
       table generated from run e0_t1's floorplan. E0's outline there is
       30,091.3 um2, within the goal, so ``signoff/pending`` holds no entry
       for it. The sign-off of E0's final database has not run
   * - E5, margin at the clock root
     - The plan kept 5 ps under the 90 ps limit at the clock tree's root for
       a later ECO's route, but nothing checked it. The own slew check and
       the sign-off fail only above 90 ps, and B0 and D0 passed at 89.2 and
       89.5 ps.
     - minor
     - E0's own clock-tree slew check fails above 85 ps at any tree pin,
       corner and mode (``CLOCK_SLEW_LIMIT_PS=85`` in ``make signoff-e0``).
     - The own check at SS, TT and FF in ``func``, ``shift`` and
       ``capture`` on E0's final database, and once on a bad input, B0's
       final database, whose root at 89.2 ps (SS) fails at 85 ps in every
       mode and passes with the limit unset (run a0_r10's B0, *Floorplan and
       clock-slew checks of revision E0*). E0 has no routed database yet.
