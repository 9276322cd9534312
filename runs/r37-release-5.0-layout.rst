r37: release 5.0's lanes and layout at line rate
================================================

Release 5.0 brings the power at line rate within the chip's demapper budget at both grades. At line rate
release 4.0's layout drew 58.10 mW at 0.800 ns and 48.64 mW at 0.909 ns (run r35), against 50.5 and 45.0 mW,
and its logic 32.51 and 26.10 mW against 24.9 and 22.5 mW. The power window of record is now the line-rate
window in both configurations (2,984 cycles with every output valid high).

Budget and measures
-------------------

The budget of release 4.0 at line rate (runs/power-budget-4.0-1250-line.rst) put the lanes at 23.2 of the
32.5 mW, flip-flops at 14.6 mW and the tree at 4.6 mW, and 2,376 of the 6,910 flip-flops were lane metric
registers. Levels 2 and 3 formed both decision hypotheses and threw half away. Release 5.0's specification
(section Line rate) weighed seven measures, now given in this record; two carry the release:

- Level 3 from bias differences: each candidate is one adder from the product, so the lane holds 33
  flip-flops in place of 99.
- Level 2 on the returned bit with pair thresholds: the decision picks the pairs, two comparisons of the
  product with frame-static thresholds pick the points, and one sum gives the LLR, so the lane holds 40 in
  place of 228.

The change was reviewed before the RTL work (design review rows M1 to M4). M1, a priors copy that the next
frame's set could overwrite before the level-2 differences load, was fixed in the text before any RTL.

RTL and proofs
--------------

The bench of record passes unchanged at 0.800 and 0.909 ns (throughput 100%, latencies 7, 5 and 5). Coverage
is 100% of lines and branches. The mutant draw leaves 7, 92 and 94 (29 of 30, 18 of 20 in control), and each
is proved on the new RTL with its self-test failing (``make formal-mutants formal-mutants-selftest``, 5 min
43 s). ``make lane-equivalence`` proves levels 2 and 3 with their tables equal to release 4.0's for every
scale, prior set, sample and decided bit::

    PASS  level3: level-3 lanes equal release 4.0's for every scale, prior set, sample and decided bits, 256 of 256 cases proved
    PASS  level2: level-2 lanes equal release 4.0's for every scale from 0, prior set, sample and decided bit, 4288 of 4288 cases proved

It took 23 min on 4 threads. A run with the scale free did not end in 15 minutes, and below a scale of 64
one level-2 case with the sample free took minutes, so those cases fix the sample as well. The reset check,
its three self-tests and the lane-level equivalence job with its self-test pass.

Trials
------

Each trial was laid out from synthesis in its own folder and judged at global route with ``make
power-estimate`` over the line-rate window at 0.800 ns. The first layout, with release 4.0's flow and
floorplan, stopped at the global-route check of the stall copies: hold buffers on the ``stall`` input put
the copies four cells from the port, past the check's search depth, which was raised. The unfenced placement
then took most of level 1 into the south-west, which the smaller level-2 and level-3 lanes leave free, and
the floorplan check's region table failed. A trial with the units fenced in the plan's regions settled it:

====================================== ========= ======== =========== ========== ==============================
trial                                  setup at  hold at  wire at GR  logic at   result
                                       GR (ps)   GR (ps)  (um)        GR (mW)
====================================== ========= ======== =========== ========== ==============================
g50a: release 4.0's flow, unfenced     +7.6      +10.1    191,688     21.18      kept; region table drawn from it
g50b: level 1 fenced in the north-west +8.6      +10.0    220,637     21.48      dropped, 15% more wire
====================================== ========= ======== =========== ========== ==============================

As release 2.0 did, the region table follows the unfenced placement (level 1 at least 65% in the
south-west, level 2 75% in the south-east, level 3 50% in the south-west). The layout of record is g50a's,
built again in build/flow; its DEF is byte-equal after the table change (sha256 677aea6a...1431).

Layout of record
----------------

``signoff run signoff/mld_slice_1250.toml --record`` (24 min 21 s) and ``signoff run signoff/mld_slice.toml
--record`` (24 min 35 s), side by side on 5 threads each::

    SIGNOFF PASS mld_slice_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mld_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first runs without ``--record`` failed only the record check, on the figures of release 4.0
