Design review
=============

The plan of the slice was reviewed before design work by reviewers who had
only the requirements and the plan, and who worked concrete cases through it.
A second reading of the plan against the requirements followed. Each finding
below has its fix in the specification and a test or run that covers it. The
bench runs are named by their plusargs (see the testbench section of the
README).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A word is read and captured and its first half used. The next word is
       read in the cycle in which the stall is sampled high, and a single
       capture register loads it over the unused second half. With the other
       delay parity a frozen half-word register loses both halves.
     - serious
     - Two 128-bit capture registers loaded by alternate reads, and a
       half-word select that moves only at transfer edges.
     - bench runs ``test=stalls,d1=77,d2=64`` and ``test=stalls,d1=64,d2=99``
       (stalls of 1 and many cycles at every phase against the reads, odd and
       even delays)
   * - R2
     - The kit's SRAM model ORs each write into an array that starts unknown,
       so zeros read back as X and old ones leak into new data.
     - serious
     - Our own model (overwrite, old word in a write cycle, X without chip
       enable), used in every simulation and named as the macro's model.
     - SRAM model test (tb/fakeram_model_tb.sv); ``test=workload500`` runs past
       512 cycles so the pointers wrap
   * - R3
     - The decoders hold the stall while ``rst_n`` pulses. The gated clocks
       are off, so control state keeps its old values.
     - serious
     - Every clock gate whose registers take the core reset is opened by the
       synchronized reset itself. The stall copies follow the port in reset
       too, so the first edge after a core reset is a transfer only if the
       stall was low at the edge before.
     - bench run ``test=resets`` (core reset with the stall held high across
       it until the ring has sent the set again, and a frame start on the port
       at the first edge after the reset); the four-state reset check
       (tests/reset_x) with the stall high
   * - R4
     - The new scale reaches the active set one cycle late and the table two
       cycles late, so the frame-start symbol is demapped with the old bias.
     - serious
     - Table path and sample path of equal depth at every level, with the
       builders loading at the lanes' product edge.
     - bench runs ``test=frames`` and ``test=mixed`` (every symbol of every
       lane at every level compared, frame starts with new scales and priors)
   * - R5
     - After a reset the stages read words written before it (or never
       written), so stale valid and frame-start bits reach the outputs and
       pop sets.
     - serious
     - Each stage drains after every core reset as after a latency change.
     - bench runs ``test=resets`` and ``test=restore``; the four-state reset
       check
   * - R6
     - A latency change drops frames but keeps their queued sets, or lets old
       frame-start bits pop the new entry early.
     - serious
     - On a drain the queue keeps only entries of the frame that made the
       change and later ones; stored frame-start and flag bits are masked
       with valid.
     - bench run ``test=latency``
   * - R7
     - With a toggle handshake a core reset alone restores the programmed
       latencies only after an odd number of updates, and a ring reset during
       a transfer cancels or delivers it by parity.
     - serious
     - Four-phase level handshake whose idle state is the reset state, a
       ``want`` level after a core reset, a shadow that the ring reset keeps,
       outputs invalid until the core holds a set.
     - bench runs ``test=resets``, ``test=reset_sweep`` and ``test=restore``
   * - R8
     - Ignoring frame starts near the previous one demaps a frame with a new
       scale using the old one.
     - serious
     - The scale travels with the samples, only parameter sets are queued,
       frames are at least two transfers long.
     - bench run ``test=frames``
   * - R9
     - At 9 or 10 lanes stage 2 needs more than its 128-bit word.
     - minor
     - LANES is chosen in 6 to 8.
     - first synthesis and the sizing decision in runs/
   * - R10
     - A core status bit kept in the ring's status byte is set by a core
       event and cleared by the ring reset with no crossing of its own.
     - minor
     - Core status stays in the core and is sampled at ``ring_capture``
       through synchronizers; only ``rst_n`` clears it.
     - bench run ``test=resets``
   * - R11
     - The plan listed only the capture registers as clocked in a stall, so a
       stall could never end, and four stall copies for three regions.
     - minor
     - The ungated registers are listed in the specification, and the fourth
       copy serves the controller and the SRAM enables.
     - placed-design check of ungated stall copies; stall path timing in
       every mode and corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a core reset the ring re-sends the old shadow and the core
       acknowledges only at a frame start, so an update with a new latency is
       refused and the first frame runs at the old latency.
     - serious
     - The core copies a requested set into a pending register and
       acknowledges at once. The pending set applies at the next frame start
       with room in the queues, and a newer set replaces it.
     - bench runs ``test=restore`` and ``test=set_in_stall``
   * - S2
     - A latency change of stage 2 taken at the input leaves the tail of an
       older frame in stage 2 without its frame start, so it leaves with the
       previous frame's scale.
     - serious
     - D2 travels with the set through the stage-1 queue, and stage 2
       switches and drains when the frame start that carries the set is
       written into it. Decoder 2 switches at that frame.
     - bench run ``test=latency``
   * - S3
     - The shadow's valid flag has no reset that fits. Cleared by the ring
       reset, a later core reset gets nothing back. Kept, it starts random at
       power-up and can deliver random parameters.
     - serious
     - The flag is cleared only while both resets are asserted, with
       ``rst_n`` synchronized into ``ring_clk``. Power-up needs the overlap,
       whose minimum length the specification gives.
     - bench runs ``test=reset_sweep`` and ``test=restore``
   * - S4
     - An asynchronous assertion of the ring reset close to a ``ring_clk``
       edge lets part of the shadow load and part hold, which gives a mixed
       set in range.
     - serious
     - Both resets are synchronized for assertion as well as release, and no
       flip-flop has an asynchronous clear.
     - structure and crossings checks of sign-off (reset scheme); bench run
       ``test=reset_sweep``

Review of the status crossing (release 1.1)
-------------------------------------------

