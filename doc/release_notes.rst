Release notes
=============

Release 6.1
-----------

Release 6.1 repairs the first ``clk`` edge after a core reset. In releases
1.0 to 6.0 the stall copies were held at 0 in reset, so that edge was a
transfer whatever ``stall`` was. A sample that the source held on the port
through a stall across the reset was taken there, and if it was a frame start
it was taken again at the first transfer after the stall as an ordinary
sample: the frame held one symbol too many, every later symbol came one
transfer late, a set that reached the core during the stall applied at that
frame start, and ``fs_close`` reported an error that the source never made.
Now the copies follow the port in reset too, so that edge is a transfer only
if ``stall`` was low at the edge before, as every other edge is
(specification, section Resets). The function is otherwise release 6.0's,
and so are the ports, pin order, port budgets, latencies and ring map.

Both outlines are laid out again from the repaired netlist, which
synthesizes to 23,004 cells (release 6.0: 22,378). The frozen outline keeps
its outline, pins and abstract. The compact derivative grows, its notch
corner one row higher, to 165.888 x 103.680 um (17,199.3 um2), since the
specification's rule gives 192 rows for this netlist (53.04% at the
floorplan, 53.61% on release 6.0's 191 rows).

Run r42 signed both layouts off at all four configurations in the working
checkout, and a clean clone of commit b68faa0 passed ``make signoff``
(``SIGNOFF PASS`` for all four configurations and every step after them,
63 min 24 s), ``--release`` of all four configurations and the hand-off
check of both outlines, with the same layouts byte for byte. At line rate the slice draws 46.33 mW at 1.25 GHz and
39.59 mW at 1.1 GHz in the frozen outline, 46.66 and 39.82 mW in the compact
one.

What changed
~~~~~~~~~~~~

- RTL: the four stall copies have no reset, and the gates whose registers take
  the core reset open with it (the control gates of the controller and the
  bias unit, the queues' count gates and the delay stages' output gates).
- Bench: the bench of record counts an edge as a transfer only if ``stall``
  was low at the edge before, the first edge after a core reset too, and
  ``test=resets`` holds the stall across a core reset until the ring has sent
  the set again, with a frame start on the port at the first edge after the
  reset. It fails on release 6.0's RTL (20 level-1 mismatches).
- Proofs: the control part's lemmas follow the new reset, and mutants 7, 92
  and 94 are proved again.
- Layout: the frozen outline's region table follows the new unfenced
  placement (level 3 whole in the south-east beside the stage-2 pair), and
  the compact outline takes 192 rows with the stage-2 pair at its notch
  corner and the pin table derived again.
- Documents: the decoder latencies are counted in transfers, a set that
  changes D1 or D2 has a rule under which its frame is known (integration
  notes, section Programming), and the rules of which pops and clears count
  at a frame start, of ``clamped``, of the ring in its own reset and of the
  edges that a reset covers are stated exactly.

Building release 6.0
~~~~~~~~~~~~~~~~~~~~

Release 6.0 builds from commit 1b76914 with its own Makefile, in a folder of
its own::

    mkdir -p ../release_6.0 && git archive 1b76914 | tar -x -C ../release_6.0
    make -C ../release_6.0 signoff

Known limitations
~~~~~~~~~~~~~~~~~

- The compact derivative's die is 0.864 um wider and 0.540 um taller than
  release 6.0's, with its notch corner at (82.944, 51.840) um instead of
  (82.512, 51.570) um, so a chip built against release 6.0's compact views
  needs the new LEF and pin table.
- The limitations of releases 6.0 and 5.0 below stand for both outlines.

Release 6.0
-----------

Release 6.0 adds a compact derivative of release 5.0: the same netlist in the
outline that the specification's rule gives it today, a 1.6:1 L of
165.024 x 103.140 um (17,020.6 um2) filled to 53.25% at the floorplan, against
the frozen 182.952 x 114.480 um (20,944.3 um2) that release 1.0's netlist
sized. It signs off at both grades on one layout, as configurations
``mld_slice_compact_1250`` (0.800 ns) and ``mld_slice_compact`` (0.909 ns),
with the same function, ports, pin order along each edge, port budgets,
latencies and bench. The released macro in the frozen outline is release
5.0's layout byte for byte and keeps signing off at both grades, since the
frozen outline is the chip's contract; a chip whose level-1 decoder fits the
smaller notch (82.512 x 51.570 um) can take the derivative, which saves
0.251 mm2 over 64 slices and 0.224 mm2 over 57.

Release 6.0 is commit 1b76914 (tag ``v6.0``). Run r40 signed the derivative
off in the working checkout, and in run r41 a clean clone of the release
commit passed ``make signoff`` (``SIGNOFF PASS`` for all four configurations
and every step after them, 79 min 40 s), ``--release`` of all four
configurations and the hand-off check of both outlines, with the frozen
layout of run r37 and the compact layout of run r40 byte for byte.

What changed
~~~~~~~~~~~~

- Flow: ``OUTLINE=compact`` lays out the one synthesized netlist into
  build/flow_compact with the settings of flow/compact.tcl: the outline, the
  pin table derived from the frozen one (``make pin-table-compact``), the
  stage-2 pair at the west end of the south-east leg over a VDD bump, the
  mesh at 8.1 um with 2.0 um straps on M8 and M9, 45 pF of decaps and the
  region table of its own placement. The frozen outline's settings are
  unchanged, and its layout is run r37's DEF byte for byte.
- Sign-off: signoff/mld_slice_compact.toml and mld_slice_compact_1250.toml
  include the locked limits of the derivative (die area 16,900 to
  17,300 um2, power at line rate 45.0 and 50.5 mW) and their own bumps;
  ``[frozen]`` moves to signoff/mld_slice_frozen.toml, which only the frozen
  outline's configurations include. ``make signoff`` runs both outlines side
  by side, each from synthesis to its hand-off views.
- Checks: the floorplan check holds the outline (the frozen sizes, or the
  compact's 1.6:1 ratio and quarter notch), the compact utilization at 53.0%
  within 0.5 on either side, and each outline's region table. The hand-off
  check takes each outline's file names.
- Hand-off: the derivative's views are built into build/handoff_compact with
  every file name starting ``mld_slice_compact`` (GDS, LEF, netlist, SPEF,
  Liberty views named ``mld_slice_compact_slow`` and so on, the SDC of each
  grade, the ring map); the cell keeps the name ``mld_slice``.
- Documents: the specification describes the design as it is, with the
  budgets and trials of earlier releases left to their run records; the
  integration notes give release 5.0's clock tree and the derivative; design
  review row M2 is graded serious, and rows N1 to N7 review the compact
  floorplan.
- CI runs its groups in lanes side by side, with the compact outline through
  placement and its early sign-off.

Building release 5.0
~~~~~~~~~~~~~~~~~~~~

Release 5.0 builds from commit eed5897 with its own Makefile, in a folder of
its own::

    mkdir -p ../release_5.0 && git archive eed5897 | tar -x -C ../release_5.0
    make -C ../release_5.0 signoff

Its layout is the frozen outline's layout of this release.

Known limitations
~~~~~~~~~~~~~~~~~

- The derivative's static drop rests on the assumed bump array (40 um, the
  first bump at (11.5, 12.0) um, as for the frozen outline): the compact L
  holds four bumps of each rail, and the drop at 0.800 ns is 2.66% (VDD). A
  chip that places the slice on another phase of its bump array must check
  the drop again.