(power_mw 46.296 against 50.218, synth_cells 22,378 against 31,531, and three more).

.. list-table:: Release 5.0 against release 4.0 (r35), sign-off figures
   :header-rows: 1

   * - figure
     - 4.0 at 0.800 ns
     - 5.0 at 0.800 ns
     - 4.0 at 0.909 ns
     - 5.0 at 0.909 ns
   * - power at line rate (goal 50.5 / 45.0 mW)
     - 58.10 mW
     - 46.30 mW
     - 48.64 mW
     - 39.55 mW
   * - logic at line rate
     - 32.51 mW
     - 20.71 mW
     - 26.10 mW
     - 17.01 mW
   * - worst setup, func/SS
     - +13.7 ps
     - +12.6 ps
     - +122.7 ps
     - +121.6 ps
   * - worst hold, func/FF and shift/FF
     - +9.3 ps
     - +9.9 ps
     - +9.3 ps
     - +9.9 ps
   * - static IR drop at line rate, VDD and VSS
     - 2.41%, 2.05%
     - 2.07%, 1.81%
     - 2.02%, 1.71%
     - 1.80%, 1.58%
   * - port-register skew, func/SS
     - 11.3 ps
     - 9.7 ps
     - 11.3 ps
     - 9.7 ps

.. list-table:: Logic at line rate by unit, mW (power budgets 4.0 and 5.0 at line rate)
   :header-rows: 1

   * - unit
     - 4.0, 0.800 ns
     - 5.0, 0.800 ns
     - 4.0, 0.909 ns
     - 5.0, 0.909 ns
   * - level-1 lanes
     - 8.56
     - 8.30
     - 6.58
     - 6.39
   * - level-2 lanes
     - 9.30
     - 2.90
     - 7.11
     - 2.37
   * - level-3 lanes
     - 5.37
     - 1.96
     - 4.27
     - 1.63
   * - clock tree (``clk``)
     - 4.64
     - 3.09
     - 4.08
     - 2.72
   * - port and transport registers
     - 2.66
     - 2.53
     - 2.30
     - 2.19
   * - delay stages, controller, bias unit, ring
     - 1.98
     - 1.93
     - 1.74
     - 1.70
   * - logic
     - 32.51
     - 20.71
     - 26.10
     - 17.01

The two lane measures took 11.8 mW at 0.800 ns, against the 11.4 mW estimated before layout, and the
logic ended 0.9 mW under the unit targets' sum (21.6 mW). Counted at 0.800 ns: flip-flops 6,910 to 5,030
(14.57 to 9.13 mW), clock buffers 345 to 264 (4.65 to 3.10 mW), clock gates 131 to 125, combinational cells
27,359 to 19,016 (12.62 to 7.86 mW), hold buffers 776 to 608. The tree has at most 5 levels (4,692
flip-flops at 5, 132 at 4), with 196 leaf buffers. The cell area is 3,946.2 um2 (5,569.1 before), the
floorplan utilization 43.13% of the L and the placed 44.16%, and 4,778 of 23,982 cells are SLVT (19.9%)
at placement.

The logic's energy per cycle differs between the windows: 16.6 pJ at 0.800 ns and 15.5 pJ at 0.909 ns. The
two windows hold the same priors and stage delays, but their samples and scales differ (``make
window-symbols``): the ring's set reaches the core at a different cycle at each period, so 2,318 of the
2,982 samples recur 45 samples apart, the other samples differ, and the windows hold 8 and 7 frame starts
with different scales (one of them 0 for 506 cycles at 0.909 ns, which leaves the products at zero).

