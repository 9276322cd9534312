r35: the layout of release 4.0 at 0.800 ns
==========================================

Release 4.0 lays out release 3.0's RTL again for ``clk`` at 0.800 ns, under the same floorplan (the L outline,
the notch free, every pin from the pin table, the SRAM pairs where release 2.0 placed them, 24 spare clusters
and decaps from the droop budget), and signs the one layout off at both grades. Each trial was built from
synthesis in a build folder of its own and judged at global route: setup and hold as the flow's global-route
stage reports them, and the workload's logic power by ``make power-estimate`` (the bench's workload at
0.800 ns on the stage's netlist, with parasitics from the global routes). Two were routed and judged by the
sign-off command's power check.

Trials
------

The first layout (trial g40a) took 3.0's flow unchanged with synthesis aimed at 0.800 ns. It met timing at
once, 19.6 ps at global route and 27.1 ps in sign-off, but sign-off's goals failed on power::

    FAIL  goals        16 of 17 items passed
            fail power_mw: 51.224 (at most 50.5)

At 0.800 ns the SRAMs take 25.55 mW (14.15 mW from their view, almost all of it the clock pin's 2.69 pJ a
cycle, and 4 x 2.85 mW added), which leaves 24.95 mW for the logic. g40a's logic drew 25.67 mW: flip-flops
11.15, clock buffers and gates 4.62, combinational cells 9.41 and hold buffers 0.50 mW. Release 3.0's logic
(20.52 mW at 1.1 GHz) scales to 23.3 mW, so the layout for 0.800 ns cost about 2.3 mW on top of the
frequency. SLVT cells draw what LVT cells draw here (0.44 and 0.48 uW a cell in the same run), so the cost
lies in the size and number of cells. Each later trial took one cause from the budget:

========================================= ========= ======== ========= =========== ===========================
trial                                     setup at  hold at  cell      logic at    result
                                          GR (ps)   GR (ps)  area at   GR (mW,
                                                             GR (um2)  estimate)
========================================= ========= ======== ========= =========== ===========================
g40a: release 3.0's flow, synthesis at    +19.6     +15.0    8,654     26.21       sign-off 51.22 mW, setup
0.800 ns                                                                           +27.1 ps
g40b: g40a with the layout tool's power   +19.6     +15.0    8,654     n/a         no cell changed: the tool
recovery at global route                                                           takes its pass back
g40c: synthesis at 0.909 ns, repairs at   +15.4     +15.0    8,518     25.67       kept
0.800 ns
g40d: g40c, setup margin 0 and hold       +8.4      +10.0    8,481     25.56       kept
margin 10 ps in the repairs
g40e: g40d, scan flops up to x2           +7.4      +10.0    8,448     25.52       kept; sign-off 50.58 mW
g40f: g40e, BUFx12 alone in the tree      -5.0      +10.0    8,504     25.52       dropped: 16 more clock
                                                                                   buffers, 0.1 mW more
g40g: g40e, sink slew 60 ps               +7.4      +10.0    8,448     n/a         no change: the leaves aim
                                                                                   at 32 ps whatever the bound
g40h: g40e, routed hold margin 10 ps      +7.4      +10.0    8,448     n/a         kept; 807 hold buffers
                                                                                   routed against 1,024
g40i: g40h, leaves aim at 45 ps           +8.2      +10.1    8,442     25.20       kept: layout of record
========================================= ========= ======== ========= =========== ===========================

- Synthesis aimed at 0.800 ns gave 7,506 um2 of cells against 7,363 at 0.909 ns, and the placed netlist a
  floorplan utilization of 53.94%, outside the outline's 53.0 +/- 0.5%. From the 0.909 ns netlist (release
  3.0's, cell for cell) the placement's repair closes 0.800 ns with sizing and SLVT, and the floorplan holds
  53.00% again.
- The repairs kept a setup margin of 10 ps at the tree and at global route. On every layout routing then
  gained 7 ps or more (g40a: +19.6 at global route, +23.4 routed, +27.1 in sign-off), so the margin was
  spent on cells that the routed layout did not need.
