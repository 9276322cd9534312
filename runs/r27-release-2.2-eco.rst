r27: release 2.2, a ring crossing that no reset cuts
====================================================

Release 2.2 takes the usage rule of release 2.1 away, that a reset of one domain alone must start while
the ring's transfer handshake is idle (design review, H3 and H4), by taking both resets off that
handshake, made as a metal-only ECO on release 2.1's routed layout. This record covers the change and its
review, the proofs, the bench runs and the reset check, the ECO stage and its sign-off. The figures are
from the working checkout at commit 454061c with the layouts that ``make signoff`` builds; run r28
repeats them from a clean clone of the release commit.

The change
----------

Release 2.1 cleared the ring's request with the ring reset and the core's acknowledge with the core reset.
In release 2.2 the request falls only when the ring sees the acknowledge, and the acknowledge follows the
synchronized request at every ``clk`` edge, in reset or not; the copy keeps its mask in the core reset
(eco/2.2/rtl.patch, two registers lose their reset and ``cdc_handshake`` its ``ring_reset`` port). A core
reset during a transfer now lets the transfer finish without a copy, and the core's ``want`` brings the
set back, so a set written while the core is in reset arrives about one handshake later than in release
2.1, where the reset held the acknowledge low and the core copied at its first edge out of reset.

Other forms were tried before this one, each with the proof below, and each kept a known value for the
handshake's registers after the power-up reset: a ring that clears the request while it sees both resets,
a core that holds the acknowledge high in its reset, a core whose acknowledge holds still in its reset, a
clearing handshake between the two sides with an echo, and a round token with a two-bit echo. Every one
failed the proof, with a counterexample of 34 to 138 steps in which one side acts on a level that the other
has already changed (the stable copy, the update applied, or no garbage at power-up). The first two stay
as self-tests that must fail (``both_reset`` and ``ack_forced``), and design review row H5 stays open with
them.

Proof
-----

tests/formal/ring_crossing.sv (eco/2.2/formal.patch) runs the handshake and the ring on free clocks that
may stop, with synchronizers whose first stage may take a change one edge late, each reset alone or both at
any time at the specified lengths, and a random start state. ``make eco22-formal``::

    PASS  ... (ring_crossing-prove 44 s, ring_crossing-idle 2 s, ring_crossing-cover 6 s,
          status_crossing-prove 20 s, status_crossing-cover 43 s)