.. list-table:: Worst setup by class of endpoint, func/SS with sign-off's parasitics (``make grade-budget``)
   :header-rows: 1

   * - class
     - 5.0 at 0.800 ns
     - 5.0 at 0.909 ns
     - 4.0 at 0.800 ns (r35)
   * - level-1 lane arithmetic
     - +12.3 ps
     - +121.3 ps
     - +15.4 ps
   * - level-2 lane arithmetic (select bits to LLR)
     - +12.5 ps
     - +121.5 ps
     - +18.3 ps
   * - level-3 lane arithmetic (product to candidates)
     - +22.7 ps
     - +131.7 ps
     - +13.5 ps
   * - bias table broadcast
     - +16.7 ps
     - +125.7 ps
     - +24.9 ps
   * - paths into level-1, 2, 3 lanes
     - +26.9, +33.6, +37.5 ps
     - +135.9, +142.6, +146.5 ps
     - +34.6, +31.5, +35.1 ps
   * - level-1 decision return (repeater to the threshold select)
     - +86.6 ps
     - +195.6 ps
     - +505.9 ps (to the select)
   * - level 2 and 3 to the east pins
     - +141.3 ps
     - +250.3 ps
     - +56.7 ps
   * - stall, port to copies and copies to enables
     - +128.7, +308.6 ps
     - +237.7, +417.6 ps
     - +156.3, +225.0 ps
   * - SRAM read and write
     - +563.6, +398.6 ps
     - +672.6, +507.6 ps
     - +562.1, +320.1 ps

Decoupling was derived again for the new switched charge (``make records``): the logic switches 23.6 pC a
cycle at 1.25 GHz over the line-rate window (release 4.0: 28.07 pC over the workload), and the layout carries 47.27 pF of decap cells (the same
50 pF target as before, now in more free area) and 95.3 pF with the cells' own idle capacitance.

Not run here: the whole-workload power (``make workload-power``), the hand-off views, the clock, stall and
hold reports and the ECO stage, which the clean clone's ``make signoff`` runs (run r38).

Moved from the specification
----------------------------

The specification gave the budget and the measures of release 5.0 until its rewrite; the two measures
for level 1 that were not taken stay there (section Line rate).

Release 4.0's layout at line rate held 1,472, 1,824 and 792 flip-flops in the lanes of levels 1, 2 and 3,
720 in the port and transport registers and 2,102 in the delay stages, controller, bias unit and ring
(6,910 in all). Flip-flops and the clock tree took 57% of the logic, and a lane flip-flop cost about
2.7 uW at 1.25 GHz plus 0.7 uW of tree. The unit targets at 0.800 ns were 8.6 mW for level 1, 2.5 for
level 2, 2.0 for level 3, 3.8 for the clock tree, 2.6 for the port and transport registers and 2.1 for the
rest, 21.6 mW in all against the limit of 24.9 mW. Every unit ended under its target but the level-2 lanes
(2.90 against 2.5 mW).

Measures weighed, estimated from the budget at 0.800 ns before layout, each flip-flop counted once:

- Level 3 from bias differences: 528 fewer flip-flops (99 to 33 a lane), -3.6 mW with three quarters of
  the lanes' adders; it removes the product-to-metric path (+13.5 ps, the worst class) for a path from
  product to candidate of about 550 ps. Kept.
- Level 2 on the returned bit with pair thresholds: 1,504 fewer (228 to 40 a lane), -7.8 mW; it removes
  the level-2 metric and minimum paths (+18.3 ps) for paths of about 450 and 650 ps, and the decision
  repeater now drives the threshold select, about 250 ps. The lane starts at the third sample hop, so the
  latency stays. Kept.
- Level 2 on the returned bit with four metrics and two minima: 864 fewer, -4.8 mW, with a
  decision-controlled negation in the metric adder. Dropped for the thresholds, which save 3 mW more.
- Transport: the level-2 repeater and the level-3 decision repeater removed and a second level-3 repeater
  added, 8 fewer. Kept.
- Builders: level-2 thresholds (52), half differences (120) and two priors copies (128) in place of 96 half
  biases, and 60 for level 3 in place of 96, 168 more, each loaded once a frame. Kept.
- Clock tree and flip-flop sizes: release 4.0's settings (leaves at 45 ps, scan flip-flops up to x2),
  judged at global route. Kept.

The two lane measures came to -11.4 mW and 1,864 fewer flip-flops clocked in every cycle, so the logic was
expected at about 21.1 mW at 0.800 ns and 17.6 mW at 0.909 ns, and the targets left 0.5 mW for the
estimate's error. In this draw mutant 7 is the change that release 3.0's draw numbered 8, and release
3.0's mutant 109 is not drawn.