- The limitations of release 5.0 below stand for both outlines.

Release 5.0
-----------

Release 5.0 brings the power at line rate within the chip's demapper budget
of 2.88 W at both grades: 46.30 mW a slice at 1.25 GHz (2.64 W for 57
slices, goal 50.5 mW) and 39.55 mW at 1.1 GHz (2.53 W for 64 slices, goal
45.0 mW), against release 4.0's 58.10 and 48.64 mW. The power window of record
is now the line-rate window in both configurations. The function, the four
SRAMs and their organization, the outline, pins and abstract, the port delays,
the latencies (7, 5 and 5) and the locked bench are release 4.0's, and one
routed layout signs off at both periods. The LEF is release 4.0's file byte
for byte.

Release 5.0 is commit eed5897 (tag ``v5.0``). Run r37 signed it off in the
working checkout, and in run r38 a clean clone of the release commit passed
``make signoff`` (``SIGNOFF PASS`` for both configurations, the lane proofs
and every step after them, 60 min 9 s), ``--release`` of both configurations
and the hand-off check, with r37's layout byte for byte. Over the whole
workload the slice draws 41.53 mW at 1.25 GHz and 36.00 mW at 1.1 GHz.

What changed
~~~~~~~~~~~~

- RTL: levels 2 and 3 no longer form metrics (specification, section Levels 2
  and 3). Level 3 forms both candidates as one sum of a bias difference and
  -4P; level 2 uses the returned level-1 bit first and chooses each pair's
  point by comparing the product with a frame-static threshold. New builders
  (``pair_builder``, ``difference_builder``) hold the thresholds and bias
  differences, the level-2 lane starts at the third carry hop, the level-2
  output repeater and the level-3 decision repeater go, and a second level-3
  output repeater comes. The lanes hold 1,864 fewer flip-flops clocked in
  every cycle. The change was reviewed before the RTL work (design review,
  rows M1 to M4).
- Proofs: ``make lane-equivalence`` proves both levels with their tables
  equal to release 4.0's for every scale, prior set, sample and decided bit,
  with a self-test each; the surviving mutants of this draw (7, 92, 94) are
  proved again on the new RTL.
- Constraints: constraints/mld_slice.sdc stops with a message when no grade
  is set, and shift mode has a file per grade
  (``mld_slice_shift.sdc`` for 1.1 GHz, ``mld_slice_1250_shift.sdc``).
- Sign-off: both configurations count power over the line-rate window that
  scripts/line_rate_window.py writes (``make line-rate-window-check`` holds
  them equal), ``make workload-power`` measures the whole workload, and the
  abstract is ``[frozen]`` against release 4.0's routed layout, which make
  builds from its commit.
- Layout: the same floorplan, pin table, SRAM places, spare grid and decap
  target. The floorplan fills 43.13% of the L (53.00% before), which the
  floorplan check now holds at or under the outline's 53.5%, and the region
  table follows the unfenced placement, in which most of level 1 sits in
  the south-west.

Building release 4.0
~~~~~~~~~~~~~~~~~~~~

Release 4.0 builds from commit 08f0383 with its own Makefile, in a folder of
its own::

    git worktree add ../mld_slice-4.0 08f0383
    make -C ../mld_slice-4.0 signoff

``make release-4.0`` builds only its routed layout and LEF, into
build/release_4.0, as ``make signoff`` does for the frozen abstract.

Known limitations of 5.0
~~~~~~~~~~~~~~~~~~~~~~~~

- The two grades' line-rate windows carry different samples and scales
  (same priors and stage delays, 8 and 7 frame starts), because the ring's
  set reaches the core at a different cycle at each period; the logic
  switches 16.6 pJ a cycle at 0.800 ns and 15.5 pJ at 0.909 ns
  (``make window-symbols``, run r37).
- Level 1 is unchanged and now takes 40% of the logic at line rate. Its
  metric registers (1,056 flip-flops) could be narrowed or cut inside the
  minimum trees (specification, section Line rate); neither was needed.
- The full lane proof takes about 23 minutes on 4 threads and runs in
  ``make signoff``; CI proves level 3 whole and level 2 from a scale of 128.
- The whole-slice proof of mutant 94 stays a listed miss (its induction does
  not finish), and the slice-level equivalence self-tests in a lane stay
  undecided (exit 2), as in release 4.0.
- The limitations of release 4.0 below stand, but for its power at line
  rate.

Release 4.0
-----------

Release 4.0 adds a 1.25 GHz speed grade of release 3.0's function, for a chip
of 57 slices in place of 64. One routed layout, built for ``clk`` at
0.800 ns, is signed off against the grade's limits (signoff/mld_slice_1250.toml:
0.800 ns, 2.85 mW for each SRAM, at most 50.5 mW at the workload) and against
the specification's at 0.909 ns (signoff/mld_slice.toml, with release 3.0's
goal of 45.0 mW). The RTL, the function, the latencies (7, 5 and 5), the ring
map, the crossings and every row of the interface are release 3.0's, and the
LEF is release 3.0's file byte for byte. The bench of record runs unchanged at
both periods.

``make signoff`` builds release 3.0's routed layout from its commit for the
frozen abstract (``make release-3.0``), lays out release 4.0 from synthesis,
signs it off at both grades, measures both grades' power at line rate, and
runs every step after sign-off at each period. Release 4.0 is commit 08f0383
(tag ``v4.0``). Run r35 signed it off in the working checkout, and in run r36
a clean clone of the release commit passed ``make signoff`` (``SIGNOFF PASS``
for both configurations and every step after them), ``--release`` of both
configurations and the hand-off check, with r35's layout byte for byte.

What changed
~~~~~~~~~~~~

- Constraints: constraints/mld_slice.sdc sets ``clk``'s functional period by
  speed grade, in one place (800 ps for grade 1250, 909 ps for grade 1100),
  and mld_slice_1250_func.sdc names the new grade's functional mode. The
  crossings' bound of one core period follows the grade in both modes. The
  hand-off adds mld_slice_1250_func.sdc and a plain file for each grade.