- An x3 or x4 scan flop draws 2.4 to 2.6 uW against 1.56 uW for an x1 in the workload; g40c had 303 of them.
  They are barred in the layout (flow/load.tcl), and the repairs use x2 or buffers.
- The layout tool's ``repair_timing -recover_power`` changed no cell and took its pass back ("it saved no
  area, or it cost slack"), at 100% and a setup margin of 0 alike.
- The tree builder's leaves aimed at 32.3 ps at the registers whatever ``-max_sink_slew`` said (its log:
  "aim at a slew of 32.3 ps ... -max_slew sets another"). With ``-max_slew`` at 45 ps (``clock_leaf_slew``)
  they aim at 40 ps, and the tree takes 345 cells at global route against 434. Skew and the SRAM clocks'
  lead stay inside their bounds (below).

Layout of record
----------------

``make gds`` in the working checkout builds g40i's layout from the flow of commit 4fd77d3 (flow/config.tcl and
flow/load.tcl with the settings above, tools/tools.mk with ``SYNTH_GRADE`` 1100, tools/layout_options.tcl
with ``-max_slew``): the same global route as g40i, +8.2 ps of setup and +10.1 ps of hold there, +12.2 ps
routed on the flow's own extraction. The whole flow from synthesis to GDS took 2 min 15 s.

Sign-off at 0.800 ns
--------------------

``signoff run signoff/mld_slice_1250.toml --record`` took 11 min 29 s (shared with other runs)::

    PASS  slack        36 of 36 items passed
    PASS  frozen       4 of 4 items passed
    PASS  goals        17 of 17 items passed
    figures: ... synth_cells=31531 ... cell_area_um2=5569.1 wire_length_um=1.9351e+05 power_mw=50.218
        period_ns=0.8 setup_slack_ns=0.013712 hold_slack_ns=0.00933 ...
    SIGNOFF PASS mld_slice_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path is still a level-3 lane's product to its metric register (+13.7 ps), the worst hold
a scan input at FF (+9.3 ps). ``[frozen]`` holds ports, pins, pin order and outline against release 3.0's
routed layout, which ``make release-3.0`` built from commit 3d4baa2 byte for byte (DEF sha256
881c4d68...f994e, as in r32). The bench of record passes every run at 0.800 ns with latencies 7, 5 and 5,
coverage is 100% and 100%, mutants 96.7% and 85.0% (release 3.0's draw, survivors 8, 92, 94 and 109), the
static drop 2.10% on VDD and 1.85% on VSS, and the port registers' skew 11.3 ps against 40 ps.

Sign-off at 0.909 ns
--------------------

``signoff run signoff/mld_slice.toml --record`` on the same layout took 10 min 37 s::

    PASS  goals        17 of 17 items passed
    figures: ... power_mw=43.023 period_ns=0.909 setup_slack_ns=0.12271 hold_slack_ns=0.00933 ...
    SIGNOFF PASS mld_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both runs wrote their rows to runs/signoff.csv. The rows of the ECO configurations of releases 2.1 and 2.2,
which have left the tree, are gone from it.

Steps after sign-off
--------------------

=============================================== ===========================================================
step                                            result
=============================================== ===========================================================
ECO stage on sign-off's parasitics, 0.800 ns    nothing to repair (setup 13.5 ps, hold 10.0 ps)
ECO stage on sign-off's parasitics, 0.909 ns    nothing to repair (setup 122.5 ps, hold 10.0 ps)
clock report (both grades)                      clk spread 24.8 ps at SS, port registers 15.8 ps from the
                                                mean, slew at most 39.0 ps; SRAM leads 77.4 to 101.4 ps
stall report, 0.800 ns                          port to copies +156.3 ps, from the copies +225.0 ps; hold
                                                +16.1 and +23.9 ps at FF
stall report, 0.909 ns                          +265.3 and +334.0 ps; hold as above
hold report of the routed layout                0 endpoints under 10 ps at FF; 776 hold buffers
scan shift of the routed netlist                SCAN SHIFT PASS, 9 chains, longest 838
reset check                                     RESET CHECK PASS
floorplan check                                 9 of 9; utilization 53.00% at the floorplan, 55.70%
                                                placed; SLVT 24.7%
hand-off check                                  13 of 13; self-test 17 of 17 damages fail
abstract                                        release 3.0's LEF byte for byte
comparison of extractions, both grades          setup 1.50 ps and hold 0.66 ps under sign-off's, pass
line-rate power, 0.800 ns                       58.10 mW, every valid high in 2,984 of 2,984 cycles;
                                                drop 2.41% and 2.05%
line-rate power, 0.909 ns                       48.64 mW; drop 2.02% and 1.71%
ring crossing's simulation                      4 runs pass, the run at a ratio of 12.5 among them; the
                                                same run fails on release 2.1's handshake with writes in
                                                the window
=============================================== ===========================================================

The review of the grade (design review, L1 to L21) ran the bench of record at 0.800 ns, and sign-off's
power and IR checks on trial g40a at both periods and on release 3.0's layout at 0.800 ns (50.20 mW at
the workload, 58.08 mW at line rate), in folders of its own.

