r38: release 5.0 from a clean clone
===================================

A clean clone of release commit eed5897 with an empty build folder, on this machine, while CI ran on the
same commit beside it. ``make signoff`` built release 4.0's routed layout from 08f0383 (its DEF byte-equal
to run r35's, sha256 9e0eb013...d6fc), the bench of record, both lane proofs against release 4.0 with their
self-tests, the layout from synthesis to GDS (DEF byte-equal to run r37's, sha256 677aea6a...1431), both
sign-off runs, the line-rate checks, the workload power of both configurations and every step after them::

    PASS  level3: level-3 lanes equal release 4.0's for every scale, prior set, sample and decided bits, 256 of 256 cases proved
    PASS  level2: level-2 lanes equal release 4.0's for every scale from 0, prior set, sample and decided bit, 4288 of 4288 cases proved
    PASS  level2 lanes with a planted change: 8 counterexamples, as there must be
    PASS  level3 lanes with a planted change: 8 counterexamples, as there must be
    SIGNOFF PASS mld_slice_1250: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS mld_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    llr1_valid  duty 1.000000, high in 2984.0 of 2984.0 cycles, 0 toggles
    eco: nothing to repair
    SCAN SHIFT PASS: 9 chains, longest 603
    RESET CHECK PASS
    lef-check: the abstract equals that of release 4.0

``make signoff`` took 60 min 9 s. The lock check is not applicable in a clone without the lock folder; in
the working checkout ``signoff lock`` passes. The first attempt, on commit 3f12637, stopped at the level-2
lane proof's self-test: with scales from 128 up a strict threshold comparison changes no LLR, because the
chosen points of a pair lie 12 apart only for scales of 7 and less. The self-test now plants a multiple kept
at 2P and takes scales 1 to 7 with each sample (commit f16bec3).

``signoff run --release`` of both configurations ran beside ``make signoff`` on 3 threads each::

    SIGNOFF PASS mld_slice_1250: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults   (35 min 37 s)
    SIGNOFF PASS mld_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults        (35 min 8 s)

with frozen 4 of 4, goals 17 of 17 and record 20 of 20 in each. ``make handoff-check``: 13 passed, 0 failed.

.. list-table:: Figures of the clean clone
   :header-rows: 1

   * - figure
     - 0.800 ns
     - 0.909 ns
   * - power at line rate (goal)
     - 46.30 mW (50.5)
     - 39.55 mW (45.0)
   * - power over the whole workload
     - 41.53 mW, IR 1.91% and 1.67%
     - 36.00 mW, IR 1.67% and 1.47%
   * - setup, hold
     - +12.6 ps, +9.9 ps
     - +121.6 ps, +9.9 ps
   * - SLVT share, routed (own count)
     - 21.0% (5,265 of 25,043)
     - the same layout
   * - utilization of the L, floorplan and routed
     - 43.13%, 44.93%
     - the same layout
   * - Liberty minimum period of ``clk``, SS and FF
     - 790.0 and 481.3 ps
     - the same views

CI (``.ci/run`` on a clean clone of eed5897 with an empty HOME, beside this run): "ci: 10 passed, 0 failed"
in 30 min 16 s, and alone on the records commit 5d3663b, whose sources are the release's, in 22 min 24 s. Its
first run, on 3f12637, failed ci-equiv (the checker's 240 s budget ended without an
answer; 1200 s proves the slice in 25 s, commit 40bdf2f) and ci-formal (the self-test above).
