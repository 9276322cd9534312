r13: formal proofs of the surviving mutants
===========================================

The mutant check of the sign-off leaves four survivors on the frozen RTL (b8f910b), and run r09 argued
by reasoning alone that no defined output shows them. This run tries to prove that argument with a
formal miter for each one: the original and a mutated copy side by side, driven by the same inputs,
with every defined output asserted equal. Mutants 8, 91 and 109 were proved on the control part of the
slice, under the rules that the specification states for the symbols that leave the delay stages.
Mutant 94 was proved in three parts: the control part with the scale registers, one level-1 lane and
one level-2 lane. Its first proof, on two whole slices, did not finish within its time budget and is no
longer run by the target. No stimulus was added to the bench, and the RTL was not changed.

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

**Mutant 94** lets a frame start offered in a reset load the level-1 scale register. The frame-start
register is still cleared, so the first frame start after the reset is always taken and loads the
scale again in both copies. Until then the copies may hold different scales. The enable of the scale
register is the only logic that reads ``accept`` differently, because the sample-valid, frame-start
and close registers are cleared in a reset whatever ``accept`` is. The scale port register feeds the
level-1 lanes, the level-1 bias builder and stage 1. The scale that stage 1 returns is held in the
level-2 scale register, which feeds the level-2 lanes, the level-2 bias builder and the carry into the
shared field of stage 2.

We first tried a miter of two whole slices (tests/formal/design_miter.sv, mutant94.sby). Its base case
passed, and its induction was still running when the budget of 300 s ran out (900 s in two earlier
trials)::

    miter_prep: 258 clock gates, 838 flip-flops on an enable, 441 register pairs, 203 asserted equal
    engine_0.induction: ##   0:00:54  Trying induction in step 0..
    [build/formal/mutant94-prove] DONE (TIMEOUT, rc=8)

The file stays in tests/formal, but ``make formal-mutants`` now runs the three parts below instead.
Each is a k-induction of depth 2 by smtbmc on z3 with a budget of 300 s.

===== ============================== ================================== ===================================
part  proof (file, task)             design                             asserted equal
===== ============================== ================================== ===================================
1     mutant94_control.sby, prove    control part with the scale port   every part output (stall copies,
                                     register, the level-2 scale        valids and frame starts of three
                                     register and its carry, in both    levels, memory pins, the biases of
                                     copies (scale_part.sv,             three levels, the control inputs of
                                     scale_miter.sv)                    stage 2), the returned stage-1
                                                                        scale where its valid or
                                                                        frame-start bit is high, and the
                                                                        two lane conditions
2     mutant94_lane.sby, level1      the controller once, and one       the lane's ``llr1_data`` bits while
                                     level-1 lane with its slice of     ``llr1_valid`` is high
                                     the repeat and output registers
                                     in each copy, each copy with a
                                     free scale (lane_slice.sv,
                                     lane_miter.sv)
3     mutant94_lane.sby, level2      the same with one level-2 lane     the lane's ``llr2_data`` bits while
                                                                        ``llr2_valid`` is high
===== ============================== ================================== ===================================

Part 1 takes the assumptions of slice_rules.svh and the lemmas listed above, like the other proofs. As
in the first miter, the mutant's stage 1 reads a free scale of its own in a half whose valid and
frame-start bits are low, and the writes are asserted to keep that rule. The scale registers sit in the
slice outside the controller, so scale_part.sv repeats their clock gates and connections from
rtl/mld_slice.sv, which we compared line by line. lane_slice.sv does the same for the repeat and
output registers of one lane. Part 1 also asserts the scale equal while a frame
start or a live set is held and the last edge was not in a reset, which makes the induction close.

Parts 2 and 3 each have one assumption, and part 1 proves both as assertions, with the same signals:

- Level 1: the two scale port registers are equal at every edge where the core is out of reset,
  ``sample_valid`` is high and ``live`` or ``apply`` is high. That is where the controller loads the first
  bit of the level-1 valid pipeline.
- Level 2: the two level-2 scale registers are equal while ``level2_valid[0]`` is high.

