r13: formal proofs of the surviving mutants
===========================================

The mutant check of the sign-off leaves four survivors on the frozen RTL (b8f910b), and run r09 argued
by reasoning alone that no defined output shows them. This run tries to prove that argument with a
formal miter for each one: the original and a mutated copy side by side, driven by the same inputs,
with every defined output asserted equal. Mutants 8, 91 and 109 were proved on the control part of the
slice, under the rules that the specification states for the symbols that leave the delay stages. The
proof of mutant 94 did not finish within its time budget, so mutant 94 remains a survivor. No stimulus was added to the
bench, and the RTL was not changed.

The survivors were taken from ``signoff run signoff/mld_slice.toml --only design,bench,mutants --out
build/signoff/mut_dev`` (run mut_dev), which passed with the figures of r09::

    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        16 of 16 items passed, 40 s
    PASS  mutants      2 of 2 items passed, 72 s
            note: survivor 8 (all): rtl/delay_stage.sv:191: u_bias.u_queue1.reset stuck at 0 in 'reset | mask', in the logic of u_stage1.output_control
            note: survivor 91 (control): rtl/prior_queue.sv:43: u_bias.u_queue2.push inverted in 'push & land_first', in the logic of u_bias.u_queue2.write_first
            note: survivor 94 (control): rtl/pipe_ctrl.sv:174: u_bias.core_reset stuck at 0 in '~core_reset', in the logic of u_ctrl.accept
            note: survivor 109 (control): rtl/cdc_handshake.sv:51: u_bias.core_reset stuck at 0 in '~core_reset', in the logic of u_bias.copy

The net that the sign-off names (``u_bias.u_queue1.reset``, ``u_bias.core_reset``) is the core reset
itself. We read each change in the mutated netlist of mut_dev (``mutants/mutated.v``) and in the RTL
line, and wrote it as a sed script in tests/formal that builds the mutated module from the RTL when
the proof runs. The proof checks that the script changed exactly the module name and that one line.

Method
------

The whole slice is too large for an induction, so mutants 8, 91 and 109 are proved on the control part
of the slice (tests/formal/control_part.sv). It holds the controller, the parameter sets with both
queues, the core side of the ring handshake and the stage-1 delay stage, and the miter
(tests/formal/control_miter.sv) asserts equal every output of the part that the rest of the slice
reads. Those outputs include every valid and frame-start output, and the rest of the slice is the same
logic in both chips, so equal part outputs give equal defined outputs.

- Clock gates are turned into enables by tests/formal/miter_prep.py, because the solvers take one
  clock. The gate's latch holds the enable of the low phase, which in a cycle model is the enable at
  the rising edge.
- miter_prep.py also asserts every register pair equal, except the registers listed in the .sby file.
  These hold data that nothing reads while a flag beside them is low, and the miter asserts them equal
  only while that flag is high. Both copies start from one arbitrary state.
- Both copies of stage 1 read one free word from fakeram_shared.sv. This is sound because the miter
  asserts that both drive the same memory pins.
- The ring side of the handshake runs on clk with a free start and a free ring reset, so the request
  can rise and fall at any edge. The shadow, the scale and samples at the part's inputs and the
  stage-2 returns are free and the same for both copies.
- The core reset, the stall and the sample port are free within the assumptions below.

The stage returns are free, so the miter assumes of them what the specification states for the
symbols that leave a stage. Every assumption is an ``assume`` in tests/formal/slice_rules.svh, with its
section:

=================================================================== ==========================================
assumption on the original copy                                     specification, section
=================================================================== ==========================================
the core is in reset at power-up                                    Resets
every core reset covers at least 4 clk edges                        Resets
no pop from an empty stage-1 or stage-2 queue                       Parameter sets
level 3 takes its set from the stage-2 queue                        Parameter sets
the first frame start out of stage 1 after a reset carries its set  Parameter sets, Latency changes and drains
a returned new-set flag comes with a frame start                    Parameter sets
frame starts leave stage 1 at least two transfers apart             Frame starts
a set pops from the stage-1 queue 64 or more transfers after push   Pipeline (D1 is 64 to 500)
=================================================================== ==========================================

The induction also needs lemmas about the original alone, which the miter asserts and so proves with
the rest:

- A reset edge clears the stall copies and the control pipelines, and from the second reset edge on
  the queues, the flags of the sets and the stage-1 output control are clear too.
- The queue counts add up to at most two and match the room flag.
- A drain or a frame start in flight at level 2 implies that a set has reached level 2.
- Each stage of the level-1 drain pipeline holds a set that sits in the stage-1 queue with the matching
  age, and the stage-1 head changes only as the rules above allow.

With these lemmas every proof is a k-induction of depth 2, by smtbmc on z3 with a budget of 300 s.

Mutants proved
--------------

**Mutant 8** lets the stage-1 output control load the returned half at a reset edge where the mask is
still low. That edge is the first of the reset, or the second if a stall held the gates closed at the
first. The same edge sets ``blocked1``, so the mutant clears the register at the next edge, which is
still in reset because a reset covers 4 edges. The returned control can pop the stage-1 queue once in
the reset. This loads the queue heads, the level-2 active set and the tag shift register with other
data, and the next push or pop after the reset reloads each of them before it is read. The miter
asserts the output control equal outside reset.

**Mutant 91** stops the stage-2 queue from writing its head at a push into the empty queue, and writes
the head at every transfer while the queue is empty. At the push the head therefore holds the stage-1
head of the last transfer, which differs only if the stage-1 head changed at that transfer. A push into
the empty stage-1 queue is followed by its pop only 64 or more transfers later, a pop by the next one
only two transfers later, and a clear leaves at the head the set that was pushed five transfers
before it. A push into the full stage-2 queue with a pop and a clear at once would need three sets in flight, which
the room flag rules out. The miter asserts the mutant's stage-2 head equal to its stage-1 head whenever
the stage-2 queue is empty and the stage-1 head did not change at the last transfer.

