Known weaknesses of ide_tx
==========================

Revisions A0, B0, C0 and D0 each give SIGNOFF PASS, and E0 is not yet signed off. The points below are what
their sign-offs and the flow that builds them still leave open. Where a record
shows a point, its title is given in italics.

Revision D0
-----------

- D0 is laid out anew from its RTL in A0's outline (run d0_r3), no longer
  B0's database with an ECO. The logged bits and their range clears add about
  3,800 cells, so synthesis gives 67,702 cells, 47.32% of the notched core,
  against the 46% from which A0's outline was sized.
- The ECO scripts of run d0_r1 (``eco/d0/eco_d0.mk``, ``eco_d0.tcl``,
  ``synth_eco.tcl``, ``net_names.tcl``, ``wires.py``, ``eco_picture.py``) no
  longer build anything. They run at commit 0977f0d, on B0's database.
- D0's ready outputs are an AND of a flop and the synchronized core reset. In
  the scan modes that reset follows ``rst_n``, so each ready output has a path
  from the ``rst_n`` pin, which the scan modes time like any port-to-port
  path. The bench's reset-edge check is off in test mode, and it does not
  judge the valid outputs or ``ing_new_ready``, which may fall on the edge on
  which the reset acts.
- The flow gives ``scan_en`` two core cycles from its functional input delay
  (1.6 ns). The sign-off's scan modes hold it to the tester's window
  (2.25 ns from its latest arrival), so the flow is the stricter of the two.
- On D0 an access that the front end has taken can be dropped, never carried
  out and never acknowledged, when the register-port reset alone reaches the
  core first. On B0 the core carried such an access out. The interface allows
  both outcomes on D0 (*Interface of ide_tx*, Resets on revision D0), and
  D0's bench patch loosens the released bench's check for that case
  (*D0 bench*).
- The sign-off's mutant draw on D0's present RTL puts five of its 30 mutants
  into the range clears of the logged bits. With the acknowledgement's clear,
  an earlier lap's bits no longer reach a jump, so ``replay_sweep`` stopped
  catching the jump's mutants, and ``replay_window_sweep`` (inside
  ``replay``) was added for both clears. It catches all five (29 of 30 caught,
  control 18 of 20, in the sign-off's mutant check on the sources at the
  commit that added it). The counter-log bit 18 mutant survives, as on A0
  (Released revisions below).
- The handshake proof models crossings without delay inside a clock period
  and synchronizers without metastability beyond two flops, and leaves out
  the scan modes, a stopped clock and the netlist. On the released RTL it
  fails first on an access carried out on the edge at which the core reset
  acts (``rdata_q`` is loaded there), a few steps ahead of the second execution
  that the plan expected. ``no_second_execution`` alone fails as expected. It
  found no stale acknowledge on the released RTL, and proved that none can
  occur in its zero-delay model, so the late acknowledge that the erratum
  describes rests on the crossing delays (*Handshake proof*).

Revision E0
-----------

- E0 builds D0's repaired RTL, whose logged bits raise E0's starting
  utilization from 55.71% (run e0_t1) to 57.44% in the same outline. The
  floorplan check's band for E0 was widened from 55 to 57% to 55 to 58% for
  that, and no E0 layout at the new start has been routed.
- E0 is not signed off. Its flow ran from synthesis to a routed GDS with 0
  routing violations (run e0_t1), but the closing stage (``make eco-e0``),
  ``make signoff-e0``, its own checks on the closed database and ``make
  views-e0`` have not run, so it has no sign-off figures and no hand-off
  views (*E0 floorplan trials*).
- Only the outline was tried at three widths. The rekey channel (8 um), the
  pair channels (10 um) and the state band's place were set once and changed
  only where a trial needed it, so a narrower die with another band
  arrangement has not been tried.