Figures against release 3.0
---------------------------

Worst setup by class of endpoint at SS on sign-off's parasitics (``make grade-budget`` at each grade), against
release 3.0 at 0.800 ns (r34)::

    class                               endpoints  3.0 at 0.800  4.0 at 0.800  4.0 at 0.909
    level-1 lane arithmetic                  2292        -56.3        +15.4       +124.4
    level-2 lane arithmetic                  2803        -55.9        +18.3       +127.3
    level-3 lane arithmetic                  1363        -69.4        +13.5       +122.5
    into level-1 lanes                        119        -61.8        +34.6       +143.6
    into level-2 lanes                        120        -60.9        +31.5       +140.5
    into level-3 lanes                        143        -60.3        +35.1       +144.1
    bias table broadcast                     1282        -54.1        +24.9       +133.9
    controller, bias unit and ring           2349         +5.2        +44.2       +153.2
    level 2 and 3 to the east pins            292        +37.4        +56.7       +165.7
    clock-gate enables                         21        +66.6        +95.7       +204.7
    delay stage logic                        1364       +121.0       +178.2       +287.2
    stall, port to copies                       4       +161.7       +155.5       +264.5
    stall, copies to enables                  118       +295.0       +225.1       +334.1
    level 1 to the notch pins                 146       +300.6       +275.5       +384.5
    level-1 decision return                    49       +458.0       +505.9       +614.9
    out of level-1 lanes                       55       +523.3       +530.6       +639.6
    out of level-2 lanes                       56       +560.3       +548.9       +657.9
    out of level-3 lanes                       54       +569.1       +585.6       +694.6
    SRAM write                                279       +374.5       +320.1       +429.1
    SRAM read                                 486       +562.5       +562.1       +671.1
    transport to level 3                      193       +599.7       +152.6       +261.6
    input ports                                85        +73.4       +122.0       +231.0
    other                                     700       +481.3       +513.5       +622.5

No endpoint fails at either period (658 failed in r34).


=========================================== =============== =============== ===============
figure                                      release 3.0     release 4.0     release 4.0
                                            0.909 ns (r32)  0.909 ns        0.800 ns
=========================================== =============== =============== ===============
worst setup, func/SS                        +39.7 ps        +122.7 ps       +13.7 ps
worst hold, func/FF                         +13.9 ps        +9.3 ps         +9.3 ps
workload power                              43.04 mW        43.02 mW        50.22 mW
logic: flip-flops                           9.37 mW         9.28 mW         11.02 mW
logic: clock buffers and gates              3.95 mW         3.62 mW         4.09 mW
logic: combinational                        6.88 mW         7.41 mW         9.32 mW
logic: hold buffers                         0.32 mW         0.21 mW         0.24 mW
line-rate power                             48.68 mW        48.64 mW        58.10 mW
static drop, VDD and VSS                    1.85%, 1.61%    1.83%, 1.61%    2.10%, 1.85%
cells, synthesized and placed               31,531; 35,450  31,531; 35,905  the same layout
flip-flops                                  6,958           6,958           the same layout
cell area                                   5,535.2 um2     5,569.1 um2     the same layout
clock buffers and gates                     563             476             the same layout
hold buffers                                1,458           776             the same layout
SLVT share                                  12.4%           24.7%           the same layout
wire                                        189,740 um      193,508 um      the same layout
=========================================== =============== =============== ===============

