r36: release 4.0 from a clean clone
===================================

Release 4.0 is commit 08f0383 (local tag ``v4.0``). A fresh clone of it, with an empty build folder, ran
``make signoff``, the sign-off runs of both configurations with ``--release`` and the hand-off check, and
``.ci/run`` ran alone on another clean clone of the same commit with an empty HOME.

``make signoff``
----------------

It built release 3.0's routed layout and LEF from commit 3d4baa2, the bench of record, release 4.0's
layout from synthesis to GDS, both sign-off runs, the line-rate power of both grades, and every step
after them, in 37 min 37 s::

    SIGNOFF PASS mld_slice_1250: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS mld_slice: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    power_mw                58.097    (0.800 ns, every valid high in 2,984 of 2,984 cycles)
    line rate check: PASS
    power_mw                48.643    (0.909 ns)
    line rate check: PASS
    eco: before, setup 13.5 ps, hold 10.0 ps, 0 limit violations
    eco: nothing to repair
    eco: before, setup 122.5 ps, hold 10.0 ps, 0 limit violations
    eco: nothing to repair
    SCAN SHIFT PASS: 9 chains, longest 838
    RESET CHECK PASS
    check_floorplan: 9 passed, 0 failed
    check_handoff: 13 passed, 0 failed
    lef-check: the abstract equals that of release 3.0

The clone has no lock folder beside it, so sign-off judges the lock as not applicable there; in the
working checkout it passed (run r35). ``record`` passed against runs/signoff.csv:

the figures are r35's, since the layout is r35's byte for byte:

======================================================= ====================================
file                                                    digest
======================================================= ====================================
release 4.0's routed DEF                                sha256 9e0eb013...e24d6fc (r35's)
release 3.0's routed DEF, rebuilt from 3d4baa2          sha256 881c4d68...f994e (r32's)
release 4.0's hand-off LEF                              md5 4ee0efd3...2eb43e (release 3.0's)
======================================================= ====================================

Release bars and hand-off
-------------------------

``signoff run signoff/mld_slice_1250.toml --release`` gave ``SIGNOFF PASS`` in 10 min 5 s and
``signoff run signoff/mld_slice.toml --release`` in 9 min 14 s, each with ``frozen`` 4 of 4, ``goals`` 17
of 17 (``power_mw`` 50.218 against 50.5 and 43.023 against 45.0, the latencies 7, 5 and 5) and ``record``
20 of 20. ``make handoff-check`` passed 13 of 13 on the views in build/handoff: the GDS, the LEF equal to
release 3.0's, the Liberty views of both modes at both corners, the netlist, the SPEF of both corners, the
four SDC files, the plain SDC of both grades and of shift mode, and the ring map.

CI
--

``.ci/run`` on a clean clone of 08f0383 with an empty HOME ended ``ci: 10 passed, 0 failed`` in 16 min 59 s,
run alone on the machine. Its first run, on 4fd77d3, failed ``ci-signoff``: the make macro that runs the
sign-off command passed the shell's process number in place of its exit status (``exit: Illegal number``),
which the next commit mended.