Before the RTL patch of release 1.1, its requirements, the new specification
text (sections Resets and Status crossing, and the interface's register ring)
and the register-level design of the crossing went to a review that worked
cases edge by edge. Its findings on the first revision are C1 to C6. The fixed
revision went through a second review, whose findings are D1 and D2. The
second review also ran the crossing's modules in a four-state simulation of
its own, which is not part of the project.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The core cut its request when it saw both resets, while the ring
       judged both resets on its own clock. A core reset of 4 ``clk`` cycles
       inside a ring reset cut a request that the ring had already seen; the
       core then took the stale acknowledge for its next request, whose error
       was lost, and a later clear in the ring wiped the only arrival.
     - serious
     - The request has no reset and falls only at the acknowledge. The ring
       holds the acknowledge up while it sees both resets, which takes the
       request down, empties the crossing and sets the request at power-up.
     - bench run ``test=reset_sweep,seed=16`` (core resets of 4 cycles
       inside a ring reset and at its end, seen by the ring at one edge or
       at none, and overlaps of 1 to 3 ``ring_clk`` cycles, with errors
       before and after; 222 cases)
   * - C2
     - ``fs_close`` cleared only by both resets together, where release 1.0
       cleared it with ``rst_n``: an error before a core reset alone still
       read 1 after it.
     - moderate
     - After a core reset the core sends a clear through the crossing ahead
       of later errors, with a data bit held under the request, so ``rst_n``
       still clears ``fs_close``, with the crossing's delay.
     - bench run ``test=resets,seed=15`` (``rst_n`` alone with ``fs_close`` at
       0 and at 1: a capture in the first ``ring_clk`` cycle reads the old
       value, one 14 cycles later reads 0); a copy of the RTL without the
       clear fails it
   * - C3
     - With both resets and ``rst_n`` released first, an error taken after
       the core left its reset reads 1 after the ring reset, which the
       interface's rows denied.
     - minor
     - The rows name that case.
     - bench run ``test=reset_sweep,seed=16`` (12 cases of the core released
       first with an error while the ring is still in reset)
   * - C4
     - The interface stated ``fs_close`` rules that cannot be checked at the
       ports (an error read by exactly one capture, with no lower bound).
     - moderate
     - The specification gives two rules checkable at the ports:
       completeness within 13 R + 8 T and soundness with a lower bound of
       3 R + T.
     - the bench's status checker, in every run
   * - C5
     - The sections Stall distribution and Frame starts still described
       release 1.0.
     - minor
     - Both sections updated.
     - reading of the specification
   * - C6
     - The acknowledge's synchronizer and the new data bit had no bound in the
       constraints, and the sign-off crossing list named a register that no
       longer crosses.
     - minor
     - The patched constraints bound both, and the ECO's configuration lists
       ``u_ctrl.fs_request``, ``u_ring.fs_acknowledge`` and, as qualified
       data, ``u_ctrl.fs_clear``.
     - sign-off's constrained, exceptions and crossings checks on the ECO
   * - D1
     - With the acknowledge forced for one edge only (the ring sees both
       resets at a single edge), a request that the synchronizer took at
       that edge arrived after the core had retired it. From then on every
       acknowledge was one request late: one error was lost, another read
       twice, and the ring read the next request's data bit.
     - serious
     - The acknowledge stays up one edge after the ring last sees both
       resets (``u_ring.fs_flush``), so the synchronizer has passed such a
       request before the acknowledge falls.
     - bench run ``test=reset_sweep,seed=16`` (198 cases with both resets
       seen at a single ``ring_clk`` edge, errors raising requests in each
       ``clk`` cycle of the ring cycles before it and the first error after
       the reset in each ``clk`` cycle after it); a copy of the RTL without
       ``u_ring.fs_flush`` fails 13 of them
   * - D2
     - The interface still said that a capture reads every error that no
       capture has read yet, which the ports cannot show.
     - minor
     - The interface states the specification's two rules for ``fs_close``,
       whose event is the arrival in the ring.
     - the bench's status checker, in every run

Review of the floorplan (release 2.0)
-------------------------------------

Release 2.0 changes the floorplan plan: a region table with an area budget
per region, the places of the SRAM pairs, spare-cell clusters and decap cells.
Before its layout the requirements and the new floorplan text (sections
Regions, Spare cells and Decoupling of the specification, in their first
form) went to a review that recomputed the budgets and worked cases through
them. Its findings are F1 to F13.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The text said that the dynamic droop rests on the derivation, but by
       the derivation's own one-cycle model the planned 50 pF and the cells'
       own 28.7 pF give 416 mV of droop against a budget of 35 mV, and the
       50 pF followed from no step of it (it was half the free area).
     - serious
     - The section now says plainly that on-die capacitance cannot hold one
       cycle's charge within the budget, gives the share that it holds and
       the share that the grid and bumps must deliver within the cycle, and
       lists the dynamic droop as not analysed. The decap total is stated as
       a fill choice with its reason (the free area kept for later changes).
     - ``make decap-budget`` on the sign-off run of record (run r23); the
       README's open items
   * - F2
     - The cells' own decoupling (28.7 pF) was less than the capacitance
       that the logic's power charges every cycle (25.18 mW / (V^2 f) =
       46.7 pF), so it could not also be the idle two thirds of the total.
     - minor
     - The idle share is now applied to the whole supply capacitance of the
       cells (measured, inputs at a rail, which holds their pin capacitance)
       and to the wire capacitance of the extraction.
     - ``make decap-budget`` (run r23)
   * - F3
     - The inputs were off: the free area holds 104.8 pF of DECAPx10 rather
       than 95 pF, the SRAMs' share of the charge was left out of the total,
       and the droop budget did not say at which corner's supply it counts.
     - minor
     - The budget gives the logic, the SRAMs (estimates) and the sum, counts
       the droop against the typical supply at which sign-off computes the
       power, and takes the decap area from the cells actually placed.
     - ``make decap-budget`` (run r23)
   * - F4
     - Decap placement guided by the static drop to the bumps follows the
       bump map, not the switching density, and the SRAMs' power would draw
       decaps into the bands kept for the SRAMs' hold buffers.
     - minor
     - The drop analysis that guides insertion is fed over the whole top
       layer, so that it follows the local current, and decaps in the SRAM
       hold bands are taken out after insertion.
     - run r22 (decaps by region, none in a hold band); the placement
       picture of run r23
   * - F5
     - Decaps inserted before detailed routing take sites that later repairs
       and antenna diodes need, near the densest logic.
     - minor
     - No repair runs between decap insertion and detailed routing, and the
       kit needs no antenna diodes. About half of the free area is left
       without decaps, and the hold stage on the routed layout places its
       buffers there. A later change takes out decaps where it needs sites,
       since they carry no logic. Decaps block M1 only, and signals route
       from M2.
     - run r23: detailed routing with 0 violations, the routed hold stage
       placed its buffers
   * - F6
     - The block utilization was not stated with its definition, and taps
       were in no line of the table.
     - minor
     - The specification defines utilization (cells with scan twins, taps
       and SRAMs over the L-shaped core, spares and decaps apart) and gives
       the figures at the floorplan, at placement and routed, with and
       without spares.
     - ``make check-floorplan`` and ``make check-final`` (run r23)
   * - F7
     - The text argued that both levels cost the same distance wherever they
       go, which is false: level 3 moves about 13,600 bit-um across regions
       in the south-west against 3,100 in the south-east. The latency that
       the transport takes was not counted.
     - minor
     - The choice rests on the measured trials alone, with the overflow given
       beside the wire. The level-3 transport is counted by the bench's
       latency figure, 5 cycles from the level-2 decision to its LLR against
       the requirement's 7.
     - ``make region-trials`` (run r21); bench figure
       ``bench_latency_l3_cycles`` (run r23)
   * - F8
     - The shares of the region table used the die's quarters, not the
       core's, and the figure of 81% for the earlier plan did not follow
       from the unit areas.
     - minor
     - The table now gives the areas of the layout of record against the
       core of each quarter (5,112.5, 4,919.5 and 5,038.5 um2).
     - run r23
   * - F9
     - A spare flop with its clock tied low is an unclocked register, and the
       plan did not say how a new register is made from one.
     - minor
     - The layout's constraint check allows the spare flops' clock pins as
       the only unclocked register pins, and fails on any other. The
       specification gives the recipe for a new register.
     - ``make check-place-selftest`` (a functional register without a clock
       fails), run r23
   * - F10
     - The reach of a spare cluster was given without its measure, on grid
       cells of the wrong size; measured along the routes it reaches 25 um.
     - minor
     - The specification states the grid cells (22.33 x 28.08 and
       22.87 x 27.54 um), the straight-line limit of 20 um that the check
       applies and the routed distance that it allows.
     - ``make check-final`` (run r23)
   * - F11
     - The stage-1 pair's read side was said to face the inner corner, which
       holds for the east SRAM only; the west one faces west.
     - minor
     - Sentence corrected; the read paths of both SRAMs are timed by
       sign-off and keep hundreds of ps.
     - sign-off timing (run r23)
   * - F12
     - Four stall copies for three regions, without saying which copy serves
       the SRAM enables and pointers.
     - minor
     - The fourth copy serves the controller's pointers and the SRAM enables,
       as section Stall states; the floorplan text now says so.
     - ``make stall-report`` (run r23)
   * - F13
     - The threshold of spares, ties, taps and decaps was not stated, and
       counted as cells they would dilute the SLVT share.
     - minor
     - All are LVT, and the SLVT share counts logic cells only, without
       fill, decaps, taps and spares.
     - ``make check-final`` (run r23)

