r34: release 3.0 timed at 0.800 ns
==================================

Release 4.0 is a 1.25 GHz grade of release 3.0's function. Before any change, release 3.0's routed layout
was timed at 0.800 ns with sign-off's parasitics at SS. ``make grade-budget-3.0`` builds release 3.0's
routed layout from commit 3d4baa2 (its DEF is run r32's byte for byte, sha256 881c4d68...f994e), extracts it
with the sign-off command (``--only parasitics``) and times it in the layout tool at each grade, with the
functional constraints of that grade (scripts/grade_budget.tcl). Every endpoint's worst path is classed by
its start and end. At 0.909 ns the script reads +39.6 ps, as sign-off did in r32 (+39.7 ps).

Result
------

658 of 14,373 endpoints fail at 0.800 ns, with a worst slack of -69.4 ps and a total of -20.6 ns::

    failing endpoints: 658 of 14373, worst setup slack -69.4 ps, total -20627.9 ps
    level-3 lane arithmetic      1393   99   -69.4  g_lane[7].u_level3.product[1] -> g_lane[7].u_level3.g_metric[0].zero_q[14]
    into level-1 lanes            119   17   -61.8  sample_port[37] -> g_lane[6].u_level1.product[13]
    level-1 lane arithmetic      2376  350   -56.3  g_lane[6].u_level1.g_metric[5].metric_q[1] -> g_lane[6].u_level1.minimum_one[2]
    bias table broadcast         1144   73   -54.1  u_bias.u_level1_builder.half_bias_7[1][0] -> g_lane[0].u_level1.g_metric[7].metric_q[15]

.. list-table:: Release 3.0 timed at 0.800 ns, setup at SS by class of endpoint (run r34)
   :header-rows: 1

   * - class
     - endpoints
     - failing at 0.800 ns
     - worst at 0.800 ns
     - worst at 0.909 ns
   * - level-1 lane arithmetic
     - 2,376
     - 350
     - -56.3 ps
     - +52.7 ps
   * - level-2 lane arithmetic
     - 2,825
     - 81
     - -55.9 ps
     - +53.1 ps
   * - level-3 lane arithmetic
     - 1,393
     - 99
     - -69.4 ps
     - +39.6 ps
   * - into level-1 lanes
     - 119
     - 17
     - -61.8 ps
     - +47.2 ps
   * - into level-2 lanes
     - 120
     - 18
     - -60.9 ps
     - +48.1 ps
   * - into level-3 lanes
     - 143
     - 20
     - -60.3 ps
     - +48.7 ps
   * - bias table broadcast
     - 1,144
     - 73
     - -54.1 ps
     - +54.9 ps
   * - controller, bias unit and ring
     - 2,349
     - 0
     - +5.2 ps
     - +114.2 ps
   * - level 2 and 3 to the east pins
     - 292
     - 0
     - +37.4 ps
     - +146.4 ps
   * - clock-gate enables
     - 21
     - 0
     - +66.6 ps
     - +175.6 ps
   * - delay stage logic
     - 1,364
     - 0
     - +121.0 ps
     - +230.0 ps
   * - stall, port to copies
     - 4
     - 0
     - +161.7 ps
     - +270.7 ps
   * - stall, copies to enables
     - 118
     - 0
     - +295.0 ps
     - +404.0 ps
   * - level 1 to the notch pins
     - 146
     - 0
     - +300.6 ps
     - +409.6 ps
   * - level-1 decision return
     - 49
     - 0
     - +458.0 ps
     - +567.0 ps
   * - out of level-1 lanes
     - 55
     - 0
     - +523.3 ps
     - +632.3 ps
   * - out of level-2 lanes
     - 57
     - 0
     - +560.3 ps
     - +669.3 ps
   * - out of level-3 lanes
     - 54
     - 0
     - +569.1 ps
     - +678.1 ps
   * - SRAM write
     - 279
     - 0
     - +374.5 ps
     - +483.5 ps
   * - SRAM read
     - 486
     - 0
     - +562.5 ps
     - +671.5 ps
   * - transport to level 3
     - 193
     - 0
     - +599.7 ps
     - +708.7 ps
   * - input ports
     - 86
     - 0
     - +73.4 ps
     - +182.4 ps
   * - other
     - 700
     - 0
     - +481.3 ps
     - +590.3 ps

Every failing endpoint lies in the lanes or on the way in: the 8 x 6 product from a port or stage register
into the product register, the multiple of the product and the bias into the metric registers, and the
minima and the LLR. Each is one cycle of arithmetic that release 3.0's synthesis and repairs sized for
0.909 ns, so each class is 109 ps shorter than at 0.909 ns and fails by 54 to 69 ps. Nothing else fails:
the SRAM reads keep +562.5 ps, the writes +374.5 ps, the stall +161.7 ps from the port to its copies and
+295.0 ps from the copies to the enables, the level-1 decision return +458.0 ps, the transport +599.7 ps,
the east outputs +37.4 ps and the clock-gate enables +66.6 ps. The bias builders (in class "controller,
bias unit and ring") keep +5.2 ps. Scan shift runs at 10 ns at both grades and keeps release 3.0's
+760.4 ps (r32).

Plan
----

The specification of release 4.0 (section Speed grade) took from this that the lanes need their logic sized for the
period, which synthesis and the repairs do when they aim at it, and keeps pipeline cuts in reserve: no class
is more than 9% of the period short. Run r35 lays out the grade.

Moved from the specification
----------------------------

The specification gave this plan by class until release 5.0. Lane arithmetic, the paths into the lanes,
the bias table broadcast and the bias builders were to be closed by sizing and SLVT within the cap in the
layout's repairs at 0.800 ns. Retiming within the present cycles (the multiple of the product folded into
the bias subtraction as one sum of three terms) was held in reserve, and a pipeline cut behind it, at about
300 flip-flops a level. At level 1 a cut would take the sample-to-LLR latency from 7 to 8, the limit. At
levels 2 and 3 the failing paths lie before the decision, so a cut there would cost a cycle of the delay
stage's read-ahead, not of the decision-to-LLR latency. Neither was needed (run r35). The SRAM reads and
writes, the stall, the decision return, the transport, the ports and the clock-gate enables passed by
37 ps or more, and the clock tree kept its structure, skew bound and 80 ps lead of the SRAM clocks, with no
useful skew.