- Sign-off: signoff/mld_slice_1250.toml includes the grade's locked limits,
  both configurations share signoff/mld_slice_common.toml (frozen abstract
  against release 3.0's layout, bench runs, macro model, scan, crossings),
  and each holds the latencies at exactly 7, 5 and 5.
- Flow: synthesis aims at 0.909 ns and the layout's repairs close 0.800 ns,
  the repairs keep no setup margin and 10 ps of hold margin, scan flip-flops
  go up to x2 only, and the clock tree's leaves aim at 45 ps. Release 3.0's
  flow at 0.800 ns met timing but drew 51.22 mW; these changes brought it to
  50.22 mW (run r35).
- Layout: the same floorplan, pin table, SRAM places, spare grid and decap
  rules. At 0.800 ns setup is +13.7 ps, hold +9.3 ps, the stall path +156.3 ps
  to the copies and +225.0 ps from them, the static drop 2.10% and 1.85%, and
  the SLVT share 24.7% (release 3.0: 12.4%). At 0.909 ns setup is +122.7 ps
  and the power 43.02 mW (release 3.0: +39.7 ps and 43.04 mW).
- Records: ``make grade-budget`` times a layout by class of endpoint at a
  grade (run r34 for release 3.0 at 0.800 ns), and ``make line-rate-power``
  measures the power in a window of the workload where every level's valid
  is high in every cycle, with a check that confirms it from the run's
  activity.
- Tests: the ring crossing's simulation adds a run at the grade's clock ratio
  of 12.5, the hand-off check's self-test a plain file that takes its grade
  from the session, and CI a lane-level equivalence job with its self-test.

Building earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 builds from commit 3d4baa2 with its own Makefile, in a folder of
its own::

    git worktree add ../mld_slice-3.0 3d4baa2
    make -C ../mld_slice-3.0 signoff

``make release-3.0`` builds only its routed layout and LEF, into
build/release_3.0, as ``make signoff`` does for the frozen abstract.

Known limitations of 4.0
~~~~~~~~~~~~~~~~~~~~~~~~

- The grade's power goal is a workload figure, met by 0.28 mW. At line rate
  the slice draws 58.10 mW at 1.25 GHz (3.31 W for 57 slices) and 48.64 mW
  at 1.1 GHz (3.11 W for 64), above the chip's 2.88 W in both grades.
- The workload toggles 8.4% more nets a cycle at 0.800 ns than at 0.909 ns on
  the same layout, since the ring's set reaches the core at a later frame.
- The decoders' latency range of 64 to 500 transfers is 51.2 to 400 ns at
  1.25 GHz (58.2 to 454.5 ns at 1.1 GHz) without stalls.
- No equivalence self-test planted in a lane of the slice is decided
  (exit 2), because the lanes reach the ports only with a parameter set that
  the reset-less handshake delivers. Both such self-tests are listed misses
  outside CI. CI proves one lane synthesized alone and finds a change planted
  in it instead (``make equiv-lane``, ``make equiv-lane-selftest``).
- The limitations of release 3.0 below stand.

Release 3.0
-----------

Release 3.0 is a new base with release 2.2's function at a lower power. Every
data-path clock gate now opens only at a transfer that brings its registers
valid data, by the valid bits that the controller already pipelines beside the
data (specification, section Power). The workload's power falls from 47.57 to
43.04 mW a slice, 3.04 to 2.75 W for 64 slices, and the logic from 25.03 to
20.52 mW. Nothing that the chip sees changes: the function, the latencies (7,
5 and 5), the ring map, the crossings, every row of the interface and the
abstract are release 2.2's, and the LEF is release 2.2's file byte for byte.

Releases 2.1 and 2.2 are folded into the sources of record: rtl/ holds release
2.2's function, the proofs, the reset check and the ring crossing's
simulation in tests/ run on it, and release 2.1's handshake stays as a fault
for their self-tests (tests/faults/release21_handshake.patch). The metal ECO
machinery of releases 2.1 and 2.2 leaves the tree, and the layout loses the
cells that release 2.1's ECO left driving nothing (``u_ring.fs_flush`` and two
gates of release 2.0's acknowledge). The bench of record
is held as release 2.2's: tb/ with eco/tb.patch and eco/2.2/tb.patch, applied
by ``make bench`` to a copy in build/bench, and sign-off's lock check compares
all three files.

``make signoff`` builds release 2.2's routed layout from its commit for the
frozen abstract (``make release-2.2``), lays out release 3.0 from synthesis,
and signs it off with signoff/mld_slice.toml, whose goals hold the power at
45.0 mW or less and the latencies at exactly 7, 5 and 5. Release 3.0 is
commit 3d4baa2. Run r32 signed it off in the working checkout with every step
after it, and in run r33 a clean clone of the release commit passed ``make
signoff`` (``SIGNOFF PASS`` and every step after it), ``--release`` and the
hand-off check, with r32's layout byte for byte.

What changed
~~~~~~~~~~~~

- RTL: the controller forms one enable for each data register group (``~stall
  copy & valid``), the lanes take these in place of the stall, and the delay
  stages' output data and shared field get a gate of their own on the half's
  valid bit. Two stages that shared a gate keep it, opened on the OR of their
  valid bits (design review, K7). The decision ports, the write assembly, the
  capture registers and every control register keep their enables.
- Layout: the same floorplan, pin table, SRAM places, spare grid and decap
  rules as release 2.0, laid out anew. Setup is +39.7 ps (release 2.2:
  +41.5 ps), hold +13.9 ps (+12.5 ps), the stall path from the copies +404.1 ps
  (+479.4 ps, now through the AND with the valid bits), the static drop 1.85%
  and 1.61% (2.05% and 1.74%), and the SLVT share 12.4% (8.7%) (run r32).
- Tests: the formal harnesses take the new enables, the survivors of release
  3.0's mutant draw are proved, and the four-state reset check also fails on
  an unknown LLR bit while its valid is high (design review, K2, K9, K10).
- Flow: the clock tree's buffers are named in flow/config.tcl, and a trial
  with BUFx4 leaves stays in flow/trials (run r31, dropped).
- Records: ``make power-budget`` splits a sign-off run's power by group,
  unit, clock-tree level, clock gate, register and long net, and ``make
  power-estimate`` gives the workload's power at a layout stage.

Building earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~

Each release builds from its own commit with its own Makefile, in a folder of
its own::

    git worktree add ../mld_slice-2.2 8a06dc5
    make -C ../mld_slice-2.2 signoff

Release 2.0 is commit c63a67e, release 2.1 commit e9e19b1 and release 2.2
commit 8a06dc5. ``make signoff`` at release 2.2's commit builds and signs off
all three (about 50 minutes).

Known limitations of 3.0
~~~~~~~~~~~~~~~~~~~~~~~~

- The gain rests on the workload: the bench drives 4,000 transfers and stops
  while the stages drain, so each level is idle in 26.3% of the window. A
  stream with valid high in every cycle gains nothing from the change.
- The handshake registers of both crossings still have no reset, so a
  four-state simulation must hold them known (design review, H5).
- The limitations of release 2.2 below stand.

Release 2.2
-----------

Release 2.2 takes both resets off the ring crossing's transfer handshake as a
metal-only ECO on release 2.1's routed layout. The ring's request falls only
when the ring sees the acknowledge, and the acknowledge follows the
synchronized request in the core reset too, so no reset of either domain,
alone or with the other, cuts a transfer at any point, at any ratio of
``clk`` to ``ring_clk`` and with either clock stopped. The core keeps its old
set or takes a complete set that the ring held, and an update that is not
applied sets ``refused`` (specification, section Ring crossing). Release 2.1
required a reset of one domain alone to start only while the handshake was
idle (design review, H3 and H4); release 2.2 drops that rule.

rtl/, tb/, the constraints and the flow stay release 2.0's, and eco/ stays
release 2.1's, so ``make`` still builds releases 2.0 and 2.1 as they are.
Release 2.2's patches in eco/2.2 apply on top of release 2.1's to a copy
(``make eco22-src``), and its ECO is a layout stage on release 2.1's routed
database (``make eco22-layout``), signed off by signoff/mld_slice_eco22.toml,
which holds ports, pins, pin order, outline, the base layers and every layer
from V3 up to release 2.1's layout. ``make signoff`` builds and signs off all
three releases.
Release 2.2 is commit 8a06dc5 (tag ``v2.2``). Run r27 signed it off in the
working checkout, and in run r28 a clean clone of it passed ``make signoff``
(``SIGNOFF PASS`` for releases 2.0, 2.1 and 2.2, every step after each),
``--release`` on release 2.2 and ``make eco22-handoff``, with r27's layouts
byte for byte.

What changed
~~~~~~~~~~~~

- RTL (eco/2.2/rtl.patch): the ring's request and the core's acknowledge
  lose their resets, and ``cdc_handshake`` its ``ring_reset`` port; the
  copy keeps its mask in the core reset.
- Layout: four spares of cluster 4 (``spare_04_NAND2x1_0``,
  ``spare_04_INVx2_0``, ``spare_04_AO22x1_0``, ``spare_04_INVx2_1``) hold the
  request through the ring reset until its acknowledge is seen, on top of
  release 2.1's gate, and give the acknowledge the synchronized request.
  Twelve nets are routed again, on M2 and M3 with vias to M1, every other
  net keeps its wire, and no cell is added, removed, moved or resized. The
  masks that change are M1 (the enclosures of the new V1 cuts), V1, M2, V2
  and M3.
- Proofs (eco/2.2/formal.patch): the shadow handshake's proof covers the
  stable copy, every update applied or refused, the return to idle and the
  power-up, on free clocks with resets in any order and overlap. Its
  self-tests fail on release 2.1's handshake and on two handshakes that take
  a value from the resets.
- Bench (eco/2.2/tb.patch): runs ``ring_reset_sweep``, ``core_reset_sweep``
  and ``clk_stop_sweep`` reset one domain at every edge of a shadow transfer
  at eight clock ratios, with ``clk`` held across a ring reset in the last.
  ``ring_reset_sweep`` and ``clk_stop_sweep`` fail on release 2.1's RTL
  (``make eco22-on-2.1``), and all three pass on release 2.2's. The ``restore``
  run expects an update taken during a core reset to come back through
  ``want``.
- Reset check (eco/2.2/reset.patch): it runs through a shadow transfer and a
  first frame-start error and fails on any unknown handshake register; it
  holds the thirteen reset-less registers at 0 through the first power-up
  round, and fails without that.
- The review before the patch (design review, J1 to J11) found no fault in
  the change, corrected the return-to-idle bound and the power-up reason,
  added the interface's row for an update during a core reset, and showed
  why no reset gives the handshakes a known value (H5 stays open).

What stays
~~~~~~~~~~

- The abstract: release 2.2's LEF equals release 2.1's byte for byte
  (``make eco22-lef-check``), and so do ports, pins, pin order and outline.
- The ring register map and the constraints.
- Every timing margin of sign-off, the stall path, the hold buffers, the
  chains, the power and the drop (run r27, table there).

For the top level, a four-state simulation must hold the thirteen handshake
registers at 0 through the first round of the power-up reset (integration
notes). A set written while the core is in reset now reaches the core about
one handshake later than in release 2.1, since the core acknowledges the
transfer in its reset without a copy and then asks for the shadow again.

After the release commit, the ring crossing's simulation (tests/ring_sim,
``make eco22-ring-sim``) runs the handshake with synchronizers that resolve
late at random and judges each copy by its timing against the writes. It
passes on release 2.2's RTL and fails with torn copies on release 2.1's, with
the core reset alone too, a case that the bench's data checker cannot see (run
r29). The proof has a self-test of release 2.1 with the core reset alone.

