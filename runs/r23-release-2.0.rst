r23: release 2.0 from a clean clone
===================================

This run took a fresh clone of commit 0a012ca with an empty build folder and ran, one after another,
``make signoff``, ``signoff run signoff/mld_slice.toml --release`` and ``make handoff``. Each passed. The
commit's sources and configurations are those of release 2.0; the release commit adds the documents, the
run records and the two pictures, which ``make unit-picture`` and ``make readme-picture`` drew from the
same layout, and drops what only release 1.1's ECO used: the netlist comparison script and a name pattern of
the picture script. The routed DEF is byte for byte that of r22's layout of record (md5 d498711719b2...), and
release 1.1's DEF that ``make release-1.1`` built from its commit is byte for byte r19's and r20's.

================================================ ============ =========================================
step                                             wall time    verdict
================================================ ============ =========================================
``make signoff``: release 1.1's layout from its  13 min 14 s  ``SIGNOFF PASS``, every step after passed
commit, the layout to GDS, sign-off; on the
signed layout the ECO check, clock, stall and
hold reports, scan shift, reset check, floorplan
check, hand-off views and the abstract against
release 1.1's
``--release``                                    7 min 9 s    ``SIGNOFF PASS``, nothing open
``make handoff``                                 3 s          views up to date, check 13 of 13
================================================ ============ =========================================

The lock check had nothing to compare in the clone, which has no locked folder beside it; in the working
checkout it passes.

From ``make signoff``::

    SIGNOFF PASS mld_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco: before, setup 41.3 ps, hold 13.6 ps, 0 limit violations
    eco: nothing to repair
    func/SS  setup  port to copies    +271.5 ps  u_ctrl.stall_copy_l2$_SDFF_PP0_/D
    func/SS  setup  from the copies   +479.4 ps  u_stage1.u_ram_lo.u_macro/ce_in
    func/SS  hold   port to copies     +40.2 ps  u_ctrl.stall_copy_l3$_SDFF_PP0_/D
    func/FF  hold   port to copies     +14.0 ps  u_ctrl.stall_copy_l1$_SDFF_PP0_/D
    func/FF  hold   from the copies    +20.5 ps  u_ctrl.stall_copy_l3$_SDFF_PP0_/SI
    hold buffers: 1433
    SCAN SHIFT PASS: 9 chains, longest 838
    RESET CHECK PASS
    check_floorplan: 9 passed, 0 failed
    check_handoff: 13 passed, 0 failed
    lef-check: the abstract equals that of release 1.1

From the floorplan check on the routed layout::

    PASS  utilization  without spares: floorplan 53.00% (target 53.0 +/- 0.5), placed 55.51% (at most 60.0);
                       with spares: floorplan 53.32%, placed 55.84%; decaps apart: ... 3051.8 um2 placed
    PASS  regions      level1 ... north-west 0.792 ...; level2 ... south-east 0.748 ...; level3 ... south-west 1.000
    PASS  spares       24 clusters (grid 24; north-west 7, south-west 9, south-east 8), 312 spare cells, 72 ties,
                       48.6 um2; farthest register ... at 17.75 um from cluster 12 (at most 20.0)
    PASS  slvt         3039 of 34983 cells without fill, decaps, taps and spares are SLVT (8.7%, at most 28.0%)

The sign-off figures::

    bench_throughput_pct=100 bench_latency_l1_cycles=7 bench_latency_l2_cycles=5 bench_latency_l3_cycles=5
    synth_cells=31559 cell_area_um2=5541.5 wire_length_um=1.8803e+05 power_mw=47.568 period_ns=0.909
    setup_slack_ns=0.041547 hold_slack_ns=0.012523

The three mutants that the bench leaves alive (8, 92 and 95 in this draw; 8, 91 and 94 by release 1.0's
numbering, which the proofs keep) were proved again on the folded RTL in the working checkout
(``make formal-mutants`` and its self-test, 2 min 48 s together). The proof of the status crossing and its
self-test ran there too (``make formal-status``: proved and reached in 56 s; the self-test failed as it
must, at the assertion ``accounted``). Not run here: the notch trials (the abstract is byte for byte
release 1.1's, on which they ran), the extraction comparison and the whole-slice proof of mutant 94, which
stays a listed miss.

Moved from the specification
----------------------------

The specification gave these figures of release 2.0's layout of record until release 5.0.

Utilization on the L, by the floorplan check:

===================================================== =============== ===============
stage                                                 without spares  with spares
===================================================== =============== ===============
floorplan                                             53.00%          53.32%
placement                                             53.99%          54.32%
routed, after clock tree, repair and hold buffers     55.51%          55.84%
===================================================== =============== ===============

Region table, cells and macros at placement by cell centre. The table adds up to 8,186 um2. After the clock
tree, repair and hold buffers the quarters held 58.8%, 47.7% and 61.1% of their core (``make
unit-picture``). The floorplan check then held level 1 at least 75% in the north-west, level 2 at least 70%
in the south-east and level 3 at least 90% in the south-west.

========== ============================================================== =========================
region     area                                                           share of its core
========== ============================================================== =========================
north-west 2,884 um2 (level 1 1,173, stage 1 141, pair 1,405)             57.5% of 5,016 um2
south-west 2,329 um2 (level 3 995, bias 429, level 2 324, level 1 262,    45.9% of 5,076 um2
           ring 114, controller 84)
south-east 2,973 um2 (level 2 1,265, stage 2 194, pair 1,405)             59.7% of 4,979 um2
========== ============================================================== =========================

Decoupling (``make decap-budget`` on this run's sign-off): the workload's power at the typical corner gave
the logic 24.96 mW of dynamic power, 32.4 pC a cycle at 0.7 V and 1.1 GHz, and the SRAMs an estimated
28.6 pC more. The logic alone would have needed 926 pF for a droop of 35 mV. The switching power (9.25 mW)
charged 34.3 pF a cycle against 108.6 pF of net capacitance (wire and input pins), a mean activity of 0.32,
so 68% of it was idle in a cycle: 67.5 pF. The 15,874 decap cells held 48.6 pF (3,052 um2), and the die
116 pF, which kept the droop within 35 mV for 12.5% of a cycle's logic charge. Filling every free site
would have given 94 pF of decap and 17.5%, so the flow stopped at about half of the free area.

The proof of the status crossing of this release assumed both clocks running, at least two ``clk`` edges
in every ``ring_clk`` cycle, every overlap of the resets that the ring sees 4 ``ring_clk`` cycles long, and
synchronizers that always take two edges. Release 2.1's proof drops these assumptions (run r25).
