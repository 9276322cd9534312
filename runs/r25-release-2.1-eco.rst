r25: release 2.1, the status crossing in metal
==============================================

Release 2.1 takes the status crossing's clock-ratio and power-up conditions away (design review, G4) by
a change to the ring's acknowledge, made as a metal-only ECO on release 2.0's routed layout. This record
covers the change and its review, the proofs and bench runs, the ECO stage and its sign-off. Run r25 is
a clean clone of commit 633e2a7 with an empty build folder; the figures below are r25's unless named
otherwise, and the working checkout gave the same DEFs (md5 d4987117 for 2.0, b2ea3abe for 2.1).

The change
----------

Release 2.0's ring held ``fs_acknowledge`` at 1 while it saw both resets and for one edge more. The
proof over both clocks showed that this hold can retire a request that the ring never took, once the
ring's lagging view of ``rst_n`` overlaps the core's first requests after its reset. In release 2.1 the
acknowledge follows the synchronized request alone (eco/rtl.patch, 1 line of logic and the register
``fs_flush`` gone). On free clocks, with synchronizers that may take a change at their third edge and
resets in any order and overlap, the proof passes by property-directed reachability in 16 s, its
covers are reached in 25 s (an error at a sending edge; the chosen error carried after a slow ``clk``,
after ``clk`` stood still in the power-up reset and after a short overlap), and its four self-tests fail
as they must: the lossy controller at step 53, release 2.0's ring at step 51, one power-up round at step
29, and the shadow handshake with one round at step 19 (``make eco-formal-status`` and
``make eco-formal-status-selftest``, working checkout).

The review before the patch (design review, H1 to H7) broke the first text of the change twice at
power-up: with one round of 4 ``clk`` and 4 ``ring_clk`` edges, a synchronizer that resolves one edge late
lets a stale acknowledge retire the core's clear and then the first error (H1), and lets the core copy
a set that the ring never took (H2). The power-up reset is now two rounds, and both proofs assume the
late-resolving synchronizer. H3 and H4 are cuts of the shadow handshake by a reset of one domain alone
during a transfer, from release 1.0 and not changed here; the integration notes now state the rule that
avoids them. H5 to H7 were settled in the documents.

Spares and the ECO stage
------------------------

The change needs one inverter between the request synchronizer's QN and the acknowledge's D, and no
register, so no chain or clock changes. ``eco/layout.tcl`` picks the free spare inverter nearest to the
two flops::

    spare spare_05_INVx2_0 INVx2_ASAP7_75t_L at 31.860 43.335 um
      A from u_ring.u_fs_close_sync.stage2$_DFF_P_/QN, 13.01 um
      Y to u_ring.fs_acknowledge$_DFF_P_/D, 15.15 um
      tie spare_05_low_0 keeps 11 inputs
    left driving nothing: _60513_ _60512_ u_ring.fs_flush$_DFF_P_

311 spares and the other inverter of cluster 5 stay free. The router moves neighbouring wires to make
room whatever their wire type, so every other net is held for the routing session: its shapes become
fixed special wires and its own wire is detached, and after routing the copies go and the wires are
attached again. The touched nets route in 2 s::

    nets held as in the start: 39895
    nets rerouted: 4
      _06886_: 4 pins, M1 M2 M3 VIA12 VIA23
      _35988_: 1 pins, no wires
      eco21_fs_request_seen: 2 pins, M1 M2 M3 VIA12 VIA23
      spare_05_low_0: 12 pins, M1 M2 M3 VIA12 VIA23
    check_eco_def: every other net, cell, pin and supply wire is as in the start

The masks that change are M1 (only the enclosures of the new V1 cuts, since the router starts at M2),
V1, M2, V2 and M3: the pins are on M1, and 13 to 15 um of wire take M2 and M3. V3 up to M9 are held,
and sign-off's ``frozen`` found 0 changes on each, on the base layers, ports, pins, pin order and
outline.

A first version of the stage spliced the new wires into the DEF text. Its DEF held every net, but the
database read back from that DEF ordered the supply pins first, and the abstract then differed from
release 2.0's in pin order. Attaching the kept wires again leaves the database as release 2.0 wrote it,
and the abstract is byte-equal.

Sign-off
--------

``make signoff`` gave ``SIGNOFF PASS`` for release 2.0 with every step after it, then failed release
2.1 only on ``record``, which has no row for a new configuration::

    SIGNOFF PASS mld_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mld_slice_eco: run once with --record, and commit it
    SIGNOFF FAIL mld_slice_eco (not signed off): 29 passed; failed: record; not applicable: antenna, ...