The lane miters take the sample, the bias, the stall and the decision as free inputs, shared by both
copies. Part 1 asserts the level-1 and level-2 biases and the stall copies equal at every edge, and the
sample bits returned by stage 1, from which the level-2 sample register loads. The level-1 sample and
the decision registers load from chip inputs only. Both lane miters use the original controller, whose
registers part 1 asserts equal to the mutant's.

The parts compose into the whole slice as follows:

- The mutant changes only the scale port register, and every register of part 1 other than the scale
  data is asserted equal to its twin. So the stall copies, every output valid and frame start, the
  memory pins of stage 1 and the control inputs of stage 2 agree, and the carried scale is equal
  wherever stage 2 loads its shared field. The data that stage 2 writes beside it are the samples
  returned by stage 1, which part 1 asserts equal, and the level-1 decisions, which come from chip
  inputs. Stage 2, the transport registers, the level-3 lanes, the level-3 outputs and the ring are the
  same logic in both chips with equal inputs, so they agree. Part 1 takes the stage-2 returns and the
  transport scale as shared inputs, and these depend on part 1 only through the registers of stage 2,
  so an induction over the cycles closes that loop.
- Outside part 1, the two scales reach only the lanes of levels 1 and 2, and a lane's LLR reaches only
  its own bits of the repeat and output registers of its level.
- The slice builds the eight lanes of a level from one module (``l1_lane`` or ``l2_lane``), which has
  no lane index. Lane i takes bits [6i+5:6i] of its sample register and bit i of the decision, the
  scale, bias and stall that every lane of the level shares, and drives bits [6i+5:6i] of the repeat
  and output registers, which share one clock gate per register. Parts 2 and 3 leave the sample and
  the decision free, so each proves every lane of its level.

So ``llr1_data`` and ``llr2_data`` agree in every lane while their valids are high, and every defined
output of the mutant equals the original's.

Results
-------

The proofs of ``make formal-mutants`` (log in build/formal, 118 s of wall time for all six runs, two at
a time) ended::

    PASS  mutant 8: proved (mutant8-prove 45 s)
    PASS  mutant 91: proved (mutant91-prove 45 s)
    PASS  mutant 94: proved (mutant94_control-prove 73 s, mutant94_lane-level1 13 s, mutant94_lane-level2 10 s)
    PASS  mutant 109: proved (mutant109-prove 31 s)

with these lines from the logs::

    miter_prep: 56 clock gates, 176 flip-flops on an enable, 103 register pairs, 88 asserted equal
    engine_0.induction: ##   0:00:43  Temporal induction successful.
    [build/formal/mutant8-prove] DONE (PASS, rc=0)
    engine_0.induction: ##   0:00:43  Temporal induction successful.
    [build/formal/mutant91-prove] DONE (PASS, rc=0)
    engine_0.induction: ##   0:00:28  Temporal induction successful.
    [build/formal/mutant109-prove] DONE (PASS, rc=0)
    miter_prep: 62 clock gates, 186 flip-flops on an enable, 108 register pairs, 98 asserted equal
    engine_0.induction: ##   0:01:10  Temporal induction successful.
    [build/formal/mutant94_control-prove] DONE (PASS, rc=0)
    miter_prep: 11 clock gates, 30 flip-flops on an enable, 14 register pairs, 0 asserted equal
    engine_0.induction: ##   0:00:11  Temporal induction successful.
    [build/formal/mutant94_lane-level1] DONE (PASS, rc=0)
    miter_prep: 14 clock gates, 38 flip-flops on an enable, 18 register pairs, 0 asserted equal
    engine_0.induction: ##   0:00:09  Temporal induction successful.
    [build/formal/mutant94_lane-level2] DONE (PASS, rc=0)

A proof runs its base case and its induction as two solvers, so the target runs two proofs at a time to
stay within four threads (``FORMAL_JOBS`` in tests/formal/formal.mk). The proofs of mutants 8, 91 and 109
are unchanged. Their times in the first run of this record were 50 s, 60 s and 44 s, with four proofs at
a time. A run whose sby cannot start now leaves no status file from an earlier run, so it fails.

Self-tests
----------