- E0 creates no placement region, so the hold line lies south of the centre
  rather than in a strip along the south edge, and GHASH reaches up to the
  state band (run e0_t1's unit picture).
- ``scripts/own/targets.tcl`` prints A0's 46% as the starting-utilization
  target beside E0's own start. The line does not judge, and the floorplan
  check holds E0 to 55 to 58%.
- For E0 the floorplan check follows a scan chain through up to 31 buffers a
  hop, where it follows 5 for A0, since E0's placement put up to 17 repair
  buffers between a north scan port and its chain. Its notch obstruction test
  cannot tell the flow's obstructions from those that OpenROAD adds for a
  notched die (*Floorplan and clock-slew checks of revision E0*).

Released revisions A0, B0 and C0
--------------------------------

- A0's, B0's and C0's release runs and own checks ran at commits 19dbb19 and
  b658330, before the last commits of release 1.4, which change only D0's
  files, the records and the README.
- The minimum low time of ``rst_n`` on A0 and B0 is 12 ``clk`` cycles, not the
  four that their released documents gave (*Interface of ide_tx*, Resets,
  erratum). A shorter core reset during a register access can leave a write
  applied that the reset should clear, clear a counter again after the
  reset, or answer a read with the value from after the reset through an
  acknowledge that came too early for that (*Reset length*).
  The released parts are unchanged and nothing in them detects a short
  reset, so the longer reset rests on the chip's reset controller. The bench
  shows the hazard from 4 to 7 cycles at 1.0 ns and from 4 to 8 at 0.909 ns
  with its zero-delay crossings, and passes from 8 and 9.
  Revision D0 takes the hazard out of the design and needs 4 cycles.
- A0, B0 and C0 carry two faults that D0 mends (*Interface of ide_tx*,
  Resets, and Replay and acknowledgement). Their ready outputs are flops that
  the core reset clears on the edge on which it acts, so a beat, retry, mask
  response or rekey can still be taken on that edge and is lost. A mask
  response taken then is neither paired nor counted as stray. A replayed flit
  whose number a sequence jump skipped, or whose number an acknowledgement
  took out of the window before a new flit behind ``next`` let the window wrap
  over it again, is sent with the counter, stream, position and tag that the
  logs hold from an earlier flit of that number,
  or, when that flit closed an aggregate and its tag-written bit has since
  been cleared, its trailer waits in ingress until the next core reset. D0
  gates every ready and its transfer with the synchronized reset, and
  discards such a replay whole and counts it in ``RPL_DROP``.
- The scan modes of A0, B0 and C0 hold ``scan_en`` by case analysis, so no
  path from it to an SE pin is timed in their sign-offs, and the flow gave it
  five core cycles from its functional input delay, about twice the tester's
  window. Their databases were not rebuilt for ``make d0-scan-enable``, so
  there is no figure, and each revision has a row in ``signoff/pending``.
- B0's clock-tree root input ``clkbuf_0_clk/A`` is at 89.2 ps at SS against
  the 90 ps limit, read the same by the sign-off and by
  ``scripts/own/targets.tcl`` (*Clock-tree slews with the routed wires*).
  B0 is frozen, so the margin stays as it is.
- In ``func`` the sign-off times the scan-in wire of chain 6 (``scan_in[6]`` to
  ``u_egress.spare_q[0]/SI``) at 909 ps against a 364 ps budget, although
  ``scan_en`` holds that path off. It is C0's worst setup path (+20.0 ps).
- Three mutants survive the sign-off's bench within the bars. The counter-log
  write of counter bit 18 shows only on a counter above 2^18, because the
  interface never loads a starting counter. The run ``long_counter`` takes one
  stream there in 65,536 rekey rounds (2.03 million cycles, 25 s from zeros)
  and catches that mutant, but it is too long for the sign-off's list, which
  every mutant repeats, so only ``make bench`` runs it. The rekey port's reset
  state acts only in the first cycle after reset, inside the 128-cycle clear
  walk, so no output changes. The framer's registered rekey-stream match only
  lets a held beat 0 of an unkeyed stream leave one cycle earlier, which the
  interface allows. The retry controller's full-flag mutant is caught by
  test=replay since commit 61b4cfb.
- The grid review (*Design review*, G1 to G18) leaves open the bump and pad
  assumptions, the corner of the IR limit and current density.

Flow and repair stages
----------------------

- The flow no longer buffers the clock port's wire after the tree, and builds
  the tree to 80 ps at SS only, so its routed database carries a 200 ps edge at
  the tree's root, slow SRAM clock buffer inputs and a few register clock pins
  over 60 ps at TT. The a0 stage mends them with 13 clock buffers, which costs
  it a route of the whole block. The flow should do that itself before its
  detailed route, as C0's flow files now do (*Run c0_r1*).
- Stage b0 routes incrementally once the wires that ``eco/access_risk.py``
  lists are dropped (2,834 nets on runs a0_r7 and a0_r8). The list follows
  the router's source and the two pins that stopped it before, and both runs
  routed the same database without a stop, but that does not show that
  nothing else can stop it. A
  stop still falls back to a route of the whole block. Stage a0 still routes
  the whole block (54 min).
- B0's first round leaves a few edges over 90 ps on wires that it did not
  touch: a wire that B0 adds beside one couples 3.7 to 5.1 fF onto it, which
  its estimates before the route cannot foresee (*Run a0_r8*). Flavor swaps
  of the drivers mend these four. A miss that a swap cannot mend needs the
  second round's route, about an hour.
- B0's second round, run to the end once on run a0_r8's first-round result
  with its flavor swaps taken back (*Release 1.1*), mended the five edges
  over 90 ps with five buffers and one resize and routed 2,753 nets clean in
  69 minutes at eight threads (31.8 GB), but its route pushed the tree's
  root input ``clkbuf_0_clk/A`` from 89.3 to 90.3 ps at SS, and its sign-off
  fails electrical there by 0.3 ps. Nothing after the route can mend that
  pin, since the flavor swaps leave clock cells alone. The delivered B0 never
  ran that route and is unaffected. A next revision should leave the clock
  root's wire margin under 90 ps.
- ``make signoff`` from a clean checkout took 5 h 35 min on run a0_r8, alone
  on the machine (flow 2 h 14 min, a0 stage 70 min, B0 81 min, sign-offs 51
  min side by side), and 6 h 5 min on run a0_r9, which shared it, over the
  five hours aimed at. Stage a0's route of the whole block (57 min) is the
  largest step that an incremental route could shorten. Run a0_r10 took
  2 h 45 min on a later, faster machine (*Run a0_r10 and D0's clean
  sign-off*).
- ``signoff run`` takes the flow's build folder from ``[vars] run`` and the final
  database's folder from ``layout``: ``make signoff`` builds the run ``ide_tx``,
  ``-D run=a0_r4`` names another run, and ``-D layout=flow/ide_tx`` judges the
  flow's own database in place of the a0 stage's.
