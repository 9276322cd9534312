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
     - The stall copies are held at 0 while the core reset is asserted.
     - bench run ``test=resets`` (core reset with the stall held high across
       it); the four-state reset check (tests/reset_x) with the stall high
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