Review of release 1.1
---------------------

Release 1.1 was read as landed: the README, the ECO script and its
configuration, runs r19 and r20, the review of the status crossing above,
the floorplan section of the specification and both pictures. Its findings
on the region table, spares and decoupling are those that release 2.0
answers with the review of the floorplan above. The others are G1 to G3, and
G4 is what the proof written for G2 found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The records of runs r19 and r20 quoted the equivalence checker's own
       verdict line with the checker's name.
     - minor
     - The records give the result in the project's words; the tools' own
       lines stay in tools/.
     - records r19 and r20
   * - G2
     - An error lost at the ``clk`` edge that raises a status request and an
       error merged into that request look the same at the ports, so the
       bench could not tell a design that loses it.
     - moderate
     - A formal property over both clocks follows one chosen error to the
       arrival that sets the ring's bit; its self-test runs it on a copy of
       the controller that loses such an error and must fail.
     - ``make formal-status`` and ``make formal-status-selftest``, in CI
       (run r22)
   * - G3
     - The README had grown into a release history.
     - minor
     - The README keeps the design, its picture, the release and its run,
       the targets against results, what is open, how to run and the tools;
       the history is in the release notes.
     - README of release 2.0
   * - G4
     - Found by the proof of G2 on harness copies without its clock and
       reset assumptions: with ``clk`` at two edges per ``ring_clk`` cycle a
       reset overlap shorter than 4 ``ring_clk`` cycles loses an error taken
       after the core reset, and at power-up with ``clk`` slower than
       ``ring_clk`` a stale request's acknowledge retires the core's first
       request before the ring samples it.
     - moderate
     - Release 2.0 required ``clk`` at least three times as fast as
       ``ring_clk`` and running during the power-up reset. Release 2.1 removes
       both conditions: the ring's acknowledge follows the synchronized
       request alone, so it never rises for a request that the ring has not
       taken (specification, section Status crossing), made in metal from one
       spare inverter.
     - ``make eco-formal-status`` (proof over free clocks) and
       ``make eco-formal-status-selftest`` (release 2.0's ring fails it);
       bench runs ``short_overlap`` and ``slow_start``, which fail on release
       2.0's RTL (``make eco-on-2.0``); all in CI

Review of release 2.1's status crossing
---------------------------------------

Release 2.1's change was reviewed before the patch, against the requirements
and the change's text alone (the specification's sections Resets, Ring
crossing, Status crossing and Verification, the interface's register ring and
the RTL difference). Every order and overlap of the resets was worked, with
``clk`` stopping and starting, ``ring_clk`` stopping, ratios from a quarter to
eleven and beyond, an error at the edge that raises a request, and captures
in the first cycle after each reset. The review used the two-clock proof with
synchronizers that may take a change one edge late, a proof of the shadow
handshake, and simulations of both crossings. It found H1 to H7. H1 and H2 are
fixed by a longer power-up reset, which the patched proofs assume; H3 and H4
are weaknesses of the shadow handshake from release 1.0, which release 2.1
does not change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - With the power-up reset as first written for release 2.1 (4 ``clk``
       edges, then 4 ``ring_clk`` edges) and a synchronizer that takes a
       change at its third edge, a stale acknowledge from the random
       power-up state retires the core's clear, and one handshake out of
       step the first error after the reset is lost.
     - moderate
     - The power-up reset is two rounds of 4 ``clk`` edges and 4 ``ring_clk``
       edges (specification, section Status crossing). The proof models
       synchronizers that resolve late and proves the crossing at that length.
     - ``make eco-formal-status``; its self-test with one round must fail
       (``make eco-formal-status-selftest``)
   * - H2
     - The same power-up case in the shadow handshake: the request
       synchronizer shows the random power-up request after the core leaves
       its reset, and the core copies a set that the ring never took, with
       random priors and unclamped latencies.
     - moderate
     - The same two-round power-up reset.
     - the shadow handshake's proof (tests/formal/ring_crossing.sv) in
       ``make eco-formal-status``, and its one-round self-test
   * - H3
     - A ring reset alone during a transfer clears the ring's request while
       the core's synchronizer still holds it. At ``clk`` half as fast as
       ``ring_clk`` or slower, the update after the reset is accepted and then
       retired by the old acknowledge, so the core keeps the old set; with
       ``clk`` stopped during the ring reset, the core can copy the shadow
       within a cycle of the ring writing it.
     - moderate
     - Release 2.2: neither reset touches the request or the acknowledge, so
       a transfer goes on through a reset of either domain and the usage rule
       of release 2.1 is gone (specification, section Ring crossing).
     - the shadow handshake's proof (``make eco22-formal``) and its self-test
       on release 2.1's handshake, which fails on the update lost
       (``make eco22-formal-selftest``); bench runs ``ring_reset_sweep`` and
       ``clk_stop_sweep``, which fail on release 2.1's RTL (``make
       eco22-on-2.1``); the ring crossing's simulation with the ring reset
       alone and with both, which fails on release 2.1's RTL with torn copies
       (``make eco22-ring-sim-on-2.1``) and passes on 2.2's
   * - H4
     - A core reset alone during a transfer clears the core's acknowledge, so
       the ring reports idle while the request is still in the core's
       synchronizer; at two to three ``clk`` edges a ``ring_clk`` cycle the
       core can copy the shadow as the ring writes a new set.
     - moderate
     - Release 2.2, as H3: the acknowledge follows the synchronized request in
       the core reset too, and only the copy is masked there.
     - the same proof, and its self-test on release 2.1's handshake with the
       core reset alone after the power-up reset (``release21_core``), which
       fails on the stable copy; the ring crossing's simulation with the core
       reset alone, which fails on release 2.1's RTL with torn copies
       (``make eco22-ring-sim-on-2.1``) and passes on 2.2's. Bench run
       ``core_reset_sweep`` passes on release 2.1's RTL, since its data
       checker cannot see a torn copy in a zero-delay simulation
   * - H5
     - The status handshake's registers have no reset, so in a four-state
       simulation that starts them unknown they stay unknown, and
       ``fs_close`` reads X after the first error. Release 2.0's hold forced
       them to known values. From release 2.2 the shadow handshake's request,
       acknowledge and synchronizers have no reset either, so the core's set
       reads X too.
     - moderate
     - Open. No reset was found that gives these registers a value without
       letting one domain act on the other's older view: each tried in the
       review of release 2.2 fails (rows J8 and J9). Release 2.2
       states the rule for a four-state simulation instead: hold the thirteen
       registers at 0 through the first round of the power-up reset
       (specification, section Ring crossing; integration notes).
     - open (README); release 2.2's reset check holds them so and must fail
       without it (``make eco22-reset-check-selftest``)
   * - H6
     - The interface gave the status latency as 3 to 14 ``ring_clk`` cycles,
       which holds only for ``clk`` well above ``ring_clk``; at a ratio of a
       half the first capture reading 1 came 15.9 cycles after the error.
     - minor
     - The interface gives the bounds as 3 R + T and 13 R + 8 T, as the
       specification does.
     - the bench's status checker, which judges every capture by these
       bounds, also in run ``short_overlap``
   * - H7
     - The interface said that an error on its way when both resets come is
       dropped, but with a slow ``clk`` its request can rise before the core
       enters its reset and arrive after the ring has left its own.
     - minor
     - The interface's rows on both resets and on a capture right after them
       now allow that arrival.
     - the proof's property that the bit reads 1 only after an error, and
       the bench's soundness rule