Known limitations of 2.2
~~~~~~~~~~~~~~~~~~~~~~~~

- The handshake registers of both crossings have no reset, so a four-state
  simulation must hold them known (design review, H5).
- The limitations of release 2.0 below stand, but for the crossings' usage
  rules.

Release 2.1
-----------

Release 2.1 corrects the status crossing as a metal-only ECO on release 2.0's
routed layout. The ring's acknowledge of a status request now follows the
synchronized request alone, so it never rises for a request that the ring has
not taken, and no frame-start error that the core takes after its reset is
lost at any ratio of ``clk`` to ``ring_clk``, with the resets in any order and
overlap (specification, section Status crossing). Release 2.0 needed ``clk``
at least three times as fast as ``ring_clk`` and running through the power-up
reset (design review, finding G4); release 2.1 needs neither, and the
power-up reset is now two rounds of 4 ``clk`` edges and 4 ``ring_clk`` edges.

rtl/, tb/, the constraints and the flow stay release 2.0's, so ``make``
still builds release 2.0's database. The RTL, bench and proof changes are a
patch set in eco/ that make applies to a copy (``make eco-src``), and the ECO
is a layout stage on release 2.0's routed database (``make eco-layout``),
signed off by its own configuration, signoff/mld_slice_eco.toml, which holds
ports, pins, pin order, outline, the base layers and every layer from V3 up to
release 2.0's layout. ``make signoff`` builds and signs off both releases.
Release 2.1 is commit e9e19b1 (tag ``v2.1``); run r26 took a clean clone of
it with an empty build folder and passed ``make signoff`` (``SIGNOFF PASS``
for both releases, every step after each), ``--release`` on release 2.1 and
``make eco-handoff``. Run r25, on the release's sources, gives the figures.

What changed
~~~~~~~~~~~~

