r16: figures of record for the layout of r15
============================================

The layout of r15 moved the sign-off's cell area by 3.8% from the figures of record, so its whole run
failed only the record check. This run rebuilt it from a fresh clone of commit 73f7a70 with an empty
build folder (``make gds``) and ran the whole sign-off with ``--record``. The routed DEF is byte for byte
the one of r15. Together the two steps took 12 min 23 s of wall time, with other work on the machine.

::

    SIGNOFF PASS mld_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=5492.1 wire_length_um=1.8582e+05 power_mw=48.721 period_ns=0.909 setup_slack_ns=0.037188 hold_slack_ns=0.013472 ...

``runs/signoff.csv`` now holds these figures (cell area 5,492.1 um2, wire length 185,824 um, power
48.7206 mW, setup +37.188 ps, hold +13.472 ps). The other figures did not change. The steps that ``make
signoff`` runs after the sign-off were not run here; the release run r17 runs them all.
