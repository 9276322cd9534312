r41: release 6.0 from a clean clone
===================================

A clean clone of release commit 1b76914 (tag ``v6.0``), with an empty build folder, ran ``make signoff``
and then ``signoff run --release`` for all four configurations, the 1.25 GHz pair as soon as both layouts
were built and the 1.1 GHz pair after ``make signoff``, each with its own ``--out``, and the hand-off check
of both outlines. In a clone with no lock folder beside it, sign-off reports ``lock`` as not applicable.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - ``make signoff``: release 4.0's layout, bench, whole lane proof and self-test, power windows, reset
       check, then both outlines side by side to GDS, sign-off at both grades and every step after them,
       and the frozen LEF against release 4.0's
     - passes; ``SIGNOFF PASS`` for all four configurations
     - 79 min 40 s
   * - ``--release`` mld_slice_1250 (beside ``make signoff``)
     - ``SIGNOFF PASS mld_slice_1250: 29 passed``
     - 50 min 30 s
   * - ``--release`` mld_slice_compact_1250 (beside ``make signoff``)
     - ``SIGNOFF PASS mld_slice_compact_1250: 28 passed``
     - 48 min 44 s
   * - ``--release`` mld_slice
     - ``SIGNOFF PASS mld_slice: 29 passed``
     - 19 min 15 s
   * - ``--release`` mld_slice_compact
     - ``SIGNOFF PASS mld_slice_compact: 28 passed``
     - 18 min 26 s
   * - ``make handoff-check`` and ``make handoff-check OUTLINE=compact``
     - 13 of 13 each
     - 5 s and 2 s

The whole run took 99 min. ``make signoff``'s log gives, for the two outlines::

    PASS  level3: level-3 lanes equal release 4.0's for every scale, prior set, sample and decided bits, 256 of 256 cases proved
    PASS  level2: level-2 lanes equal release 4.0's for every scale from 0, prior set, sample and decided bit, 4288 of 4288 cases proved
    RESET CHECK PASS
    SIGNOFF PASS mld_slice_1250: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS mld_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS mld_slice_compact_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mld_slice_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    line rate check: PASS   (four times)
    eco: nothing to repair  (four times: setup 12.3 / 121.3 ps frozen, 8.2 / 117.2 ps compact before the round)
    SCAN SHIFT PASS: 9 chains, longest 603   (both outlines)
    check_floorplan: 10 passed, 0 failed     (both outlines)
    check_handoff: 13 passed, 0 failed       (both outlines)
    lef-check: the abstract equals that of release 4.0

The workload runs gave 41.53 and 36.00 mW for the frozen outline and 41.54 and 36.01 mW for the compact
one. The routed DEFs equal the working checkout's: the frozen outline's sha256 677aea6a...1431 (run r37's),
the compact outline's ae9a4c54...625d (run r40's). The frozen LEF equals release 4.0's (md5 4ee0efd3...),
and the compact LEF is ``mld_slice_compact.lef`` (md5 b899d7c6...). Every figure of runs r38 and r40 stands.

CI (``.ci/run`` on a clean clone with an empty HOME, alone on the machine) passed on commit 798a44a, which
adds only this record and documents to the release commit: 13 passed, 0 failed in 9 min 50 s, the longest
lane the sign-off command's bench, coverage and mutants (9 min 45 s). Commit 4bd25b8 had passed in 8 min
17 s.