- RTL (eco/rtl.patch): in the ring, ``fs_acknowledge`` takes the
  synchronized request, and the hold of release 2.0 and its register
  ``fs_flush`` are gone.
- Layout: one spare inverter (``spare_05_INVx2_0``) joins the request
  synchronizer's inverted output to the acknowledge's D. Four nets are routed
  again, on M2 and M3 with vias to M1: the synchronizer's output, the new
  net, the old D net (now driving nothing) and the spare's tie. Every other
  net keeps its wire, and no cell is added, removed, moved or resized. The
  masks that change are M1 (the enclosures of the new V1 cuts), V1, M2, V2
  and M3. Release 2.0's hold logic (an AND3 and an inverter) and the flop
  ``u_ring.fs_flush`` stay in place and drive nothing; the flop stays on the
  ring's scan chain.
- Proofs (eco/formal.patch): the status crossing's proof runs on free clocks
  with synchronizers that may resolve one edge late and with resets in any
  order and overlap, and a second proof covers the shadow handshake from a
  random power-up state. Their self-tests include release 2.0's ring and a
  power-up reset of one round, which must fail.
- Bench (eco/tb.patch): runs ``short_overlap`` and ``slow_start``, which fail
  on release 2.0's RTL (``make eco-on-2.0``) and pass on release 2.1's.
- The review of the change before the patch (design review, H1 to H7)
  lengthened the power-up reset, corrected the interface's latency bounds and
  reset rows, and stated the shadow handshake's reset rule of every release.

What stays
~~~~~~~~~~

- The abstract: release 2.1's LEF equals release 2.0's byte for byte
  (``make eco-lef-check``), and so do ports, pins, pin order and outline.
- The ring register map and the constraints.
- Every timing figure of sign-off, the hold buffers, the chains and the
  power and drop figures, to the figures' last digit (table below).

Figures against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both columns are from run r25, sign-off's figures unless named otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (r25)
     - 2.1 (r25)
   * - setup slack, func/SS and shift/SS
     - +41.5 and +769.5 ps
     - +41.5 and +769.5 ps
   * - hold slack, func/FF
     - +12.5 ps
     - +12.5 ps
   * - the crossing's own path into ``u_ring.fs_acknowledge``
     - setup +9,669.5 ps (SS), hold +30.5 ps (FF)
     - setup +9,839.1 ps (SS), hold +33.2 ps (FF)
   * - stall path, port to copies and from the copies
     - +271.5 / +14.0 / +40.2 ps and +479.4 / +20.5 ps
     - the same
   * - cells added, removed, moved, resized
     - (a new layout)
     - 0, 0, 0, 0
   * - nets routed again, and their layers
     - (a new layout)
     - 4, on M1 (via enclosures), M2 and M3
   * - wire length and wire capacitance
     - 188,027 um, 26.5168 pF
     - 188,054 um, 26.5218 pF
   * - spare cells in use
     - none of 312
     - ``spare_05_INVx2_0``; 311 free
   * - scan chains
     - 9, longest 838
     - 9, longest 838
   * - power, workload
     - 47.568 mW
     - 47.568 mW
   * - static IR drop, VDD and VSS
     - 2.05% and 1.74%
     - 2.05% and 1.74%
   * - ``clk`` port skew from the mean, func/SS
     - 19.1 ps
     - 19.1 ps

Known limitations of 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

- The shadow handshake of the ring crossing can be cut by a reset of one
  domain alone during a transfer (design review, H3 and H4), so such a reset
  must start only while the handshake is idle. The handshake is unchanged
  since release 1.0.
- The status handshake's registers have no reset, so a four-state simulation
  must start them known (design review, H5).
- The limitations of release 2.0 below stand, but for the status crossing's
  clock conditions.

Release 2.0
-----------

Release 2.0 is a new layout of release 1.1's function on release 1.1's
abstract. Release 1.1 was an ECO on release 1.0's routed layout, with its RTL,
bench and constraint changes kept as a patch set and applied to a copy.
Release 2.0 folds that patch set into the sources of record, so its RTL is
release 1.1's and no other RTL change came with it, and builds the layout
from synthesis to GDS with ``make signoff``. Sign-off holds ports, pins, pin
order and outline to release 1.1's routed layout and found 0 changes in each,
and ``make lef-check`` found the two abstracts byte-identical (run r23).

The layout of record is built into ``build/flow/final/`` and signed off into
``build/signoff/full/``. Run r23 builds it from a clean clone with
``make signoff``. Sign-off gave ``SIGNOFF PASS`` with 30 checks passed (r23).
Release 2.0 is commit c63a67e (tag ``v2.0``); run r24 repeated ``make
signoff``, ``--release`` and ``make handoff`` on a clean clone of it, with the
same verdicts and the same layout.

What changed
~~~~~~~~~~~~

- The RTL, bench, model, constraints, formal harnesses and sign-off
  configuration of release 1.1 are the sources of record. The patch set, the
  ECO's layout script and its own sign-off configuration are gone, and
  ``signoff/mld_slice.toml`` signs off release 2.0.
- 24 spare-cell clusters are placed at the floorplan, one at the middle of
  each cell of a grid of at most 30 um over each leg of the L. They hold 312
  spare cells and 72 ties (48.6 um2), fixed, named ``spare_*`` and on no scan
  chain (specification, section Spare cells).
- 15,874 decap cells (48.6 pF, 3,052 um2) are placed after the clock tree and
  the global-route repairs and before detailed routing, where the drop of VDD
  is largest with the current fed over the whole top layer. None stands in
  the SRAMs' hold bands (specification, section Decoupling).
- The floorplan places the pins from a table written from release 1.1's
  routed layout (flow/pins.tcl, ``make pin-table``), so pins and pin order
  equal release 1.1's.
- A hold stage on the routed, extracted wires repairs what falls under the
  hold margin after detailed routing. In the layout of record it added 3
  buffers, at the decision-2 port registers.
- The region table of the specification is drawn from measured trials. Three
  fenced arrangements placed 5 to 12% longer than the unfenced placement at
  the same setup slack or less (run r21, ``make region-trials``), so the flow
  sets no fence and the table gives the areas of the layout of record
  (specification, section Regions).
- The status crossing has a proof over both clocks (``make formal-status``,
  with its self-test, in CI): an error taken at the ``clk`` edge that raises
  a request is sent again, not merged. The proof found two cases outside the
  nominal clock ratio, so the specification now requires ``clk`` at least
  three times as fast as ``ring_clk`` and running during the power-up reset.
- The hand-off netlist holds the spare cells and leaves out the decaps, fill
  and taps. ``make signoff`` also gives the hold buffers by class
  (``make hold-report``) and checks the abstract against release 1.1's.