Review of release 2.2's ring crossing
-------------------------------------

Release 2.2's change was reviewed before the patch, against the requirements
and the change's text alone (its RTL difference, the specified outcome of each
reset at every point of a transfer, and the rule for a four-state
simulation). Every reset alone at every ``clk`` and ``ring_clk`` edge of a
transfer was worked, with ``clk`` stopping and starting inside a reset,
``ring_clk`` stopping, ratios below 1 to 11 and beyond, an update in the first
cycle after each reset, synchronizers that resolve one edge late, both resets
in any order and overlap, and the power-up reset from a random state. The
review wrote its own proofs of the outcomes on free clocks and ran the status
crossing's proofs again. It found no fault in the change and J3 to J11 in its
text, its proof and the notes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - None found in the shadow handshake: no copy is torn, whenever the ring
       is idle the core's request stages and acknowledge are low, a quiet
       handshake with a valid shadow leaves the core with the last accepted
       set, and nothing random is copied after the power-up reset, with every
       low period of a reset at its minimum length or longer.
     - none
     -
     - the review's own proofs; ``make eco22-formal``
   * - J2
     - None found in the status crossing on the patched RTL: G4, H1 and H2
       stay closed, and one power-up round still fails the shadow handshake.
     - none
     -
     - ``make eco22-formal`` and ``make eco22-formal-selftest``
   * - J3
     - The change's text gave the return to idle as 8 ``ring_clk`` and 8
       ``clk`` cycles. At equal clocks that alternate, with synchronizers
       that resolve at their second edge, the ring sees the acknowledge low
       only at its tenth edge.
     - minor
     - The specification gives 8 T + 7 R, the edges of each side counted
       after the other's (section Ring crossing).
     - the review's bound check; the idle proof counts the turns the same way
   * - J4
     - The text said one power-up round fails only with a synchronizer that
       resolves late. It fails without one too: a random state with the
       shadow's valid flag and ``want`` seen lets the ring start a transfer of
       its random shadow before its reset synchronizer has taken the reset.
     - minor
     - The specification states both causes. The two-round rule stands.
     - ``ring_crossing:powerup`` in ``make eco22-formal-selftest``
   * - J5
     - The core holds ``want`` high through its reset, so the ring sends its
       shadow again each time it goes idle, and a ``ring_update`` then is
       refused unless it falls in the idle cycle between two such transfers.
       No row of the interface said so.
     - minor
     - The specification and the interface give that outcome, which is
       within the rule (refused set, or applied after the reset).
     - the review's covers of both outcomes
   * - J6
     - Release 2.2's proof flagged a write of the shadow only while the core
       held an unacknowledged request, so it would miss a write just after
       the copy edge.
     - minor
     - The proof flags a write whenever the core's request synchronizer or
       its acknowledge is high.
     - ``make eco22-formal``; release 2.1's handshake still fails it
   * - J7
     - The proofs' reset lengths counted only at edges of their own clock, so
       a reset pin could rise and fall between two edges and start a shorter
       reset. A pass still stands, but a counterexample that must fail could
       rest on such a reset.
     - minor
     - The shadow handshake's proof restarts the count as soon as the pin is
       high; every self-test still fails with resets of full length.
     - ``make eco22-formal-selftest``
   * - J8
     - No reset gives the shadow handshake's registers a value without a cut:
       a request cleared while the ring sees both resets lets a stale
       acknowledge drop the next update (the ring takes it at the end of the
       overlap, the core copies the cleared one); adding a clear of the
       acknowledge while the core sees both does not help, since the core's
       view ends with its own reset; an asynchronous clear of all six while
       both pins are low leaves the synchronizers set after a short overlap,
       and the core keeps a set copied one step after the ring wrote it; a
       request cleared by the ring reset alone is H3, and an acknowledge
       cleared by the core reset alone is H4.
     - none (H5 stays open)
     - No reset; the four-state rule of section Ring crossing.
     - ``ring_crossing:both_reset`` and ``ring_crossing:ack_forced`` in
       ``make eco22-formal-selftest``, and the review's proofs of the other
       candidates
   * - J9
     - No reset does so for the status handshake either: a request cleared
       while the core sees both resets, or by the core reset alone, lets the
       acknowledge of the clear retire the first error before the ring takes
       it, as in G4.
     - none (H5 stays open)
     - No reset.
     - the review's proofs
   * - J10
     - Two comments of the patched RTL described earlier releases: the ring's
       shadow spoke of a transfer cut by a ring reset, and the controller of
       the ring holding the acknowledge up under both resets.
     - minor
     - Both comments are corrected in eco/2.2/rtl.patch.
     - read
   * - J11
     - The scan chains load the shadow, its valid flag and both handshakes,
       and the flag clears only under both resets, so after a scan test a
       core reset alone would send the core the shadow that the test left.
       The integration notes did not say so.
     - minor
     - The integration notes ask for the two-round power-up reset after scan.
     - read