Power by unit with the clock buffers that serve it, mW (``make power-budget`` on each run; runs/power-budget-3.0.rst and the four runs/power-budget-4.0 files)::

    unit                                    3.0       4.0       4.0       4.0 line  4.0 line
                                            0.909 ns  0.909 ns  0.800 ns  0.909 ns  0.800 ns
    level-1 lanes                              5.79      5.78      7.12      7.47      9.56
    level-2 lanes                              6.38      6.40      7.86      8.28     10.62
    level-3 lanes                              3.67      3.69      4.43      4.82      6.00
    port and transport registers               2.39      2.31      2.63      2.96      3.41
    delay stage 1 and 2 logic                  1.61      1.61      1.81      1.85      2.10
    controller and stall copies                0.42      0.44      0.50      0.45      0.51
    bias unit, queues, ring and crossings      0.19      0.20      0.22      0.20      0.22

The lanes take the grade's extra power in proportion, and at line rate every lane and port register is
clocked in every cycle, which adds about 30% to the lanes' power at either period.

Not checked here
----------------

- The flat timing of the slice inside the chip's top level, where hold inside a block read 4 to 6 ps worse
  than alone on another block; the layout keeps +9.3 ps at FF.
- Dynamic droop, as for every release (specification, section Decoupling).

Moved from the specification
----------------------------

The specification gave these figures of release 4.0 until release 5.0.

- Vt: the layout held 8,772 SLVT cells (the 24.7% above), and 5,262 cells of the synthesized netlist ended
  with another size or Vt.
- Shift mode: the worst path is the status crossing's data bit, whose bound of one core period follows the
  grade's functional period in both modes, so shift setup reads about 109 ps less than release 3.0's.
- The same layout drew 20.51 mW of logic at 0.909 ns and 24.67 mW at 0.800 ns, 1.20 times, where the
  frequency gives 1.136. The workload run toggled 8.4% more nets a cycle at 0.800 ns (the lanes 5% more,
  ``llr1_data`` 13.5% more), because the ring's set reached the core at a later frame start (343 against
  301) and the run demapped a different mix of frames. The output valids were high in 73.0% of the window
  at 0.800 ns and 73.7% at 0.909 ns.
- Line rate: release 3.0's layout at 0.909 ns drew 48.68 mW with 26.14 mW of logic and a drop of 2.05% and
  1.71%, 3.12 W for 64 slices. At the workload the chip drew 2.75 W at 1.1 GHz (64 slices) and 2.86 W at
  1.25 GHz (57 slices), within 2.88 W, and at line rate 3.11 and 3.31 W, above it at both grades.
- Decoupling (``make decap-budget`` on both sign-off runs): the logic drew 26.49 pC a cycle at 1.1 GHz and
  28.07 pC at 1.25 GHz (29.1 and 35.1 pC/ns), and the 15,895 decap cells (47.8 pF) with the idle
  capacitance of the cells and wires held 35 mV for 16.3% and 15.1% of it. The densest fill of the free
  area would have reached 22.3% and 20.8%, so the grade needed no other decap target.

The budgets of the known risks at 0.800 ns, against release 4.0's margins:

=============================================== ================================= ============================
risk                                            budget                            release 4.0
=============================================== ================================= ============================
registered stall, port to its four copies       +50 ps at SS, hold met at SS, FF  +156.3 ps; hold +49.2 ps
                                                                                  (SS), +16.1 ps (FF)
registered stall, copies to every enable        +100 ps at SS                     +225.0 ps; hold +23.9 ps (FF)
bias table broadcast into the metric registers  met                               +24.9 ps
level-1 decision return to the level-2 lanes    +200 ps, after its 320 ps input   +505.9 ps
                                                budget
SRAM reads, 218 ps of access plus wire          +300 ps, with the SRAM clocks'    +562.1 ps; writes +320.1 ps
                                                lead kept
SLVT share                                      at most 28%                       24.7%
=============================================== ================================= ============================
