r26: release 2.1 from its release commit
========================================

This run took a fresh clone of the release commit e9e19b1 (tag ``v2.1``) with an empty build folder and
ran the three release steps. Each passed. Both routed DEFs are byte for byte those of r25 and of the
working checkout (md5 d498711719b2... for release 2.0, b2ea3abec3a3... for release 2.1).

================================================ ============ =========================================
step                                             wall time    verdict
================================================ ============ =========================================
``make signoff`` (releases 2.0 and 2.1)          23 min 5 s   ``SIGNOFF PASS`` twice, every step after
                                                              each passed
``signoff run signoff/mld_slice_eco.toml         6 min 56 s   ``SIGNOFF PASS``, nothing open
--release``
``make eco-handoff``                             4 s          views up to date, check 13 of 13
================================================ ============ =========================================

From ``make signoff`` and the release run::

    SIGNOFF PASS mld_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco: nothing to repair
    SCAN SHIFT PASS: 9 chains, longest 838
    RESET CHECK PASS
    check_floorplan: 9 passed, 0 failed
    check_handoff: 13 passed, 0 failed
    lef-check: the abstract equals that of release 1.1
    SIGNOFF PASS mld_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco: nothing to repair
    SCAN SHIFT PASS: 9 chains, longest 838
    RESET CHECK PASS
    check_floorplan: 9 passed, 0 failed
    check_handoff: 13 passed, 0 failed
    eco: the abstract of release 2.1 equals that of release 2.0
    SIGNOFF PASS mld_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 2.1's ``record`` check passed 20 of 20 against the rows that r25's ``--record`` run committed,
and ``frozen`` found 0 changes on ports, pins, pin order, outline, the base layers and each layer from V3
to M9. The figures are r25's. The lock check had nothing to compare in the clone; in the working checkout
it passes. A clean clone of the same commit passed ``.ci/run`` (``ci: 10 passed, 0 failed``) in 12 min
32 s while this run shared the machine.