Review of release 3.0's clock-gate enables
------------------------------------------

Release 3.0 qualifies the enable of every data-path clock gate with the valid
bit that travels beside the data it loads. The change was reviewed before the
RTL work, against the requirements and the change's text alone (its table of
registers and qualifiers, the enables formed in the controller, and the gates
left as they were). Stalls starting and ending at every stage, the SRAM
phases and capture registers, the scale change at a frame start, two-cycle
frames, masked words after a reset or a latency change, the first edge after
each reset, scan shift and capture, the stall path and the crossings were
worked. The review also applied the table to a copy of the RTL and ran the
bench and the four-state reset check on it. It found no fault in the function
and K3 and K6 to K11 in the text, the harnesses and the measurement.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - None found in the loads and holds: each qualifier loads at the same
       gated edge as the register it describes, a stall freezes both, the
       frame-start symbol has valid high at every stage output so it keeps
       its own scale at every level, and masked words load the data but not
       the control bits. A copy with the level-2 candidates' qualifier one
       stage early fails four runs, ``workload500`` with only six mismatches at
       the ends of its stream.
     - none
     -
     - every run of the bench of record on release 3.0's RTL (run r31)
   * - K2
     - None found in four states: the only new enable that can be unknown
       after reset is the delay stage's data gate, whose data is masked.
     - none
     - The reset check also looks for an unknown ``llr*_data`` bit while its
       valid is high.
     - ``make reset-check``
   * - K3
     - The change's text said that scan shift and capture clock every
       flip-flop. In capture each gate follows its functional enable, as the
       stall enables did before.
     - minor
     - Section Scan says so. No design change.
     - ``make scan-shift``
   * - K4
     - None found on the stall path: the copies now reach the gates through
       one AND with the qualifier, inside the margin of release 2.2's path,
       with no exception.
     - none
     - Section Stall distribution says that each copy drives the AND gates
       of its level.
     - ``make stall-report`` at SS and FF
   * - K5
     - None found in the crossings: the folded RTL equals release 2.2's
       patched RTL and the change touches no crossing register.
     - none
     -
     - ``make formal-status``, ``make formal-status-selftest``,
       ``make ring-sim``, ``make ring-sim-on-2.1``
   * - K6
     - None found in the enable timing: ``smp_valid`` has about 470 ps to
       its gate, the delay stage's enable is the cone that already feeds its
       control bits, and the qualifiers fan out as the stall copies did.
     - none
     -
     - sign-off's timing of release 3.0, clock-gating checks included
   * - K7
     - One gate for each stage of the carry chain and for each lane's LLR
       apart from its candidates would add about 208 short paths between
       gated branches, each needing hold buffers, and 24 more gates.
     - minor
     - Two stages that shared a gate keep it, opened by the OR of their
       valid bits. A register then holds the right symbol whenever the next
       stage's valid is high, so the change stays exact.
     - ``make hold-report`` before and after; the bench as in K1
   * - K8
     - The gain was to be judged at global route, where release 2.2 has no
       figure, against sign-off's 47.57 mW, which is not the same measure.
     - minor
     - Both releases are estimated at the same stage by the same script,
       and the 45.0 mW target is judged on sign-off's figure alone, with the
       same workload run, window, corner and SRAM terms. The gain rests on
       the bench driving random samples while valid is low.
     - runs r31 and r32
   * - K9
     - Three formal harnesses copy the lanes' and the scale registers' gates
       with the stall enable, so they would stop elaborating or go on proving
       release 2.2's wiring.
     - minor
     - The harnesses take the controller's enables and the new gates.
     - ``make formal-mutants`` on release 3.0's RTL
   * - K10
     - A mutant that sets a new qualifier to 1 gives that register release
       2.2's gate, which the held bench cannot tell apart.
     - minor
     - Such a survivor is proved by a miter that compares every valid and
       frame-start output and each LLR while its valid is high, with a
       self-test that must fail. Release 3.0's draw leaves one (109, stage
       2's data gate opened on every unstalled edge). Its LLRs equal the
       original's even while valid is low, because the transport registers
       load only a valid half, so its self-test compares stage 2's output
       data instead. The proofs assume that a frame start leaves each stage
       with its valid bit high, which K1 and the bench support but no proof
       covers.
     - ``make formal-mutants`` and its self-tests
   * - K11
     - The change's text counted the stages off by one in its prose, gave
       stage 1's output data as 64 bits (it is 56), put the worst setup path
       in a level-2 lane (it is in a level-3 lane), and called the decision
       ports' valid unknown (it is known one transfer ahead).
     - minor
     - Corrected in section Power. The decision ports stay on the stall
       enable by choice, for 0.1 mW at most.
     - read

Review of release 4.0's speed grade
-----------------------------------

Release 4.0 adds a 1.25 GHz grade of release 3.0's function in release 3.0's
abstract, with release 3.0's RTL. The change was reviewed after the first
trial layout and before the layout of record, against the requirements, the
grade's limits and the change's text alone (the specification's section Speed
grade in its first form: the budget of release 3.0 at 0.800 ns and the plan
by class). No RTL change was planned or made, so no review preceded RTL work.
It found L6, L7, L11, L13, L16 to L18, L20 and L21.

