r32: the layout of release 3.0
==============================

Release 3.0 is laid out anew from synthesis with the RTL of commit 77a8659 (release 2.2's function with the
enables of section Power) and the flow of release 2.0, under the same floorplan: the L outline, the notch
free, every pin from the pin table, the SRAM pairs where release 2.0 placed them, 24 spare clusters and
decaps from the droop budget. The layout is built in the working checkout by ``make gds`` and judged by one
whole sign-off run with ``--record``, which wrote runs/signoff.csv, and by every step that ``make signoff``
runs after it.

Sign-off
--------

``signoff run signoff/mld_slice.toml --record`` took 9 min 30 s::

    PASS  frozen       ...
    PASS  goals        17 of 17 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    figures: ... synth_cells=31531 ... cell_area_um2=5535.2 wire_length_um=1.8974e+05 power_mw=43.038
        period_ns=0.909 setup_slack_ns=0.039674 hold_slack_ns=0.013864 ...
    SIGNOFF PASS mld_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``[frozen]`` holds ports, pins, pin order and outline against release 2.2's routed layout, which ``make
release-2.2`` builds from commit 8a06dc5 (its DEF and LEF are byte for byte those of run r28). The goals
hold ``power_mw`` at 45.0 or less and the three latencies at exactly 7, 5 and 5 in every stall-free run.
Every bench run passes, coverage is 100% of lines and branches, and mutants are 96.7% and 85.0%. The
survivors are 8, 92, 94 and 109 of this draw; the first three are the mutations that release 2.2's draw
left, and 109 opens stage 2's new data gate on every unstalled edge (design review, K10).

The steps after sign-off all passed: the ECO stage on sign-off's parasitics found nothing to repair (setup
39.6 ps, hold 13.9 ps on its own timing), the clock, stall and hold reports, the scan shift through all
nine chains (longest 838), the floorplan check (9 of 9), the hand-off check (13 of 13), and the abstract
is release 2.2's LEF byte for byte. The reset check, the proofs of both crossings and of the four
mutant survivors, and the ring crossing's simulation passed on the same RTL, and their self-tests failed
as they must (``make reset-check``, ``formal-status``, ``formal-mutants``, ``ring-sim`` and their
self-tests); the proof of mutant 94 on the whole slice still runs out of its budget.

Before and after
----------------

Release 2.2's figures are from its sign-off run of r28 and the reports of r27, release 3.0's from this
run.

===================================== ============================ ============================
figure                                release 2.2                  release 3.0
===================================== ============================ ============================
power, sign-off                       47.57 mW                     43.04 mW
logic alone                           25.03 mW                     20.52 mW
setup, func/SS                        +41.5 ps                     +39.7 ps
hold, func/FF                         +12.5 ps                     +13.9 ps
setup, shift/SS                       +769.5 ps                    +760.4 ps
stall, port to copies, setup SS       +271.5 ps                    +270.6 ps
stall, port to copies, hold FF/SS     +14.0 / +40.2 ps             +14.9 / +42.6 ps
stall, from the copies, setup SS      +479.4 ps (SRAM enable)      +404.1 ps (carry gate enable)
stall, from the copies, hold FF       +20.5 ps                     +20.7 ps
clk tree, buffers and gates           414 and 129, 6 levels        423 and 131, 6 levels
clk tree, wire capacitance            1,484 fF                     1,535 fF
clk insertion at SS, min/mean/max     185.1 / 205.3 / 219.7 ps     193.0 / 207.4 / 218.1 ps
clk skew at SS, all sinks             34.6 ps                      25.1 ps
skew at port registers (sign-off)     20.2 ps                      14.4 ps
flip-flops, cells                     6,910; 35,367 placed         6,910; 35,450 placed
hold buffers                          1,439                        1,460
cell area (sign-off)                  5,541.5 um2                  5,535.2 um2
utilization routed, without spares    55.51%                       55.47%
SLVT share (own count)                8.7%                         12.4%
static IR drop, VDD / VSS             2.05% / 1.74%                1.85% / 1.61%
wire length                           188,168 um                   189,740 um
decap cells                           15,874                       16,049
===================================== ============================ ============================

