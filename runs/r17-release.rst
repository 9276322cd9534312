r17: release 1.0
================

Release 1.0 is commit aacdafd (tag ``v1.0``). This run took a fresh clone of it with an empty build
folder and ran, one after another, ``make signoff``, ``signoff run signoff/mld_slice.toml --release``
and ``make handoff``. Each passed. The routed DEF is byte for byte the one of r15 and r16.

================================================ ============ ==================================
step                                             wall time    verdict
================================================ ============ ==================================
``make signoff`` (synthesis to GDS, sign-off,    13 min 45 s  every step passed
ECO check, clock report, scan shift, reset
check, floorplan check, hand-off views)
``signoff run ... --release``                    9 min 21 s   ``SIGNOFF PASS``, nothing open
``make handoff``                                 6 s          views up to date, check passed
================================================ ============ ==================================

Within ``make signoff``, by the times of the files that each step wrote (start 10:42:56): synthesis
done after 5 s, placement after 17 s, clock trees (with the SRAM tap trials) after 2 min 48 s, global
route after 2 min 53 s, detailed route and final layout after 3 min 0 s, GDS after 3 min 17 s, the
whole sign-off run after 11 min 13 s, the clock report, scan shift and reset checks after 13 min 2 s,
and the hand-off views after 13 min 41 s.

The formal proofs of the surviving mutants ran on the same commit in another checkout at the same
time (``make formal-mutants``, all four proved, and ``make formal-mutants-selftest``, all four
self-tests failing as they must). The wall times include that load.

From ``make signoff``::

    SIGNOFF PASS mld_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=5492.1 wire_length_um=1.8582e+05 power_mw=48.721 period_ns=0.909 setup_slack_ns=0.037188 hold_slack_ns=0.013472 ...
    eco: before, setup 36.6 ps, hold 13.5 ps, 0 limit violations
    eco: nothing to repair
    SCAN SHIFT PASS: 9 chains, longest 837
    RESET CHECK PASS
    check_floorplan: 7 passed, 0 failed
    check_handoff: 13 passed, 0 failed

From the run with ``--release``::

    SIGNOFF PASS mld_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

From ``make handoff``::

    PASS  lef              182.952 x 114.48 um as the die, 270 pins; the L blocked and the notch free on 13 layers (LVTN to M9); 58 notch pins 0.100 um back from the edge, open to it
    check_handoff: 13 passed, 0 failed

Not run or not checked
----------------------

- ``make parasitics-compare`` is not part of the release: it fails on worst setup by 2.5 ps (r14).
- ``make formal-mutant94-whole`` does not finish within its budget and stays a listed miss (r13).
- The design rule deck ran on 46 of the die's 228 windows. On the same build, four more draws
  (``signoff run ... --only drc --seed N`` for N of 2 to 5, each into its own folder) passed too
  (``PASS  drc  3 of 3 items passed`` each, 201 to 223 s). How far the five draws overlap was not
  measured, so the whole die is not known to be covered.
- The figures on SRAM paths, SRAM power and the IR drop that rests on it are estimates.