Release 4.0 lays out release 3.0's RTL again for ``clk`` at 0.800 ns and
signs the one layout off at 0.800 and 0.909 ns. The stall and gate enables,
frame starts, decision returns at latencies of 64 and 500, each reset, the
crossings at 1.25 GHz against 100 MHz, ports, skew, hold, SRAM timing, power,
IR drop, decoupling and both grades' constraints were worked against the
requirements, the grade's limits and the change's text, on release 3.0's
budget tables and on the timing tables of the sign-off run of trial layout g40a
(run r35). The bench of record was run at 0.800 ns (run r35), and so were sign-off's power and IR checks on g40a at both
periods, over the workload and over 2,984 cycles with every ``llr*_valid``
high, on release 3.0's layout at 0.800 ns (run r35) and Tcl probes of
the constraints and of the hand-off's plain constraints. The proofs, the ring
crossing simulation, the hand-off build and the comparison of extractions were
not run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - None found at the stall. In g40a at SS, the port reaches the four
       copies with +154.6 ps of setup and the copies reach every enable with
       +281.2 ps. Hold from the port is +52.8 ps at SS and +22.6 ps at FF.
       The only path exceptions in the grade's functional constraints are
       those of the crossings and of the reset into ``ring_clk``. Every
       stall run of the bench passes at 0.800 ns.
     - none
     -
     - ``make stall-report GRADE=1250``; run r35
   * - L2
     - None found in the enables by valid and the frame-start scale. The RTL
       is release 3.0's, so each qualifier still loads with its data.
       ``smp_valid`` reaches its gates with +94.2 ps in g40a at SS. The bias
       table reaches the lanes' metric registers with +34.0 ps. ``frames``,
       ``mixed`` and both workload runs pass at 0.800 ns.
     - none
     -
     - run r35, trial g40a (slack, clocks); run r35
   * - L3
     - None found in the decision returns and the SRAM pairs. Delays, word
       offsets and the write and read alternation count transfers, not time.
       ``workload64``, ``workload500`` and ``stalls`` with D1 = 64 pass at
       0.800 ns at 100% throughput. The level-1 return reaches the level-2
       lanes with +487.0 ps in g40a.
     - none
     -
     - run r35
   * - L4
     - None found at the resets. Their minimum lengths count edges of their
       own clocks, and 10 ``ring_clk`` cycles still cover the power-up reset
       with ``clk`` at 1.25 GHz. ``resets`` and ``reset_sweep`` pass at
       0.800 ns, with frame starts right after a core reset and captures in
       the first cycle after each reset.
     - none
     -
     - run r35
   * - L5
     - None found in the crossings' timing. The shadow is copied two
       ``clk`` edges after its request, so a bound of one core period still
       covers the skew of its bits at 800 ps. In g40a the shadow has
       +666.2 ps and the status data bit +664.3 ps. The status crossing's
       bounds at T = 0.800 ns (50.8, 136.4 and 219.6 ns) lie under those
       given for 1.1 GHz, and the bench's status checks pass at 0.800 ns.
     - none
     -
     - run r35, trial g40a (slack, crossings)
   * - L6
     - The grade's clock ratio of 12.5 is reached only by the proofs. At
       ``+period_ns=0.8`` the bench's crossing sweeps still run their ratio
       11 with ``clk`` at 0.909 ns (``core_reset_sweep`` prints "ratio 11
       (clk 0.909 ns ...)", 834 cases, 0 failed). ``reset_sweep`` steps an
       error's request through 11 ``clk`` cycles of a ``ring_clk`` cycle,
       which cover 8.8 of its 10 ns at 0.800 ns. The ring crossing
       simulation draws ratios up to 11.55.
     - minor
     - The ring crossing's simulation adds a fourth run (``both``, seed
       24) with every case at the ratio of 12.5; on release 2.1's handshake
       the same run fails with writes in the window (run r35). The bench of
       record stays locked.
     - ``make ring-sim``; ``make formal-status``
   * - L7
     - The latencies hold in cycles, but in time the decoder range of 64 to
       500 cycles shrinks from 58.2 to 454.5 ns at 1.1 GHz to 51.2 to
       400.0 ns at 1.25 GHz. A decoder that needs 454.5 ns takes 569 cycles
       at 1.25 GHz. The ring then clamps it to 500 and sets ``clamped``, and
       every level-2 and level-3 LLR is paired with the decision of a symbol
       69 transfers earlier. The change's text gives latencies in cycles
       alone.
     - minor
     - The integration notes give the decoder range and the three
       latencies in ns at each grade. The chip must keep its decoders within
       500 cycles at 1.25 GHz.
     - read; ``workload500`` at 0.800 ns (run r35)
   * - L8
     - None found at the ports and at the port registers. In g40a at SS
       the tightest output (``llr3_data``, 345 ps left after its 455 ps
       budget) has +87.7 ps, ``dec2_bits`` +135.9 ps and ``smp_valid``
       +94.2 ps. The port registers' skew is 16.2 ps against 40 ps.
     - none
     -
     - run r35, trial g40a (slack, clocks)
   * - L9
     - None found in hold or in the SLVT share. g40a holds 5,569 SLVT cells
       of 37,341 logic cells (14.9%) and meets hold by +13.9 ps at FF and
       +37.1 ps at SS. The share was counted from g40a's netlist.
     - none
     -
     - run r35, trial g40a (slack); ``make check-final`` on the grade's layout
   * - L10
     - None found at the SRAMs. In g40a at SS the reads have +565.5 ps and
       the writes +350.2 ps. The SRAM inputs meet hold by +26.3 ps at FF,
       and the macro's minimum period of 157 ps is met. The four clocks lead
       the register mean by 79.4 to 91.1 ps at the clock tree stage.
     - none
     -
     - run r35, trial g40a (slack); ``make clock-report GRADE=1250``
   * - L11
     - g40a draws 51.22 mW at the workload at 0.800 ns, against the grade's
       goal of 50.5 mW (run r35). The goals check of run r35, trial g40a fails on the same figure. The change's text budgets
       setup class by class but gives power no budget, while its plan
       (synthesis and repair at 0.800 ns, with sizing and SLVT) adds power.
       At 0.800 ns the SRAM terms take 25.55 mW, which leaves the logic
       24.95 mW. Release 3.0's layout uses 24.65 mW of that (50.20 mW in
       all, run r35), and g40a uses 25.67 mW.
     - serious
     - The change's text budgets the grade's logic at 24.95 mW or less at
       0.800 ns. Trials are estimated at the grade's period (L17). Synthesis
       at 0.909 ns, repairs without setup margin and with 10 ps of hold
       margin, scan flops up to x2 and the tree's leaves at 45 ps bring the
       layout to 50.22 mW (run r35); the layout tool's power recovery
       changed no cell.
     - the grade's sign-off run (goal ``power_mw``)
   * - L12
     - None found at 0.909 ns. The same layout draws 43.86 mW at the
       workload against release 3.0's goal of 45.0 mW, with 1.1 GHz's SRAM
       terms (run r35).
     - none
     -
     - the 1.1 GHz sign-off run (goal ``power_mw``)
   * - L13
     - The grade's goal is a workload figure. In the workload each level's
       valid is high in 73.7% of the window, but in the chip the 57 slices
       carry 450.56 dimensions a cycle in 456 lanes (98.8%). With every
       valid high for 2,984 cycles, g40a draws 59.41 mW at 0.800 ns (run r35) and 49.69 mW at 0.909 ns (run r35). Release 3.0's layout draws 58.08 mW at
       0.800 ns (run r35). At 98.8% (interpolated between
       g40a's workload and line-rate figures at 0.800 ns) the 57 slices
       draw about 3.37 W,
       against the 2.88 W that the limits share out at 50.5 mW a slice. That
       is also about 6% more than 64 slices of the same layout at line rate
       at 1.1 GHz (3.18 W), so the grade does not keep the chip's demapper
       budget that the change's text derives it from.
     - serious
     - The specification, section Power, and the integration notes give
       both grades' line-rate power and the chip's totals for 57 and 64
       slices, and say that the goals are workload figures. ``make
       signoff`` runs the line-rate power and its check for both
       configurations. The chip's budget at line rate stays open.
     - ``make line-rate-power`` for both configurations, with its
       line-rate check
   * - L14
     - None found in the static IR drop at the grade's power. g40a drops
       2.31% at the workload (run r35). At line rate it drops
       2.50% on VDD and 2.05% on VSS (run r35), against
       3%, with 2.85 mW for each SRAM.
     - none
     -
     - the grade's sign-off run (ir)
   * - L15
     - None found in the decoupling. The derivation of the specification,
       section Decoupling, is per cycle, and a cycle's charge changes little
       with the clock. g40a's logic switches about 25.6 mW at the workload
       at 1.25 GHz, 29.3 pC a cycle at 0.7 V, against the 32.4 pC of the
       derivation. At line rate it switches 38.6 pC a cycle, which lowers
       the share that the derivation's 116 pF can hold from 12.5% to about
       10.5%. The droop within a cycle stays open, as the section says.
     - none
     - The section gives the grade's charge a cycle, at the workload and at
       line rate.
     - ``make decap-budget`` on the grade's layout
   * - L16
     - Shift mode and the flow take the grade from ``SDC_GRADE`` or from a
       Tcl variable that an earlier file left, not from the configuration.
       A Tcl probe of the constraints shows the cases. With the variable
       unset, shift's crossing bound is 800 ps in both configurations. With
       ``SDC_GRADE=1100`` it is 909 ps, and read after the 1.1 GHz
       functional file in one session it is also 909 ps. Shift's worst
       setup path is the shadow crossing, which that bound limits. The
       change's text says that shift keeps release 3.0's +760.4 ps, but
       g40a has +664.3 ps in shift at SS (run r35, trial g40a).
     - minor
     - The crossings' bound follows the grade's functional period in both
       modes, which is the tighter choice, and the specification says so.
       make sets the grade of every layout step (``SDC_GRADE`` 1250), and
       each functional file sets its own. The specification takes shift's
       figure from the layout's sign-off runs (+653.0 ps).
     - the sdc and slack checks of both sign-off configurations;
       ``make early`` for both grades
   * - L17
     - Two steps still take the 1.1 GHz functional file as the functional
       constraints. ``make parasitics-compare`` times the flow's extraction
       at 909 ps and compares its worst setup with the grade's sign-off
       tables at 800 ps, about 109 ps apart, against its 2 ps limit. It
       therefore fails whatever the extraction does. ``make
       power-estimate`` runs the bench at 0.909 ns and reads the 909 ps
       file, so a trial of the grade is judged at 1.1 GHz. There g40a reads
       43.86 mW at sign-off, against 51.22 mW at 0.800 ns.
     - minor
     - Both steps take the grade's functional file, as the grade budget
       does, and the estimate's bench runs at the grade's period.
     - ``make parasitics-compare`` and ``make power-estimate`` at each
       grade
   * - L18
     - The hand-off's plain constraints drop the text between the MODE and
       CLOCKS headings, and that text now holds the SPEED GRADE section.
       Both plain files therefore read ``func_period`` unset, and sourced
       in Tcl each stops with "can't read "func_period": no such variable".
       The Liberty views are written from these files, so ``make handoff``,
       and with it ``make signoff``, cannot finish. The hand-off also
       copies only the 1.1 GHz functional constraints, since the hand-off
       check lists three files. The 1.25 GHz grade would ship without its
       own.
     - serious
     - The grade's choice now stands in the CLOCKS section, and the plain
       constraints fix it (``set grade``). Three plain files are written
       (functional at 1100 and 1250, shift), and the functional Liberty
       views come from the 1250 file, since their arcs do not depend on the
       period. The hand-off copies both grades' functional constraints, and
       its check lists four files and three plain files.
     - ``make handoff``, ``make handoff-check`` and its self-test, with a
       case whose plain file takes the grade from the session (run r35)
   * - L19
     - None found in the bench at 0.800 ns. The lock check passes, and the
       12 runs of record pass unchanged with throughput 100% and latencies
       7, 5 and 5 cycles.
     - none
     -
     - run r35
   * - L20
     - The change's text says that the 658 failing endpoints fail by 54 to
       69 ps. They fail by less than 0.1 ps up to 69.4 ps, and -54.1 to
       -69.4 ps are the failing classes' worst slacks. The text also says
       that a pipeline cut costs a level one cycle of latency. The failing
       level-2 and level-3 paths (product to metrics) lie before the
       decision, so a cut there costs no cycle from decision to LLR. It
       moves the delay stage's read one transfer earlier and changes the
       controller's valid pipelines and gate enables. Only a cut in level
       1 costs a cycle (7 to 8, the limit).
     - minor
     - Corrected in the specification, section Speed grade.
     - read, with release 3.0's budget tables at 0.800 and 0.909 ns
   * - L21
     - g40a's floorplan reads 53.94% of the L. Release 3.0's floorplan check
       (53.0% +/- 0.5) fails that figure, and the change drops the bound,
       leaving only 60% after placement. The change's text does not mention
       it.
     - minor
     - Synthesis aims at 0.909 ns, so the floorplan holds 53.00% again
       (run r35), and the check keeps its bound of 53.0 +/- 0.5%.
     - ``make check-floorplan``

Review of release 5.0's lanes
-----------------------------

Release 5.0 computes levels 2 and 3 from bias differences and pair thresholds
instead of metrics (specification, sections Levels 2 and 3 and Line rate). The
change was reviewed before the RTL work, against the requirements and the
change's text alone, with release 4.0's RTL for the parts that the change
keeps. The arithmetic was checked with a model of the change's formulas
against the metric definition for every scale and sample and 3,197 prior sets
(corner and random ones, 242,714 ties among them), and against a bit-exact
model of release 4.0's lanes and builder. A model of the new lanes and tables,
bound into release 4.0's slice so that it ran beside the controller, delay
stages and queues that the change keeps, was compared with release 4.0's
outputs at every valid LLR in all 12 runs of the bench of record (about 2.5
million level-2 and 2.4 million level-3 lane values). Timing at 0.800 ns and
power were not estimated by the review, and the simulator is two-state, so X
propagation was not looked at. It found M1 to M4. M2 was first graded minor
because the specification's gate table needed only new rows, but its case
gives wrong LLRs, which the table grades serious everywhere else, so it is
graded serious.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The text did not say where the level-2 builder's second register (the
       half differences, loaded one transfer after the thresholds) takes its
       priors. Taken from the priors copy, it fails when the next frame
       start, two transfers behind and with a new set, loads that copy first:
       the differences then belong to the next set and the thresholds to the
       right one. In the bench run ``frames`` this hit 4 of 5,889 frame
       starts and gave 42 wrong lane LLRs (-27 where release 4.0 gives -2),
       and ``set_in_stall`` gave 19.
     - serious
     - The thresholds' edge also takes a second copy of the priors, and the
       differences load from it and from the scale then in the third hop,
       which belongs to the frame's second symbol and so to the same frame.
       With it the model gave no wrong LLR in the 12 runs.
     - bench runs ``frames`` and ``set_in_stall`` on the RTL at both periods
       (run r37)
   * - M2
     - The gate enables of the new and moved registers were not given, and
       keeping release 4.0's rows would load them a stage off: the level-3
       candidates opened by ``level3_valid[2]`` keep a stale value for the
       first symbol of a burst (8 wrong LLRs in ``workload500``).
     - serious
     - The specification's table of data registers and the valid bits that
       open their gates gives every new and moved register (section
       Enables by valid), and the RTL follows it.
     - every bench run at both periods, ``workload500`` and ``workload64``
       for the first symbol of a burst (run r37)
   * - M3
     - The text indexed the priors by label in the threshold rows and by
       amplitude in the bias differences, so N(1) meant label 1 in one row
       and label 4 in another. Read the wrong way, S = 0, y = 0 and
       N(label 1) = 255 give a level-3 LLR of 31 where 0 is right.
     - minor
     - N is indexed by label throughout, and the tables name the labels.
     - lane equivalence proof against release 4.0 (run r37)
   * - M4
     - The gains in the table of measures counted the repeaters twice, and
       the unit targets (21.6 mW) did not follow from the rows (20.9 mW);
       the builders' new registers were not named.
     - minor
     - Each measure counts its flip-flops once, net, and the builders' rows
       name theirs (each loaded once a frame).
     - power estimate at global route and sign-off power at line rate
       (run r37)