Setup lost 1.8 ps: the worst path is still a level-3 lane's product to its metrics
(``g_lane[7].u_level3.product[1]`` to ``g_metric[0].zero_q[14]``), in a layout placed anew. Hold gained
1.4 ps and now ends on scan hops within stage 2's output data, which is on a gate of its own. The stall
path from the copies now ends at the carry chain's gate through the AND with its valid bits, 75 ps
shorter in slack than the SRAM enable that bound it before, with 404 ps left. The drop fell with the
power. The SLVT share rose in the repair after the clock tree (release 3.0's specification, section Vt; the figures are now in this record).

Power by group and unit
-----------------------

From ``make power-budget`` on this run and on release 2.2's.

=============================== =============== ===============
group                           release 2.2     release 3.0
=============================== =============== ===============
flip-flops                      11.71 mW        9.37 mW
clock buffers                   4.53 mW         3.65 mW
clock gates                     0.34 mW         0.30 mW
combinational cells             8.10 mW         6.88 mW
hold buffers                    0.36 mW         0.32 mW
SRAMs, their Liberty view       12.54 mW        12.52 mW
SRAMs, added by sign-off        10.00 mW        10.00 mW
=============================== =============== ===============

The units, each with the clock tree that serves it: level-1 lanes 7.56 to 5.82 mW, level-2 lanes 7.87 to
6.40, level-3 lanes 4.18 to 3.68, port and transport registers 2.95 to 2.38, delay stage logic 1.79 to
1.60; the controller, bias unit and ring stay within 0.01 mW. The lanes' gates are open in 73.7% of the
cycles where they were open in all of them.

Worst paths
-----------

From sign-off's reports (scripts/worst_paths.py).

============ ========= ============================================================ ============================
check        slack     endpoint (startpoint)                                        class
============ ========= ============================================================ ============================
setup SS     +39.7 ps  ``g_lane[7].u_level3.g_metric[0].zero_q[14]``                within level-3 lane 7
                       (``g_lane[7].u_level3.product[1]``)
setup SS     +41.3 ps  ``g_lane[7].u_level3.g_metric[0].zero_q[15]`` (same start)   within level-3 lane 7
setup SS     +47.4 ps  ``g_lane[0].u_level3.g_metric[1].one_q[15]``                 within level-3 lane 0
                       (``g_lane[0].u_level3.first_bit``)
hold FF      +13.9 ps  ``u_stage2.output_data[37]`` (``u_stage2.output_data[45]``)  scan shift, within stage 2
hold FF      +14.0 ps  ``u_ring.shadow_priors[28]``                                 scan shift, within the ring
============ ========= ============================================================ ============================

What was not run here
---------------------

The notch trials were not run again, since the abstract is release 2.2's file. The extraction comparison
passed on this layout, where it had failed on releases 2.0 to 2.2::

    worst setup SS: flow   +37.92 ps, sign-off   +39.67 ps, difference  -1.76 ps
    worst hold  FF: flow   +13.46 ps, sign-off   +13.86 ps, difference  -0.40 ps
    PASS parasitics within 2% of sign-off's wire capacitance and slack within 2 ps

Moved from the specification
----------------------------

The specification gave these figures of release 3.0 until release 5.0.

- Vt: synthesis mapped 3,786 cells to SLVT (4,000 in release 2.2), and the routed layout held 4,359, the
  12.4% above. The repair after the clock tree, which sizes all cells together, added 1,198 of them, where
  release 2.2's took 263 back; it started from 13 failing endpoints against 2. Leakage stayed 0.07 mW of the
  logic at the typical corner, so no Vt recovery was run.
- Mutant 109: tests/formal/mutant109.sby proved each level-3 lane's LLR, valid and frame start equal to
  the mutant's by k-induction, one lane a run, and its self-test, which compares stage 2's output data,
  failed.
