r42: release 6.1, the first clk edge after a core reset
=======================================================

Cause and repair
----------------

The stall copies were held at 0 while ``core_reset`` was high, so that every clock gate stayed open for the
synchronous resets, and the first ``clk`` edge after a core reset was a transfer whatever ``stall`` was.
With the stall held across a core reset and a frame start F on the port, that edge took F into the port
registers. F waited there through the stall, applied the set that the ring sent again in the meantime
(``apply = frame_start & ready``), and the first transfer after the stall took F once more as an ordinary
sample and a frame-start error. The bench of record, changed to count an edge as a transfer only if the
stall was low at the edge before and to hold the stall across a core reset in ``test=resets``, fails on
release 6.0's RTL::

    FAIL  bench        15 of 16 items passed, 51 s
            fail run/test=resets,seed=15: BENCH FAIL: 20 mismatches in test=resets, first ones above

The copies now load the port at every edge, and the gates whose registers take the core reset and lacked it
in their enable open with it: ``u_control_gate`` in pipe_ctrl.sv and bias_unit.sv, ``u_count_gate`` in
prior_queue.sv and ``u_output_gate`` in delay_stage.sv. All 16 bench runs pass at 0.909 and 0.800 ns, and
the resets row left tb/pending. The control part's proof lemmas assumed the old reset (copies at 0, a reset
edge acting only at a transfer); they now follow the new one, and mutants 7, 92 and 94 are proved again
(``make ci-formal-proofs``: 78, 84 and 93 + 14 + 4 s, every self-test failing as it must).

Netlist and outlines
--------------------

Synthesis of the repaired RTL gives 23,004 cells against release 6.0's 22,378, 3,670.8 um2 of cells with
scan twins against 3,626.1 (+1.2%). The four AND gates in front of the copies go and five enables take an
OR; the rest is synthesis restructuring the lanes (1,460 full adders against 1,491, 157 more inverters).