**Mutant 109** lets the core copy the shadow in a reset. The copy only loads the data of the pending
set, because the reset clears ``pending_valid`` and ``want`` with priority. Those data are read only
while ``pending_valid`` is high, or into the stage-1 queue head when that queue empties. After a reset
the queue is empty and no push can happen before a copy out of reset, which loads the same data again.

The proofs of ``make formal-mutants`` (log in build/formal, 301 s of wall time for all four, one solver
each) ended::

    PASS  mutant 8: proved in 50 s
    PASS  mutant 91: proved in 60 s
    FAIL  mutant 94: TIMEOUT after 301 s, see build/formal/mutant94-prove.log
    PASS  mutant 109: proved in 44 s

with these lines from the logs of mutants 8, 91 and 109::

    miter_prep: 56 clock gates, 176 flip-flops on an enable, 103 register pairs, 88 asserted equal
    engine_0.induction: ##   0:00:47  Temporal induction successful.
    [build/formal/mutant8-prove] DONE (PASS, rc=0)
    engine_0.induction: ##   0:00:57  Temporal induction successful.
    [build/formal/mutant91-prove] DONE (PASS, rc=0)
    engine_0.induction: ##   0:00:41  Temporal induction successful.
    [build/formal/mutant109-prove] DONE (PASS, rc=0)

Mutant not proved
-----------------

**Mutant 94** lets a frame start offered in a reset load the level-1 scale register. The frame-start
register is still cleared, so the first frame start after the reset is always taken and loads the
scale again. The scale reaches the level-1 lanes, stage 1 and the level-2 lanes, and only with symbols
whose valid and frame-start bits are low, so this needs the data path. Its miter
(tests/formal/design_miter.sv) holds two whole slices, with the ring's outputs to the core free and
shared (tests/formal/ring_free.sv). Stage 2 is written alike by both copies and reads one free word. A
stage-1 half may differ in its scale only while its valid and frame-start bits are low, so there the
mutant reads a free scale of its own. The lane registers of both levels are asserted equal wherever
their stage of the valid pipeline is high.

The base case passed. The induction was still in its last step when the budget of 300 s ran out::

    miter_prep: 258 clock gates, 838 flip-flops on an enable, 441 register pairs, 203 asserted equal
    engine_0.induction: ##   0:00:54  Trying induction in step 0..
    [build/formal/mutant94-prove] DONE (TIMEOUT, rc=8)

Two trials of this miter with the earlier, smaller set of lemmas and a budget of 900 s, at depths 4
and 2, timed out in the induction as well. Mutant 94 therefore stays a survivor. ``make formal-mutants`` fails for as
long as it does, and the proof stays in the target as a listed miss. A proof lane by lane, with the
other lanes cut from the cone, may bring the miter within reach, and was not tried.

Self-tests
----------

Each .sby file has a task ``selftest``, a bounded check of 16 steps (4 for mutant 94) that must end in
FAIL. ``make formal-mutants-selftest`` (140 s of wall time) gave:

======= ========================================================= ============================================
mutant  self-test                                                 outcome
======= ========================================================= ============================================
8       the miter without the minimum length of the core reset    FAIL at step 9, the output control differs
                                                                  after a reset of one edge
91      the miter without the least age at a pop, and without     FAIL at step 14, the stage-2 head differs
        the lemmas, which only the induction needs                after a pop in the transfer after a push
94      the scale port register asserted equal at every edge      FAIL at step 2, the mutant loads the scale
                                                                  in the power-up reset
109     a planted second change: the reset no longer clears the   FAIL at step 2, the acknowledge differs
        acknowledge (as mutant 108 of r09)
======= ========================================================= ============================================

Figures
-------

The sign-off figures do not move, since the sign-off does not read these proofs and the bench is
unchanged:

================================== ====================== ==========================================
figure                             run mut_dev            after this run
================================== ====================== ==========================================
mutants caught, all modules        29 of 30 (96.7%)       29 of 30, mutant 8 proved by formal-mutants
mutants caught, control logic      17 of 20 (85.0%)       17 of 20, mutants 91 and 109 proved by
                                                          formal-mutants, mutant 94 not proved
bench items passing                16 of 16               not rerun, bench unchanged
================================== ====================== ==========================================

Not proved or not checked
-------------------------

- Mutant 94 is not proved (time-out) and remains a survivor.
- The proofs of mutants 8, 91 and 109 cover the control part. The assumptions on the stage returns are
  rules that the specification states for the slice. They are not proved on the whole slice, where
  they need the memories and latencies of up to 500 transfers. The bench checks only the outputs that
  follow from them.
- ``ring_out`` is not compared directly. The part's outputs to the ring domain (``fs_close``, ``live``,
  ``pending_valid``, ``want`` and ``acknowledge``) are asserted equal, and the ring logic is the same
  in both chips.
- All proofs hold ``scan_en`` low, as in functional use. The control part takes the core reset as a
  free input, so its proofs hold whatever the reset synchronizer does. The miter of mutant 94 also holds
  ``test_mode`` low.
- The ring clock is modelled as clk with a free request. This covers every sequence of the request
  that the core can sample, but it does not model metastability in the synchronizers.
- Lock and coverage were not run for this record.

The make targets come from tests/formal/formal.mk, which the Makefile takes with
``include tests/formal/formal.mk``.