``--release`` failed the same way (7 min 20 s), and ``make eco-handoff`` passed. In the working
checkout ``signoff run signoff/mld_slice_eco.toml --record`` then gave ``SIGNOFF PASS mld_slice_eco: 29
passed; not applicable: antenna, rebuilt, levels, faults, record`` and wrote the rows, and the steps
after it passed on that run::

    eco: nothing to repair
    SCAN SHIFT PASS: 9 chains, longest 838
    RESET CHECK PASS
    check_floorplan: 9 passed, 0 failed   (spares: in use: spare_05_INVx2_0)
    check_handoff: 13 passed, 0 failed
    eco: the abstract of release 2.1 equals that of release 2.0

Equivalence of the edited netlist is sign-off's: ``equiv`` against the synthesized patched RTL and
``rtl`` against the patched RTL passed, with the idle ``fs_flush`` among the netlist's registers. An own
equivalence run of the final netlist, as release 1.1 made one, ended inconclusive at its 240 s budget
(48 spare flops and ``fs_flush`` without partners, registers held as complements), so it is not a step
of release 2.1. The bench, coverage and mutants hold their bars on the patched RTL (100% lines and
branches, mutants 96.7% and 90.0%, survivors 8, 92 and 95 as in release 2.0's draw), and the survivors'
proofs pass on the patched RTL (``make eco-formal-mutants``: 18, 25 and 56 s). Gate-level simulation of
all runs passed from three random starts and all ones, on both netlists (24 of 24).

Before and after
----------------

================================================ ======================== ========================
figure                                           2.0 (r25)                2.1 (r25)
================================================ ======================== ========================
setup, func/SS                                   +41.5 ps                 +41.5 ps
hold, func/FF                                    +12.5 ps                 +12.5 ps
setup, shift/SS                                  +769.5 ps                +769.5 ps
crossing's own path into the acknowledge, SS     +9,669.5 ps setup        +9,839.1 ps setup
crossing's own path into the acknowledge, FF     +30.5 ps hold            +33.2 ps hold
stall, port to copies: setup SS, hold FF and SS  +271.5, +14.0, +40.2 ps  +271.5, +14.0, +40.2 ps
stall, from the copies: setup SS, hold FF        +479.4, +20.5 ps         +479.4, +20.5 ps
``clk`` port skew from the mean, func/SS         19.1 ps                  19.1 ps
``ring_clk`` mean insertion, SS (clock report)   70.7 ps                  70.7 ps
wire length                                      188,027 um               188,054 um
wire capacitance, sign-off                       26.5168 pF               26.5218 pF
cells added, removed, moved, resized             (new layout)             0, 0, 0, 0
nets rerouted                                    (new layout)             4
chains                                           9, longest 838           9, longest 838
hold buffers (hold report)                       1,433                    1,433
spares in use                                    0 of 312                 1 of 312
power, workload                                  47.568 mW                47.568 mW
static IR drop, VDD and VSS                      2.048% and 1.737%        2.048% and 1.737%
================================================ ======================== ========================

The crossing's own path runs from the request synchronizer through the spare in 2.1 and from
``fs_flush`` (hold) or the ring reset synchronizer (setup) in 2.0. Power rises by 0.04 uW.

Extraction against sign-off's
-----------------------------

``make parasitics-compare`` on release 2.0's layout and ``make eco-parasitics-compare`` on release
2.1's (working checkout, on each release's sign-off parasitics) gave the same figures::

    wire capacitance            26.7016      26.5168      +0.70% pF     (2.0)
    wire capacitance            26.7069      26.5218      +0.70% pF     (2.1)
    worst setup SS: flow   +39.12 ps, sign-off   +41.55 ps, difference  -2.43 ps
    worst hold  FF: flow   +11.44 ps, sign-off   +12.52 ps, difference  -1.08 ps
    FAIL worst setup slack -2.43 ps from sign-off's (limit 2.0 ps)

The listed miss stands at 2.43 ps (2.5 ps on release 1.0's layout in r14).

Not done
--------

The shadow handshake's cuts H3 and H4 are not fixed, and the four-state simulation of the status
handshake stays unknown without a start value (H5). The old bench runs keep one round of the power-up
reset, which serves in simulation, where a synchronizer always takes two edges. The specification's
latency bounds hold for steady clocks; ``slow_start`` changes the speed of ``clk`` within a handshake, and
its captures pass the bench's checker there too, which the specification does not bound.

Moved from the specification
----------------------------

The specification gave these notes of release 2.1 until release 5.0.

- Clusters 5 and 4 were in reach, 15.7 and 16.8 um from the acknowledge, with two inverters each.
  Rewiring release 2.0's AND3 would have needed no spare, but it would have changed an existing gate,
  where the spare left every gate of release 2.0 as it was and moved only the acknowledge's D.
- ``short_overlap`` and ``slow_start`` each lose four errors on release 2.0's RTL (``make eco-on-2.0``),
  and there only in the last kind of case of each run: where ``clk`` and ``ring_clk`` both run, a request
  that the hold retired early is still sampled once and sets the bit late. Both pass on release 2.1's
  RTL, from the seeds in the sign-off configuration and from random and all-ones start states.