Each proof has a self-test, a bounded check that must end in FAIL: the task ``selftest`` of 16 steps for
mutants 8, 91 and 109 and 4 steps for part 1 of mutant 94, and the tasks ``level1_selftest`` and
``level2_selftest`` of 12 steps for parts 2 and 3. Mutant 94 passes its self-test only if all three
fail. ``make formal-mutants-selftest`` (144 s of wall time, two runs at a time) gave::

    PASS  mutant 8 self-test: FAIL as it must (mutant8-selftest 12 s, failed assertion control_miter._witness_.check_2097 at slice_rules.svh:153.37-153.111 step 9)
    PASS  mutant 91 self-test: FAIL as it must (mutant91-selftest 143 s, failed assertion control_miter._witness_.check_1955 at slice_rules.svh:172.7-172.75 step 14)
    PASS  mutant 94 self-test: FAIL as it must (mutant94_control-selftest 3 s, failed assertion scale_miter._witness_.check_2352 at scale_miter.sv:184.5-184.59 step 2, mutant94_lane-level1_selftest 6 s, failed assertion lane_miter._witness_.check_419 at lane_miter.sv:78.35-78.56 step 7, mutant94_lane-level2_selftest 8 s, failed assertion lane_miter._witness_.check_507 at lane_miter.sv:79.35-79.56 step 8)
    PASS  mutant 109 self-test: FAIL as it must (mutant109-selftest 2 s, failed assertion control_miter._witness_.check_miter_prep_170 at register g_handshake.u_handshake.acknowledge step 2)

======= ========================================================= ============================================
mutant  self-test                                                 outcome
======= ========================================================= ============================================
8       the miter without the minimum length of the core reset    FAIL at step 9, the output control differs
                                                                  after a reset of one edge
91      the miter without the least age at a pop, and without     FAIL at step 14, the stage-2 head differs
        the lemmas, which only the induction needs                after a pop in the transfer after a push
94, 1   the scale port register asserted equal at every edge      FAIL at step 2, the mutant loads the scale
                                                                  in the power-up reset
94, 2   the level-1 lane miter without its scale assumption and   FAIL at step 7, ``llr1_data`` differs while
        without the lane relations, so that only the defined      ``llr1_valid`` is high
        output is asserted
94, 3   the same for the level-2 lane                             FAIL at step 8, ``llr2_data`` differs while
                                                                  ``llr2_valid`` is high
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
mutants caught, control logic      17 of 20 (85.0%)       17 of 20, mutants 91, 94 and 109 proved by
                                                          formal-mutants
bench items passing                16 of 16               not rerun, bench unchanged
================================== ====================== ==========================================

Not proved or not checked
-------------------------

- The proof of mutant 94 on two whole slices (mutant94.sby) does not finish. It stays in as ``make
  formal-mutant94-whole``, a listed miss that fails, and ``make formal-mutants`` does not run it. Mutant 94 rests on the three parts and on the composition above, which is an argument, not
  a proof run. The lane proofs were run for one lane of each level, and the other lanes rest on the
  symmetry of the slice. The connections that scale_part.sv and lane_slice.sv repeat from the slice
  were compared with the RTL by reading, not by a tool.
- The proofs of mutants 8, 91 and 109 and part 1 of mutant 94 cover the control part. The assumptions
  on the stage returns are rules that the specification states for the slice. They are not proved on
  the whole slice, where they need the memories and latencies of up to 500 transfers. The bench checks
  only the outputs that follow from them.
- ``ring_out`` is not compared directly. The part's outputs to the ring domain (``fs_close``, ``live``,
  ``pending_valid``, ``want`` and ``acknowledge``) are asserted equal, and the ring logic is the same
  in both chips.
- All proofs hold ``scan_en`` low, as in functional use. The control part takes the core reset as a
  free input, so its proofs hold whatever the reset synchronizer does. The miter of mutant 94 on two
  whole slices also holds ``test_mode`` low.
- The ring clock is modelled as clk with a free request. This covers every sequence of the request
  that the core can sample, but it does not model metastability in the synchronizers.
- Lock and coverage were not run for this record.

The make targets come from tests/formal/formal.mk, which the Makefile takes with
``include tests/formal/formal.mk``.