- The specification gives the floorplan, regions, spares and decoupling of
  release 2.0. The design review records the review of the floorplan (F1 to
  F13) and of release 1.1 (G1 to G4). The integration notes describe release
  2.0's views, and these notes take the release history that the README
  held.

What stays
~~~~~~~~~~

- The function: release 1.1's RTL, with latencies of 7, 5 and 5 cycles and
  100% throughput (r23).
- The ports, the ring register map (``doc/ring_map.csv``) and the
  constraints, each equal to release 1.1's.
- The abstract, byte for byte, and with it pins, pin order, outline and the
  notch.

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's figures are those of run r19, release 2.0's those of run r23.
Power is sign-off's workload power at the typical corner over the same window
of the same bench (20 to 4,955.9 ns), with the specification's 2.5 mW added
to each SRAM. Cell area and utilization count the spare cells where stated
and never the decaps or fill. Utilization follows the specification's
definition (``make check-final``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (r19)
     - 2.0 (r23)
   * - setup slack, func/SS
     - +37.2 ps
     - +41.5 ps
   * - hold slack, func/FF
     - +13.5 ps
     - +12.5 ps
   * - setup slack, shift/SS
     - +744.3 ps
     - +769.5 ps
   * - stall, port to copies, setup func/SS
     - +242.8 ps
     - +271.5 ps
   * - stall, port to copies, hold func/FF
     - +26.5 ps
     - +14.0 ps
   * - stall, port to copies, hold func/SS
     - +68.2 ps
     - +40.2 ps
   * - stall, from the copies, setup func/SS
     - +408.3 ps
     - +479.4 ps
   * - stall, from the copies, hold func/FF
     - +24.8 ps
     - +20.5 ps
   * - ``clk`` mean insertion at SS (clock report)
     - 202.6 ps
     - 205.3 ps
   * - ``clk`` port skew from the mean at SS (sign-off)
     - 15.4 ps
     - 19.1 ps
   * - wire length
     - 186,241 um
     - 188,027 um
   * - cell area, sign-off
     - 5,497.9 um2
     - 5,541.5 um2, spares included
   * - cells placed, without taps, fill and decaps
     - 34,934
     - 35,367, of them 384 spare cells and ties
   * - utilization at the floorplan, without and with spares
     - 52.98%
     - 53.00% and 53.32%
   * - utilization routed, without and with spares
     - 55.55%
     - 55.51% and 55.84%
   * - hold buffers
     - 1,474, two of them the ECO's
     - 1,436, three of them on the routed wires
   * - power, flip-flops
     - 11.73 mW (6,911)
     - 11.71 mW (6,959, the 48 spare flip-flops among them)
   * - power, clock buffers and clock gates
     - 5.07 mW (584)
     - 4.86 mW (552)
   * - power, hold buffers
     - 0.39 mW
     - 0.36 mW
   * - power, combinational logic
     - 8.05 mW
     - 8.10 mW
   * - power, SRAMs' Liberty view and sign-off's 2.5 mW each
     - 12.54 and 10.00 mW
     - 12.54 and 10.00 mW
   * - power, logic without the SRAMs
     - 25.24 mW
     - 25.03 mW
   * - power, total as sign-off computes it
     - 47.78 mW
     - 47.57 mW
   * - static IR drop, VDD and VSS
     - 2.12% and 1.69%
     - 2.05% and 1.74%
   * - spare cells
     - none
     - 312 spare cells and 72 ties in 24 clusters, 48.6 um2
   * - decap placed
     - none
     - 15,874 cells, 3,052 um2, 48.6 pF
   * - SLVT share of the logic cells
     - 7.7%
     - 8.7%
   * - latencies and throughput
     - 7, 5 and 5 cycles, 100%
     - 7, 5 and 5 cycles, 100%

The stall path's hold from the port at FF fell from +26.5 to +14.0 ps and
binds at ``u_ctrl.stall_copy_l1``. Its limit is 0 ps, with no exception. The
setup from the copies now ends at an SRAM enable
(``u_stage1.u_ram_lo.u_macro/ce_in``), where release 1.1's ended at a clock
gate of level-1 lane 5. The worst setup paths lie within the level-3 lanes
and the worst hold is the input path from ``dec1_bits[1]`` to its port
register (``make records``, r23). The power figures come from
``make records`` on both sign-off runs. Fill, taps and decaps draw 0.00 mW in
sign-off's figure (r23).

Known limitations of 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off checks the static drop only. The decaps hold 12.5% of a cycle's
  logic charge within a droop of 35 mV, so the grid and the bumps must deliver
  the rest within the cycle, and the droop within a cycle is not analysed
  (specification, section Decoupling; ``make decap-budget``, r23).
- The status crossing can lose a frame-start error with ``clk`` under three
  times ``ring_clk`` or stopped during the power-up reset. Release 2.0 keeps
  release 1.1's RTL and specifies these clock conditions instead of a design
  change (design review, finding G4).
- Level 3 stands about 90 um from the stage-2 pair that feeds it and from its
  east pins, as the measured trials chose. The pipeline carries that distance
  with 5 cycles from a level-2 decision to its level-3 LLR against 7 allowed
  (r23).
- Of the hold buffers, 405 stand on scan hops within one branch of the tree
  and 349 on functional paths across clock gates (hold report of the layout
  of record, r23).
- The flow's extraction was compared with sign-off's on release 1.0's layout
  only (run r14), and ``make parasitics-compare`` fails there.
- The design rule deck ran on 46 of the die's 228 windows (r23).
- The SRAM paths, the SRAM power and the IR drop that rests on it remain
  estimates, and the placers still take the slice as its bounding box, as in
  release 1.0.

Building releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 needs no commit of its own: the checkout of release 2.1 builds
and signs it off first, into ``build/flow/`` and ``build/signoff/full/``, and
``make signoff-run`` with the steps after it serve release 2.0 alone. Each
earlier release is built from its own commit, with that commit's Makefile
and sign-off configurations:

.. list-table::
   :header-rows: 1

   * - release
     - tag
     - commit
     - ``make signoff`` there
   * - 1.0
     - ``v1.0``
     - aacdafd
     - builds release 1.0 to GDS, runs its whole sign-off into
       ``build/signoff/full/``, the steps after it and ``make handoff``
   * - 1.1
     - ``v1.1``
     - fb92b20
     - rebuilds and signs off release 1.0 first, then applies the ECO and
       signs off the edited layout into ``build/signoff/eco/``, runs the
       steps after it on the edited layout and ``make handoff``

Check out the commit in a clean clone with an empty build folder and run
``make signoff`` there. Release 1.1 needs GNU patch for its patch set. After
the ECO's sign-off, release 1.1's ``make signoff`` runs on the edited layout
the ECO stage on sign-off's parasitics, which must find nothing to repair,
the clock and stall reports, the scan shift simulation, the reset check of
the patched RTL, the proof of the edited netlist against the patched RTL, the
floorplan check, ``make handoff`` and the comparison of the abstract with
release 1.0's.

In release 1.1's checkout ``make signoff-1.0`` signs off and hands off
release 1.0 alone, ``signoff run signoff/mld_slice_eco.toml --release`` gives
the release run of the ECO, and ``make eco-formal-mutants`` proves the
surviving mutants on the patched RTL. Its ``make ci`` runs release 1.0's
bench, flow to detailed placement and checks and, for release 1.1, the
patched bench with coverage and mutants, release 1.0's layout to the end with
the ECO on it, the proof of the edited netlist and the scan shift and reset
checks. It leaves the whole sign-off runs and the views to ``make signoff``.

Release 2.0's ``make release-1.1`` builds release 1.1's edited layout and
abstract from its commit into ``build/release_1.1/``, without a sign-off run,
for the frozen check and ``make lef-check``.

Release 1.1
-----------

Release 1.1 makes the three sticky status bits of ring address 12
(``fs_close``, ``clamped``, ``refused``) clear at a ``ring_capture`` that reads
them, so that the top level can read and clear them in service. ``fs_close``
is set in the core and now lives in the ring, fed by a four-phase crossing
with a data bit (specification, section Status crossing; interface
specification, section Where requests meet). No port, ring address or reset
value changed: ``rst_n`` still clears ``fs_close``, now through the crossing,
up to 14 ``ring_clk`` cycles after the core reset ends.

The change is an ECO on the routed layout of release 1.0. The RTL, bench and
constraint changes are the patch set in eco/, which ``make`` applies to a copy
in ``build/eco/src/``, and ``eco/layout.tcl`` edits the database: it adds 47
cells (eight flip-flops, 37 gates, two hold buffers), moves, resizes or removes
none, stitches the six new scan flip-flops into the chains and routes 72 nets
again (run r18). The edited netlist is proved equal to the patched RTL. The
frozen design of release 1.0 is unchanged, so ``make`` still rebuilds it and
``signoff/mld_slice.toml`` still signs it off; ``signoff/mld_slice_eco.toml``
signs off release 1.1 against the same locked limits, with goals on the frozen
figures. The folder eco/ of release 1.1 held the patch set (RTL, bench,
constraints, mutant miters), the layout script and its make include. The
crossing went through two reviews that tried to break it (design review,
section Review of the status crossing), and the bench checks every capture
against the specification's two capture rules. The layout script finds its
cells on the routed database by query, and sign-off and our own equivalence
run both prove the edited netlist equal to the patched RTL.

Release 1.1 is commit fb92b20 (tag ``v1.1``). Run r19 took a clean clone of
commit 2c6184c, whose sources and configurations are the release's (the
release commit adds documents, run records and pictures, and mends one comment
of ``eco/layout.tcl``), with an empty
build folder, through ``make signoff`` (release 1.0 and the ECO, both
``SIGNOFF PASS``, and every step after on the edited layout), the ECO's
configuration with ``--release``, and ``make handoff``. All passed, and both
routed DEFs equal those of the runs before byte for byte. Run r20 repeated the
three steps on a clean clone of the release commit, in 19 min 23 s, 6 min 54 s
and 3 s, with the same verdicts and the same DEFs. signoff/pending was empty
after r19, and the commits after the release commit add r20's record and
notes only.