Review of the compact outline's floorplan
-----------------------------------------

Release 6.0 adds a derivative in a smaller outline (specification, section
Compact outline). Before its layout of record, its floorplan text was reviewed
against the requirements alone, with the kit's technology, cell and SRAM
views for wire and cell delays. Every figure of the text was recomputed, wire
reach at 0.800 ns was worked with repeated wires at SS, and the static drop
was estimated with a resistive-sheet model of the M7 to M9 mesh fitted to the
frozen outline's 2.07% and 1.81%. The layout results that the text quoted
(reaches, region shares, slack) were not checked, since they need the
database. It found N1 to N7.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - Four bumps of each rail lie on the compact L against six, and no VDD
       bump stands east of (91.5, 12.0) um. The current for each bump rises
       from 12.3 to 18.4 mA at line rate, and the south-east leg's east end
       lies 73 um from the nearest VDD bump. The model gave VDD 3.26% and
       VSS 2.57% at 0.800 ns, over the 3% limit; the text scaled the strap
       pitch by the power density alone. The first layout measured worse:
       VDD 5.06% at 0.800 ns and 4.41% at 0.909 ns, at a clock buffer east
       of the stage-2 pair (run r40).
     - serious
     - The stage-2 pair moves to the west end of the south-east leg, over the
       VDD bump at (91.5, 12.0) um, so that its 12.7 mW no longer crosses the
       leg, and the M8 and M9 straps widen from 1.6 to 2.0 um, the layers'
       widest, at the 8.1 um pitch.
     - sign-off's static drop at both grades over the line-rate window
       (run r40)
   * - N2
     - Level 3 stands in the south-east, about 80 um east of the bias unit,
       so the scale register that feeds its products crosses the south leg:
       -33 ps at placement at 0.800 ns.
     - minor
     - None in the floorplan: the repairs buffer the broadcast, and the path
       closes with the others. Keeping level 3 in the south-west would need
       a fence, which placed longer in every earlier trial.
     - sign-off setup at SS at 0.800 ns with extracted parasitics and 5% OCV
       (run r40)
   * - N3
     - A 30 um grid cell gives a corner 21.2 um from its middle, over the
       20 um reach; four middles fall on the SRAM pairs.
     - minor
     - The grid cells are 27.1 x 25.2 um (west leg) and 27.1 x 24.7 um
       (south-east leg), since each leg is cut into the fewest cells of at
       most 30 um; a middle on a pair or its keep-out moves to the pair's
       nearest side in the core, as in the frozen outline. The text gives
       both sizes. The frozen outline's 24 clusters follow from the same rule
       (4 by 4 and 4 by 2).
     - the floorplan check's reach of every register to a cluster's middle
       (at most 20 um), in CI and on the routed layout
   * - N4
     - A level-1 decoder that fills the frozen notch overlaps the compact die
       by 8.964 x 5.670 um, and the level-1 LLR pins start 4.264 um lower
       relative to the notch corner.
     - minor
     - The integration notes give the compact notch and the compact pin
       table as what the decoder must meet.
     - hand-off check of the compact views (LEF pins against the layout)
   * - N5
     - The text gave one ratio, 0.901, for every edge. Horizontal edges
       scale by 0.90201 and vertical ones by 0.90094, and 0.901 would put the
       east end of the south edge four tracks off.
     - minor
     - The pin table already scales each edge by its own ratio; the text now
       says so.
     - the floorplan check's pin edges, and ``make pin-table-compact``
   * - N6
     - The power per um2 of die rises by 23.0%, not 22%, and the grid was
       argued from that density instead of the current for each bump.
     - minor
     - Corrected, and the mesh is argued from the bumps (N1).
     - as N1
   * - N7
     - The text gave 33.4 um of rows west of the stage-2 pair; the gap is
       24.0 um, the same as to the east.
     - minor
     - The pair moved (N1), and the text gives its new place.
     - the floorplan check's SRAM places