The first layouts of both outlines (trials f61a and c61a, the compact one still on release 6.0's 191 rows)
passed sign-off at 0.800 ns but for the recorded cell count, and failed the floorplan check:

- c61a: ``utilization  without spares: floorplan 53.61% (outline sized at 53.0, at least 52.5 and at most
  53.5)``. The specification's rule gives 192 rows for this netlist, 53.04% (its table: 191 rows 53.61%).
  The compact outline becomes 165.888 x 103.680 um (17,199.3 um2, locked band 16,900 to 17,300), with
  the stage-2 pair at the new notch corner x = 82.944 um and the pin table derived again. The same eight
  bumps fall on the L, so the feed points of both compact configurations are unchanged
  (``scripts/power_sources.py`` wrote the same lines).
- f61a: ``regions  level2 has 0.521 of its registers in south-east, under 0.75; level3 has 0.000 of its
  registers in south-west, under 0.50``. The unfenced placement of the new netlist puts level 3 whole in
  the south-east beside the stage-2 pair and splits level 2 (42.9% south-west, 52.1% south-east). The
  region table follows the unfenced placement, as it has since run r37: level 1 85% in the south-west,
  level 2 45% and level 3 95% in the south-east.

Both layouts were built again from the committed settings and gave the same DEFs (frozen sha256
99f3a564...6ce2, compact 9816c40d...b6375). Each flow ran to GDS in about four minutes, the two side by side.

Sign-off
--------

Every configuration passes with ``--record`` (runs/signoff.csv), each run with its own ``--out``::

    SIGNOFF PASS mld_slice_compact_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mld_slice_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mld_slice_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mld_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Four record runs side by side overloaded the machine (load average 50 to 60 on 15 cores): the frozen
1.1 GHz run failed its routing check on a time-out (``openroad had not finished after 30 minutes``), and the
frozen 1.25 GHz run was stopped by the kernel for memory. Both were run again, two at a time, and passed.

.. list-table:: Release 6.1 (r42) against release 6.0 (r37 frozen, r40 compact)
   :header-rows: 1

   * - figure
     - frozen 6.0
     - frozen 6.1
     - compact 6.0
     - compact 6.1
   * - setup at SS, 0.800 / 0.909 ns
     - +12.6 / +121.6 ps
     - +15.3 / +124.3 ps
     - +9.7 / +118.7 ps
     - +14.0 / +123.1 ps
   * - hold at FF
     - +9.9 ps
     - +9.8 ps
     - +10.2 ps
     - +9.9 ps
   * - shift setup at SS, 0.800 / 0.909 ns grade
     - +663.2 / +772.2 ps
     - +644.0 / +753.0 ps
     - +671.4 ps
     - +642.2 / +751.2 ps
   * - stall, port to copies / copies to enables, 0.800 ns
     - +128.7 / +308.6 ps
     - +134.1 / +351.7 ps
     - +140.5 / +327.1 ps
     - +140.3 / +341.8 ps
   * - power at line rate, 0.800 / 0.909 ns
     - 46.30 / 39.55 mW
     - 46.33 / 39.59 mW
     - 46.32 / 39.56 mW
     - 46.66 / 39.82 mW
   * - power over the workload, 0.800 / 0.909 ns
     - 41.53 / 36.00 mW
     - 41.57 / 36.04 mW
     - 41.54 / 36.01 mW
     - 41.84 / 36.24 mW
   * - static drop VDD / VSS, 0.800 ns
     - 2.07% / 1.81%
     - 1.94% / 2.14%
     - 2.66% / 1.64%
     - 2.77% / 1.64%
   * - static drop VDD / VSS, 0.909 ns
     - 1.80% / 1.58%
     - 1.69% / 1.86%
     - 2.30% / 1.44%
     - 2.39% / 1.43%
   * - utilization at the floorplan / placed / routed
     - 43.13 / 44.16 / 44.93%
     - 43.42 / 44.35 / 45.30%
     - 53.25 / 54.43 / 55.90%
     - 53.04 / 54.31 / 55.67%
   * - SLVT share, routed
     - 21.0%
     - 21.2%
     - 21.1%
     - 19.4%
   * - ``clk`` mean at SS / FF; port registers off the mean (sign-off)
     - 191.4 / 110.8 ps; 9.7 ps
     - 203.2 / 119.5 ps; 7.2 ps
     - 190.4 / 110.9 ps; 18.1 ps
     - 192.0 / 112.7 ps; 13.3 ps
   * - SRAM clocks' lead at SS
     - 79.2 to 83.5 ps
     - 74.2 to 103.2 ps
     - 74.9 to 85.3 ps
     - 78.3 to 82.1 ps
   * - Liberty minimum period of ``clk`` at SS
     - 790.0 ps
     - 787.9 ps
     - 794.5 ps
     - 788.2 ps

The sign-off run's worst setup path at 0.800 ns is again in level 1 (metric to minimum) in the frozen
outline, and in the compact one from ``stage2_sample`` into a level-3 lane. The frozen outline's ``clk``
mean rises by 11.8 ps with level 3 in the south-east corner, far from the root at the inner corner; the
integration notes give the new targets. In the frozen layout the tree stage placed the SRAM clocks 80.9 to
88.5 ps ahead of the register mean, and after routing ``u_stage1.u_ram_lo`` leads by 103.2 ps; the writes
keep +289.7 ps at 0.800 ns (``make grade-budget``, against +398.6 ps in release 5.0). This is listed as
open in the README.

Steps after sign-off
--------------------

Run in the working checkout on the layouts and sign-off folders above, for both outlines:

- ``line-rate-check`` at both grades: PASS; its self-test on the workload runs fails as it must.
- ``eco-check``: ``eco: nothing to repair`` at both grades of both outlines (compact: setup 13.6 and
  122.6 ps before the round).
- ``stall-report``: hold at FF +24.6 ps port to copies and +20.0 ps from the copies (frozen), +28.1 and
  +22.0 ps (compact).
- ``hold-report``: 858 hold buffers in the frozen layout, no endpoint under the 10 ps margin at FF.
- ``scan-shift``: nine chains, the longest 603 flip-flops, in both outlines.
- ``check-final``: 10 of 10 in both outlines, after the check's chain tracing was widened. It first
  reported ``chain 7 holds no flop`` on the compact layout, where hold repair left an input buffer, two
  inverters and three hold buffers between ``scan_in[7]`` and its first flop, one more cell than the
  check followed; the scan shift simulation of the same netlist passed.
- ``handoff``: the hand-off check 13 of 13 for each outline; ``lef-check``: the frozen abstract equals
  release 4.0's.
- The placement check's self-test stopped, because it looked up the controller's stall copy by its old
  name (``$_SDFF_PP0_``, now ``$_DFF_P_``); it finds the copy by name whatever the suffix, 7 passed.

Review
------

The change was reviewed after the RTL work against the requirements (design review, rows P1 to P3): every
register with a synchronous reset and its gate, resets with the stall falling in each cycle around the
release, in functional and test mode, and random resets under random stalls in a four-state bench of the
review's own, which fails on release 6.0's RTL. It found the placement self-test's lookup (P1) and two
points of the documents (P2, P3).

The flow's own extraction of the frozen layout, from which the hand-off views are written, reads worst
setup 3.26 ps under sign-off's at SS (+12.07 against +15.34 ps, limit 2.0 ps) and hold 0.21 ps over, with
the wire capacitance 1.01% over (``make parasitics-compare GRADE=1250``), so the comparison fails as on
release 5.0's layout (2.58 ps, run r39); it is no step of ``make signoff``. The sessions of the views read
+12.1 ps of setup at SS and +8.9 ps of hold at FF.

Clean clone
-----------

A clean clone of commit b68faa0 (the layouts and records above, before the last documents) with an empty
build folder ran ``make signoff`` in 63 min 24 s, then the hand-off check of both outlines. The lock folder
stood beside the clone, so sign-off compared the locked files (30 items for the frozen configurations, 29
for the compact ones, which have no ``[frozen]`` table)::

    PASS  level3: level-3 lanes equal release 4.0's for every scale, prior set, sample and decided bits, 256 of 256 cases proved
    PASS  level2: level-2 lanes equal release 4.0's for every scale from 0, prior set, sample and decided bit, 4288 of 4288 cases proved
    RESET CHECK PASS
    SIGNOFF PASS mld_slice_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mld_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mld_slice_compact_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mld_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    line rate check: PASS   (four times)
    eco: nothing to repair  (four times: setup 14.3 / 123.3 ps frozen, 13.6 / 122.6 ps compact before the round)
    SCAN SHIFT PASS: 9 chains, longest 603   (both outlines)
    check_floorplan: 10 passed, 0 failed     (both outlines)
    check_handoff: 13 passed, 0 failed       (both outlines)
    lef-check: the abstract equals that of release 4.0

The routed DEFs equal the working checkout's byte for byte (frozen sha256 99f3a564...6ce2, compact
9816c40d...b6375), and the workload runs gave the same 41.57, 36.04, 41.84 and 36.24 mW. ``.ci/run`` on a
clean clone of the same commit with an empty HOME passed 13 groups of 13 in 7 min 28 s, the longest lane
the sign-off command's bench, coverage and mutants (7 min 24 s), and on commit 558ce1c, which adds the
documents, in 7 min 35 s.

``signoff run --release`` of all four configurations then ran in the clean clone, two at a time, each with
its own ``--out``::

    SIGNOFF PASS mld_slice_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults            (16 min 18 s)
    SIGNOFF PASS mld_slice_compact_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (14 min 33 s)
    SIGNOFF PASS mld_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults                 (14 min 32 s)
    SIGNOFF PASS mld_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (14 min 36 s)