.. list-table:: Figures of record, release 1.0 (r17) and 1.1 (r19)
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup slack, func/SS
     - +37.2 ps
     - +37.2 ps
   * - hold slack, func/FF
     - +13.5 ps
     - +13.5 ps
   * - cells added, moved, resized, removed against 1.0
     -
     - 47, 0, 0, 0
   * - cell area, sign-off
     - 5,492.1 um2
     - 5,497.9 um2
   * - wire length
     - 185,824 um
     - 186,241 um
   * - workload power (TT), each on its release's bench; of it, logic without
       the SRAMs
     - 48.72 mW; 26.19 mW
     - 47.78 mW; 25.24 mW
   * - workload power (TT) on release 1.1's bench, the same window
     - 47.77 mW
     - 47.78 mW
   * - static IR drop, VDD and VSS
     - 2.14% and 1.71%
     - 2.12% and 1.69%
   * - latencies and throughput
     - 7, 5 and 5 cycles; 100%
     - 7, 5 and 5 cycles; 100%

Further targets and results of release 1.1, with their limits:

.. list-table:: Targets and results, release 1.1 (r19)
   :header-rows: 1

   * - target
     - limit
     - measured
   * - setup and hold in shift mode, 10 ns
     - 0 ps
     - setup +744.3 ps (the status data bit's crossing bound of 909 ps),
       hold +13.5 ps
   * - die outline, frozen at RTL freeze
     - 182.950 to 182.955 x 114.475 to 114.485 um, 20,944.0 to 20,944.5 um2
     - 182.952 x 114.480 um, 20,944.3 um2; pins, pin order and outline equal
       release 1.0's
   * - ECO against release 1.0
     - no cell moved, resized or removed
     - 47 cells added, 0 moved, 0 resized, 0 removed; 71 nets changed
   * - routing layers
     - signals to M7, M8 and M9 power only
     - signal wire on M8 and M9: 0 um
   * - DRC and router violations
     - 0
     - 0 and 0 (DRC on the deck's draw of windows)
   * - cells
     - at most 96,000 (locked ceiling); 48,000 was the plan's estimate
     - 31,559 synthesized (patched RTL) and 34,934 placed and routed without
       taps and fill
   * - RTL coverage, lines and branches
     - 90%
     - 100% and 100% (patched RTL)
   * - mutants caught, all and control
     - 85% and 70%
     - 96.7% and 90.0% (patched RTL, the bench alone); the three survivors
       are release 1.0's mutants 8, 91 and 94, proved again on the patched
       RTL by the formal miters (``make eco-formal-mutants``)
   * - clock skew at port registers, ``clk``
     - 5% of the period or 30 ps
     - 15.4 ps from the mean (sign-off), 22.7 ps spread at SS (clock report)

The views are the same list as release 1.0's and are built by ``make
handoff`` from the edited layout in ``make signoff``. The abstract equals
release 1.0's byte for byte, the ring map gives the clear rule, and the
constraints are the patched ones. Release 1.0's figures stay in its records,
and ``make signoff-1.0`` signs off and hands off release 1.0 alone (section
Building releases 1.0 and 1.1). The unit picture and the README's picture of
release 1.1 were drawn from the edited layout that ``make signoff`` builds.

Fixed in release 1.1 besides the change:

- The SRAM power was misstated as 2.5 mW each. Sign-off adds that figure to
  each SRAM on top of its Liberty view's own power (12.5 mW for the four at
  the workload), so the SRAMs take 22.5 of the 48.7 mW of release 1.0, and
  the logic alone 26.2 mW; the README, the integration notes and these notes
  now say so.
- The run records give the workload power by cell group and the five worst
  setup and hold paths of both releases (r19, ``make records``).
- runs/floorplan-units.png is drawn from the layout that ``make signoff``
  builds, release 1.1's.

Known limitations of 1.1 are those of 1.0 below, and:

- ``fs_close`` is read 3 to 14 ``ring_clk`` cycles after the error, so a
  capture that must see an error comes at least 14 cycles after it.
- The level-3 lanes still lie outside the region that the specification
  plans for them, and their output registers stand about 90 um from the east
  pins, which the output budget covers (+207 ps at SS). Release 2.0 draws the
  region table from measured trials instead.
- The bench cannot tell an error lost at the ``clk`` edge that raises a
  status request from one merged into that request (r19). Release 2.0 adds a
  proof over both clocks for that case.
- Hold repair buffers 693 scan hops within one branch of the tree and 279
  functional paths across clock gates (run r15).

Release 1.0
-----------

Release 1.0 of ``mld_slice`` is the layout of run r15, rebuilt from a clean
checkout of the release commit aacdafd (tag ``v1.0``) in run r17. There
``make signoff`` gave ``SIGNOFF PASS`` with every step after it passed, and
``signoff run signoff/mld_slice.toml --release``, with nothing open, and
``make handoff`` with its check passed on the same build.

Delivered views of 1.0
~~~~~~~~~~~~~~~~~~~~~~

Every view is built into ``build/handoff/`` by ``make handoff`` from the final
layout, which ``make gds`` builds. ``make signoff`` runs both.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - built by
   * - layout
     - ``mld_slice.gds``
     - ``make gds``, copied by ``make handoff``
   * - abstract, the L under obstructions and the notch free
     - ``mld_slice.lef``
     - ``make handoff`` (``flow/handoff.tcl``, ``scripts/abstract_obstructions.py``)
   * - netlist, without fillers and taps
     - ``mld_slice.v``
     - ``make handoff`` (``flow/handoff.tcl``)
   * - parasitics
     - ``mld_slice_slow.spef``, ``mld_slice_fast.spef``
     - ``make handoff`` (``flow/extract.tcl``)
   * - timing, functional mode at SS and FF
     - ``mld_slice_slow.lib``, ``mld_slice_fast.lib``
     - ``make handoff`` (``flow/handoff_timing.tcl``), one session each
   * - timing, shift mode at SS and FF
     - ``mld_slice_shift_slow.lib``, ``mld_slice_shift_fast.lib``
     - ``make handoff`` (``flow/handoff_timing.tcl``), one session each
   * - constraints, plain
     - ``mld_slice_func_plain.sdc``, ``mld_slice_shift_plain.sdc``
     - ``make handoff`` (``scripts/plain_sdc.py``)
   * - constraints of the block's own flow
     - ``mld_slice.sdc``, ``mld_slice_func.sdc``, ``mld_slice_shift.sdc``
     - copied from ``constraints/``
   * - ring register map
     - ``ring_map.csv``
     - copied from ``doc/ring_map.csv``

``make handoff-check`` checks the views against the final layout, the kit,
the constraints and the RTL, and ``make notch-trial`` reads the abstract into
a fresh top block to show what the top level can do in the notch. The
integration notes describe each view and what it leaves out.

Figures of record of 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

From the whole sign-off run of r17 on the layout of r15 (SS 0.63 V 100 C and
FF corners, extracted parasitics, 5% OCV), and the floorplan check of the
same build for the SLVT share:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func/SS, at 0.909 ns
     - +37.2 ps
   * - hold slack, func/FF
     - +13.5 ps
   * - stall port to its copies, setup at SS and hold at FF
     - +243.0 ps and +26.4 ps, no exception
   * - latencies (level 1, decision to level 2, decision to level 3)
     - 7, 5 and 5 cycles
   * - throughput
     - 100% at decoder latencies of 64 and 500
   * - cell area, sign-off
     - 5,492.1 um2
   * - workload power (TT), of which the SRAMs
     - 48.7 mW, 22.5 mW (estimate: their Liberty view's 12.5 mW and the
       specification's 2.5 mW each on top, as sign-off adds them)
   * - static IR drop, VDD and VSS
     - 2.14% and 1.71%
   * - SLVT share of the cells
     - 7.7%
   * - die, bounding box
     - 182.952 x 114.480 um, notch from (91.476, 57.240)

Known limitations of 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- Paths into and out of the SRAMs, their power and the IR drop that rests on
  it are estimates, because the macro has a typical-only timing view and no
  power view of its own. Sign-off adds the specification's 2.5 mW to each
  SRAM on top of its Liberty view's power, so each SRAM enters the
  drop with about 5.6 mW, which bounds the specification's case. These notes
  said 2.5 mW each until release 1.1.
- The placers of the layout tool take the slice as its bounding box, so a
  flat level-1 decoder cannot be legalized into the notch. A hardened decoder
  can be placed there with its one overlap waived (integration notes, section
  Notch).
- The flow's extraction, which the hand-off parasitics and timing views use,
  reads worst setup 2.5 ps under sign-off's at SS on this layout, against a
  limit of 2 ps for the comparison (run r14). About 0.6 ps of it is the layout
  tool's timer and the rest short adder nets that the flow reads up to a third
  higher. ``make parasitics-compare`` therefore fails and is not part of
  ``make signoff``.
- The formal proofs of the four mutants that survive the bench rest on the
  specification's rules for the delay stages' returns, and mutant 94's parts
  compose into the slice by an argument; its two-slice miter does not finish
  within its budget, so ``make formal-mutant94-whole`` fails and stays in as a
  listed miss (run r13).
- The design rule deck ran on 46 of the die's 228 windows in each whole run.
  Five draws on the release 1.0 build were clean, but their overlap was not
  measured.
- The level-3 lanes were placed in the south-west, not in the south-east as
  the specification's region table plans (section Floorplan and clocking).

Changes since the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full pass was the routed layout of r07, which gave ``SIGNOFF
PASS``. Since then:

- The clk root buffer stands at the inner corner of the L, where the trunk
  from the south pin ends (r11).
- The scan chains are ordered by clock group, and the SRAM clocks are tapped
  80 ps ahead of the register mean, which cut hold buffers from 4,012 to
  1,472 at the same sign-off slacks (r15).
- The finish stage times its extraction, and the flow's extraction reads
  wire capacitance within 1% of sign-off's (r14).
- The abstract leaves the notch free, the timing views cover shift mode, the
  plain constraints keep every reason, and the ring register map is a view
  of its own.
- The locked limits hold the outline frozen at RTL freeze (r12).
- The four mutants that survive the bench are proved by formal miters unable
  to change a defined output (r13).
