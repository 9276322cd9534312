r31: release 2.2's power budget and the trials of release 3.0
==============================================================

Release 3.0 must bring the workload's power from release 2.2's 47.57 mW to 45.0 mW or less without a
change that the chip sees. This record gives the budget that the measures were chosen from, the trials
and how each was judged. The layouts are built in the working checkout from commit 77a8659 (RTL) with
the flow of commit 0fc1e1c, each trial in a build folder of its own.

Budget
------

``make power-budget`` on release 2.2's sign-off run (the run of r28 repeated in the working checkout) splits
the 25.03 mW of logic into flip-flops 11.71, clock buffers 4.53, clock gates 0.34, combinational cells
8.10 and hold buffers 0.36 mW, with 0.07 mW of leakage in all. By unit, the lanes take 19.6 mW with the
clock tree that serves them, and the port and transport registers 2.95 mW. The clock gate table showed
the cause::

    level 1 lanes    24 gates  1472 flip-flops  open 100.0%
    level 2 lanes    32 gates  1824 flip-flops  open 100.0%
    level 3 lanes    24 gates   792 flip-flops  open 100.0%
    output valid of each level: 73.7% of the window

Every data-path gate had the registered stall as its only enable, so in the 26.3% of the workload's window
in which a level carries no sample, its lanes and transport registers were clocked and loaded the random
samples that the bench drives while ``smp_valid`` is low. Leakage is too small for Vt to matter, and every
leaf of the clock tree is a BUFx12 driving about 18 clock pins.

Judging a trial
---------------

``make power-estimate`` runs the bench's workload on a stage's netlist, takes the SAIF over sign-off's
window, and computes power with parasitics from the global routes. On release 2.2's global-route database
(release 2.0's layout, which differs from 2.2's by four reconnected spares) it reads 48.88 mW against
sign-off's 47.57 mW on the routed layout. The switching power is about 10% higher, which points to the
estimated wire capacitance. A run repeats exactly. A trial is therefore judged by the difference of two
estimates at global route, and the target by sign-off's figure alone.

Trials
------

================================================ ================ ================ =================
layout                                           estimate at      sign-off power   kept
                                                 global route     check (routed)
================================================ ================ ================ =================
release 2.2 (2.0's layout)                       48.88 mW         47.57 mW         reference
enables by valid, a gate of its own for each     43.60 mW         43.15 mW         form changed
stage (trial30a)
enables by valid, stages that shared a gate      43.50 mW         43.04 mW         kept
keep it on the OR of their valid bits
the above with BUFx4 leaves in the clock tree    43.83 mW         43.36 mW         dropped
(trial30c, flow/trials/clock_leaf_small.tcl)
================================================ ================ ================ =================

The first form of the enables followed the change's text as reviewed: a gate for each pipeline stage,
which split the carry chain and each lane's candidates and LLR onto gates of their own. It saved 5.3 mW at
global route and 4.4 mW at sign-off, but the repair at global route added 636 hold buffers against 495 on
release 2.2's layout, on the new short paths between gated branches (design review, K7). With one gate for two stages, opened by the
OR of their valid bits, the change stays exact, 24 gates and the new paths go, the repair at global route
adds 546, and the estimate is 0.1 mW lower again. That form is release 3.0's RTL.

The leaf trial let the tree builder use BUFx12f, BUFx8 and BUFx4 and cluster the sinks for a BUFx4::

    cts: Created 418 clock buffers (366 leaves)      release 3.0
    cts: Created 991 clock buffers (887 leaves)      with BUFx4 leaves

Clusters of about seven pins took more buffers and wire than the smaller cells saved. The clock buffers
read 3.95 mW against 3.65 mW at sign-off's power check, and the hold buffers rose from 1,458 to 2,052. The
measure is dropped and the tree keeps its BUFx12 leaves; the trial file stays with the other trials.

Not tried
---------

A narrower pipeline cut (the 132-bit metric register of a level-2 lane merged with its minima) would
lengthen the slice's worst setup path, and the decision port registers would save 0.1 mW at most
(specification, section Power). Both were weighed and not laid out. The estimate at placement
(``POWER_STAGE=7_place``) has no clock tree and was not used to judge.

Moved from the specification
----------------------------

The specification gave these parts of the budget and the plan until release 5.0.

- The lanes' flip-flops a lane: 184 bits at level 1 (product 14, metrics 132, minima 32, LLR 6), 228 at
  level 2 (product 14, metrics 132, minima 64, candidates 12, LLR 6) and 99 at level 3 (product and first
  bit 15, metrics 66, candidates 12, LLR 6). The metric registers held 2,640 of the lanes' 4,088 bits and
  took 5.53 of their 8.85 mW. The lanes' totals by unit include their clock gates (0.24 mW).
- The level-3 lanes, in the south-west, reached the stage-2 pair and the east pins over 923 nets with
  12,599 um and 1.89 pF of wire, which switched 0.32 mW. That is the wire that level 3's place cost, too
  small to pay for a move that run r21's fenced arrangements showed to place longer.
- The bias unit's and the queues' gates were open in 1% of the cycles, and the delay stages' in 43%.
- Expected gains: the enables by valid about a quarter of the lanes' and transport registers' flip-flop,
  combinational and leaf-clock power, 4 to 5 mW; BUFx4 leaves 0.5 to 1 mW of their internal power.

Targets of release 3.0, in mW: 45.0 mW or less at the workload is the logic at 22.46 mW or less, 10.3%
under release 2.2's, with the SRAM terms as they were.

======================================================= ============ ==========================
unit or group                                           release 2.2  target
======================================================= ============ ==========================
lanes of the three levels (enables by valid)            19.56        15.0
port and transport registers (enables by valid)         2.95         2.4
delay stage logic, controller, bias unit, ring          2.42         2.4
SRAM clock taps and the ``ring_clk`` tree               0.09         0.1
flip-flops                                              11.71        9.3
clock buffers and gates                                 4.86         4.0
combinational cells                                     8.10         6.3
hold buffers                                            0.36         0.4
logic                                                   25.03        20.0 (at most 22.46)
======================================================= ============ ==========================