The safety proof covers the stable copy (the ring never writes the shadow from the edge at which the
core's synchronizer holds a request until the core has acknowledged it), every accepted set reaching the
core unless a core reset comes after it or the ring sees both resets, ``refused`` for every update that is
not taken outside the ring reset, and no set copied after the power-up reset that the ring never took. The
idle proof shows that in every phase but idle the side that moves next does so within 4 of its own edges
once the other has had its turn. The covers reach copies after a ring reset cut across a transfer (with
``clk`` still for four ``ring_clk`` edges of it) and after a core reset. ``make eco22-formal-selftest``
fails as it must on release 2.1's handshake (update lost, step 38; with the stable copy alone, step 44), on
a ring that takes an update while the acknowledge is still up (step 38), with one round of the power-up
reset (garbage copy, step 19), on the two handshakes above with a value from the resets (stable copy,
steps 44 and 48), and on the status crossing's own three self-tests. The status crossing is unchanged, and
its proof passes on the patched RTL.

Bench and reset check
---------------------

Three runs of the patched bench (eco/2.2/tb.patch) reset one domain at each ``ring_clk`` and ``clk`` edge
of a shadow transfer, up to 8 cycles of each clock after the update, with each reset at its minimum length,
and take a second update in the first ``ring_clk`` cycle after it, at ratios of ``clk`` to ``ring_clk`` of
1/4, 0.45, 1/2, 1, 2, 2.5, 3 and 11 (at 1/4 and 1/2 for every position of the update within the ``clk``
period). After each case the checker reads the ring back and runs a frame through the model for each set
the core could hold; the core must hold the newest set that the ring took, and an update not taken must
have set ``refused``.

.. list-table::
   :header-rows: 1

   * - run
     - cases
     - release 2.1's RTL
     - release 2.2's RTL
   * - ``ring_reset_sweep +seed=51``
     - 638
     - fails 8 at ratio 1/4 (H3)
     - passes, 3.6 s
   * - ``core_reset_sweep +seed=52``
     - 836
     - passes
     - passes, 2.5 s
   * - ``clk_stop_sweep +seed=53``
     - 1,480
     - fails 8 at ratio 1/4, ``clk`` held after its second edge (H4 with the
       clock held)
     - passes, 4.6 s

A failing case on release 2.1 reads::

    MISMATCH test=ring_reset_sweep ring_rst_n alone, ratio 1/4, phase 0, edge 4 (update at 37653.217 ns,
    ring_rst_n from 37673.218 ns, out of reset at 37743.217 ns, update at 37743.217 ns): the core holds the
    set of the update at 37653.217 ns, but the ring's newest taken update is the set of the update after the
    reset at 37743.217 ns (refused 0), so an update was taken and never applied

``core_reset_sweep`` passes on release 2.1: in a zero-delay simulation the request stays low for at least
one ``ring_clk`` cycle around the core's exit from reset, so the core sees it low and copies the new set
later, and the copy in the cycle of a write that H4 describes is torn only in silicon. The proof's
self-test on release 2.1 fails on the stable copy; the bench does not, which stays a listed weakness. (Run
r29 later found that this self-test's counterexample uses a ring reset, and added a self-test with the core
reset alone and a simulation that judges each copy by its timing; both fail on release 2.1.) A check of the
sweep itself, on a copy of release 2.2 whose core never raises ``want``, fails with 224 mismatches. Every
earlier run passes on release 2.2's RTL with the patched bench. The ``restore`` run had assumed release
2.1's timing for an update taken during a core reset, which the core copied at its first edge out of reset;
it now expects the update to come back through ``want``. ``signoff run --only lock,design,bench`` of the
configuration passes its 16 runs in 1 min 29 s, and ``make eco22-on-2.1`` fails the two runs, as it must.

The runs also showed that the core raises ``want`` from the first edge of its reset, so the ring sends its
shadow again while the core is in reset and refuses an update then (J5); the specification now says so.
The bench is two-state and zero-delay, so its synchronizers always take two edges; late resolution is the
proof's.

Release 2.2's reset check holds the thirteen reset-less registers of both handshakes at 0 through the first
round of the power-up reset and starts every other register unknown, then runs a shadow transfer and a
first frame-start error and reads them back. It fails on any unknown control output, status bit or
handshake register. A value put in at time zero alone is not enough: at the first two ``clk`` edges the
core's reset is still unknown, and ``fs_request`` takes an unknown from it that never drains in four
states. ``make eco22-reset-check`` passes, and ``make eco22-reset-check-selftest`` fails as it must with
the registers left unknown (29,942 unknown values).

Spares and the ECO stage
------------------------

eco/2.2/layout.tcl starts from release 2.1's final database, checks the gates that it rewires against
their form there, and takes the free spares nearest to the handshake's flip-flops, all of cluster 4::

    spare spare_04_NAND2x1_0 NAND2x1_ASAP7_75t_L at 32.724 15.255 um
      A on _06842_, farthest pin 14.53 um
      B on _07644_, farthest pin 13.50 um
      Y on eco22_hold_in_reset_n, farthest pin 0.86 um
    spare spare_04_INVx2_0 INVx2_ASAP7_75t_L at 31.860 15.255 um
      A on eco22_hold_in_reset_n, farthest pin 0.86 um
      Y on eco22_hold_in_reset, farthest pin 3.32 um
    spare spare_04_AO22x1_0 AO22x1_ASAP7_75t_L at 35.181 15.255 um
      A1 on net3923, farthest pin 17.50 um
      A2 on net3923, farthest pin 17.50 um
      B1 on eco22_hold_in_reset, farthest pin 3.32 um
      B2 on _35915_, farthest pin 17.25 um
      Y on eco22_request_next, farthest pin 16.96 um
    spare spare_04_INVx2_1 INVx2_ASAP7_75t_L at 32.076 15.255 um
      A on _06893_, farthest pin 16.04 um
      Y on eco22_request_seen, farthest pin 15.90 um

The ring's request keeps release 2.1's next-value gate, which the ring reset forces low; the AND-OR adds
``request & ~acknowledge_seen & ring_reset`` to it. Rewiring that gate's inputs would have been shorter,
but three of its nets (``ring_update``, the ring reset and the accept) run on M4 and M5, which the ECO
holds. The core's acknowledge takes the synchronized request from the second inverter, and release 2.1's
NOR2 stays for the copy. Twelve nets are routed again, on M2 and M3 with vias, every other net held::

    nets held as in the start: 39891
    nets rerouted: 12
      _06842_: 7 pins, M1 M2 M3 VIA12 VIA23
      _06893_: 3 pins, M1 M2 M3 VIA12 VIA23
      _07565_: 2 pins, M1 M2 VIA12
      _07644_: 5 pins, M1 M2 M3 VIA12 VIA23
      _35915_: 4 pins, M1 M2 M3 VIA12 VIA23
      eco22_hold_in_reset: 2 pins, M1 M2 M3 VIA12 VIA23
      eco22_hold_in_reset_n: 2 pins, M1 M2 VIA12
      eco22_request_next: 2 pins, M1 M2 M3 VIA12 VIA23
      eco22_request_seen: 2 pins, M1 M2 M3 VIA12 VIA23
      net3923: 3 pins, M1 M2 M3 VIA12 VIA23
      spare_04_low_0: 9 pins, M1 M2 VIA12
      spare_04_low_1: 9 pins, M1 M2 M3 VIA12 VIA23

The first run of the stage failed its own DEF check on ``GCELLGRID``: the router set a grid of 540 for M2
and M3 where release 2.1's DEF has 570. The stage now puts the start's grid back after routing. The masks
that change are M1 (only the enclosures of the new V1 cuts), V1, M2, V2 and M3, for the reason of release
2.1: the cells' pins are on M1, and the router starts at M2. No cell is added, removed, moved or resized.

Sign-off
--------

``make eco22-signoff-run`` first failed on the bench run ``restore`` (20 mismatches) and, through it, on
coverage, mutants and the gate-level runs, and on ``record``, which has no row for a new configuration. The
bench had assumed release 2.1's timing for an update taken during a core reset (above). With the patched
bench, ``signoff run signoff/mld_slice_eco22.toml --record`` passed in 10 min 21 s and wrote the
configuration's row::

    PASS  frozen       17 of 17 items passed
    PASS  goals        14 of 14 items passed
            note: nets_rerouted = 12, with no bound
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mld_slice_eco22: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change of ports, pins, pin order, outline, the base layers or any layer from V3 up, and
the goals hold ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0. Equivalence
was judged against the synthesized patched RTL. Coverage stays at 100% of lines and branches, and mutants at
96.7% of all and 85.0% of the control draw (bars 85% and 70%). Release 2.1's draw left 8, 92 and 95 alive;
release 2.2's also leaves 109, the copy without its mask in the core reset, which in release 2.2 loads only
the pending set's data that the reset has marked not valid. ``make eco22-formal-mutants`` proves it
(mutant109.sby by k-induction, with a self-test that holds the pending data equal and fails at step 2),
beside the proofs of the others. Its first run stopped at mutant 94: the miter's scale part still named the
handshake's ``ring_reset`` port, and the formal patch now drops it there too. The second run passed in
4 min 54 s with four jobs: mutants 8, 91, 94 and 109 proved (56, 72, 87 + 12 + 11 and 52 s), and each
self-test failed as it must. The steps after the run (``make eco22-after``) passed in 2 min 41 s: the
ECO stage found nothing to repair (setup 41.3 ps, hold 13.6 ps), the clock, stall and hold reports, the scan
shift of all nine chains (longest 838), the reset check, the floorplan check with the five spares in use,
the hand-off (13 of 13) and the abstract against release 2.1's.

Release 2.2 against release 2.1
-------------------------------

Sign-off's figures of the two configurations in the same ``make signoff`` (working checkout).

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1
     - 2.2
   * - setup slack, func/SS and shift/SS
     - +41.5 and +769.5 ps
     - +41.5 and +769.5 ps
   * - hold slack, func/FF
     - +12.5 ps
     - +12.5 ps
   * - stall path, port to copies and from the copies
     - +271.5 / +14.0 / +40.2 ps and +479.4 / +20.5 ps
     - the same
   * - the crossing's own paths (layout tool, extracted)
     - into ``u_ring.fs_acknowledge``: setup +9,839.1 ps (SS), hold +33.2 ps
       (FF), r25
     - into ``u_handshake.request``: setup +5,715.9 ps, hold +44.9 ps; into
       ``u_handshake.acknowledge``: setup +744.4 ps, hold +36.1 ps
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (against 2.0)
     - 0, 0, 0, 0 (against 2.1)
   * - nets routed again
     - 4
     - 12, on M1 (via enclosures), M2 and M3
   * - spares in use, free
     - 1 (``spare_05_INVx2_0``), 311
     - 5 (2.1's and four of cluster 4), 307
   * - wire length and wire capacitance
     - 188,054 um, 26.5218 pF
     - 188,168 um, 26.5429 pF
   * - scan chains
     - 9, longest 838
     - 9, longest 838
   * - power, workload
     - 47.568 mW
     - 47.568 mW (+0.26 uW)
   * - static IR drop, VDD and VSS
     - 2.05% and 1.74%
     - 2.05% and 1.74%
   * - ``clk`` insertion at SS, min / mean / max
     - 185.1 / 205.3 / 219.7 ps
     - 185.1 / 205.3 / 219.7 ps

Nothing that sign-off times moved by more than 2 fs but the shift setup at FF and TT (2 fs less). The
abstract is release 2.1's byte for byte (``make eco22-lef-check``).

Not run or open
---------------

- H5 stays open (above); a four-state simulation must hold the thirteen registers at 0 through the first
  power-up round.
- The extraction comparison fails on release 2.2's layout as on 2.0's and 2.1's, a listed miss. ``make
  eco22-parasitics-compare``, run after the release run r28 on the same layout, reads the flow's worst
  setup at SS 2.43 ps under sign-off's (+39.12 against +41.55 ps, limit 2.0 ps), hold at FF 1.08 ps under
  (+11.44 against +12.52 ps), and wire capacitance 0.70% above sign-off's (26.7291 against 26.5429 pF).

Moved from the specification
----------------------------

The specification gave this account of release 2.1's handshake until release 5.0. Release 2.1 reset the
request with the ring reset and the acknowledge with the core reset, so a reset of one domain alone during
a transfer cut the handshake while the other side's synchronizer still held its level. With ``clk`` at
half the rate of ``ring_clk`` or slower, a ring reset alone could lose the update that followed it, and
with ``clk`` stopped during a ring reset, or at two to three ``clk`` edges a ``ring_clk`` cycle with a core
reset alone, the core could copy the shadow in the cycle that the ring wrote it (design review, H3 and H4).