Review of release 6.1's reset repair
------------------------------------

Release 6.1 lets the stall copies follow the port in a core reset and opens
every gate whose registers take the reset with the reset itself (row R3,
specification, section Resets). The RTL change and the sections Resets,
Parameter sets, Ring crossing, Status crossing and Stall distribution were
reviewed against the requirements. Every register with a synchronous reset
and the gate that clocks it were traced in every module. A four-state bench
of the review's own drove 4-cycle core resets with a frame start held on the
port and the stall falling from three cycles before to three cycles after the
reset's release, in functional and test mode, and 120 random resets of 4 to 8
cycles under random stalls. It found no fault in the function, and it failed
on release 6.0's RTL (frame starts taken at edges that are not transfers) and
on a copy without the reset in the bias unit's control gate. Timing and the
scan shift were read, not run. It found P1 to P3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Without a reset the controller's stall copy is named
       ``u_ctrl.stall_copy_ctrl$_DFF_P_`` in the netlist. The placement
       check's self-test looked it up by its old name (``$_SDFF_PP0_``), got
       nothing and stopped, so CI's frozen flow group failed.
     - serious
     - The self-test finds the copy by its name whatever the suffix.
     - ``make check-place-selftest`` (CI)
   * - P2
     - The specification still described release 5.0 and the release notes
       ended at 6.0, while the sections on resets gave the new rule, which
       releases 5.0 and 6.0 do not follow. A reader with a released macro
       would expect a frame start held across a reset to be taken once.
     - minor
     - The specification describes release 6.1, and its release notes say
       which releases take such a frame start twice.
     - read
   * - P3
     - The list of registers clocked during a stall left out the gated
       registers that a core reset clocks while the stall is held.
     - minor
     - Section Stall distribution says so.
     - bench run ``test=resets``; the four-state reset check with the stall
       high
