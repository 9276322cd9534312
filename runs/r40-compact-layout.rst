r40: the compact derivative's layout
====================================

Release 6.0 adds a derivative of release 5.0 in the outline that the specification's rule gives today's
netlist (specification, section Compact outline). The netlist is release 5.0's from the same synthesis
(``build/flow/synth/mld_slice.v``, equal to run r38's byte for byte). The frozen outline's layout, rebuilt
after the flow took the outline as a setting, is run r37's DEF byte for byte (sha256 677aea6a...1431).

Outline
-------

Cells with scan twins (3,626.1 um2) and SRAMs (2,809.0 um2) at 53% on the L give a notch corner of
191 rows and 1,528 sites (82.512 x 51.570 um), a die of 165.024 x 103.140 um (17,020.6 um2, 18.7% under
the frozen 20,944.3 um2) and 53.25% at the floorplan with 56.0 um2 of taps; 192 rows would give 52.7%.
Sign-off reads die_area_um2 = 17,021 against the locked 16,900 to 17,300. The pins keep their edges and
order, moved by each edge's ratio onto the track grid (``make pin-table-compact``). The floorplan text
was reviewed before the layout of record (design review, rows N1 to N7).

Trials
------

Both trials ran from the floorplan to GDS in 2 min 30 s on 8 threads, and were signed off at both grades,
because the figure that decides between them, the static drop, needs the routed layout. At global route
each was judged by its timing at 0.800 ns and overflow. The power estimate at global route over the line-rate
window at 0.800 ns (``make power-estimate OUTLINE=compact``) was run on c60b only, after its sign-off: logic
21.14 mW, against 21.18 mW for the frozen outline's layout at the same stage (trial g50a, run r37).

.. list-table:: Trials of the compact outline (sign-off at line rate, 0.800 ns / 0.909 ns)
   :header-rows: 1

   * - trial
     - change
     - global route
     - setup
     - power
     - static drop VDD / VSS
   * - c60a
     - frozen outline's rules: stage-2 pair in the middle of the south-east leg, mesh at 8.1 um pitch
       with 1.6 um straps on M8 and M9, 50 pF then 45 pF of decaps
     - 186.5 mm, +8.2 ps, 0 overflow
     - +12.5 / +121.5 ps
     - 46.38 / 39.64 mW
     - 5.06% / 4.41% (VDD), fails
   * - c60b (layout of record)
     - stage-2 pair at the west end of the south-east leg; M8 and M9 straps at 2.0 um
     - 193.1 mm, +6.5 ps, 0 overflow
     - +9.7 / +118.7 ps
     - 46.32 / 39.56 mW
     - 2.66% / 2.30% (VDD), 1.64% / 1.44% (VSS)

c60a failed only the static drop::

    FAIL  ir           1 of 2 items passed, 925 s
            fail drop/VDD: 5.0574 % (at most 3), 35.4 mV at clkbuf_0__05389_ (142.722, 32.13)

The L holds four bumps of each rail with the first at (11.5, 12.0) um, and none of VDD east of
(91.5, 12.0). The drop rose steadily eastwards along the south-east leg, to 4 to 5% east of the stage-2
pair, whose two SRAMs draw 12.7 mW at 0.800 ns (their views and 2 x 2.85 mW of the limits): that current
and the leg's logic came through the M8 and M9 straps from the one bump. The review of the floorplan had
estimated 3.26% with a sheet model of the mesh (row N1). The fix takes both causes: the pair moves to the
leg's west end, over the bump, and the straps widen to 2.0 um, the widest that M8 and M9 allow, for 25%
less resistance. In c60b the worst point lies at the leg's east end::

    PASS  ir           2 of 2 items passed, 529 s
    drop/VDD: 2.6619 % (at most 3), 18.6 mV at clkbuf_0__05358_ (161.676, 9.99)
    drop/VSS: 1.6409 % (at most 3), 11.5 mV at u_stage2.u_ram_hi.u_macro (90.872, 21.888)

The move costs 6.6 mm of global route and 2.8 ps of setup at 0.800 ns, and the placement changes: level 2
gathers about the stage-2 pair and the bias unit, level 3 in the south-east corner, level 1 over both
quarters of the west leg. The region table of flow/compact.tcl follows it.

Layout of record
----------------

c60b is the layout of record, and both configurations pass with ``--record``::

    SIGNOFF PASS mld_slice_compact_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mld_slice_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each run took 14 min 30 s, the two side by side. The rebuild after the region table's change gave the same
DEF (sha256 ae9a4c54...625d).

.. list-table:: Layout of record against the frozen outline's (runs r37 and r38)
   :header-rows: 1

   * - figure
     - frozen outline
     - compact outline
   * - die; utilization at the floorplan, placed, routed
     - 20,944.3 um2; 43.13%, 44.16%, 44.93%
     - 17,020.6 um2; 53.25%, 54.43%, 55.90%
   * - global route wire at the global-route stage
     - 191.7 mm
     - 193.1 mm
   * - setup at SS, 0.800 / 0.909 ns
     - +12.6 / +121.6 ps
     - +9.7 / +118.7 ps
   * - worst setup path at 0.800 ns
     - level 1, metric to minimum
     - level 1, metric to minimum (``g_lane[2].u_level1``)
   * - hold, func at FF
     - +9.9 ps
     - +10.2 ps
   * - shift setup at SS
     - +663.2 ps
     - +671.4 ps
   * - stall, port to copies / copies to enables, setup at SS, 0.800 ns
     - +128.7 / +308.6 ps
     - +140.5 / +327.1 ps
   * - stall hold at FF, port to copies / from the copies
     - as r38
     - +26.4 / +14.3 ps
   * - power at line rate, 0.800 / 0.909 ns
     - 46.30 / 39.55 mW
     - 46.32 / 39.56 mW
   * - static drop VDD, VSS at 0.800 ns
     - 2.07%, 1.81%
     - 2.66%, 1.64%
   * - static drop VDD, VSS at 0.909 ns
     - 1.80%, 1.58%
     - 2.30%, 1.44%
   * - ``clk`` insertion min / mean / max at SS
     - 180.7 / 191.4 / 202.3 ps
     - 172.4 / 190.4 / 206.4 ps
   * - ``clk`` skew over all sinks at SS; port registers off the mean
       (sign-off)
     - 21.6 ps; 9.7 ps
     - 34.0 ps; 18.1 ps (limit 40)
   * - SRAM clocks' lead at SS
     - 79.2 to 83.5 ps
     - 74.9 to 85.3 ps
   * - SLVT share, routed
     - 21.0%
     - 21.1%
   * - logic cells, routed (taps, fill, decaps, spares aside)
     - 25,043
     - 25,675
   * - decap cells
     - 14,143 (47.27 pF)
     - 13,268 (45 pF placed, then the decaps in the SRAM hold bands taken out)
   * - spare clusters; farthest register
     - 24; 17.95 um
     - 18; 18.29 um
   * - farthest clock gate from the stall pin, at placement
     - 143.6 um
     - 122.5 um
   * - Liberty minimum period of ``clk`` at SS / FF
     - 790.0 / 481.3 ps
     - 794.5 / 484.6 ps

The power at line rate is the same to 0.02 mW: the netlist and its activity are the same, the
compact outline's shorter ring of port wires and the longer global route of the moved stage-2 pair
cancel. The ``clk`` skew over all sinks is larger (34.0 ps against 21.6 ps) because the tree spans a
denser L with the root at the inner corner, and the port registers stay within 18.1 ps of the mean. The
clock means for the chip differ by 1 ps, so the frozen outline's balancing target serves both.

The hand-off views of the compact outline pass the hand-off check (13 of 13) with the file names of the
outline, and the floorplan check passes on the placed and the routed layout (10 of 10 each). The steps
after sign-off that ``make signoff`` runs for the compact outline (the ECO stage, clock, stall and hold
reports, scan shift, workload power) are recorded with the release run, r41.

Setup by class of endpoint
--------------------------

``make grade-budget OUTLINE=compact`` on the layout of record with each sign-off run's parasitics, at
0.800 ns::

    clk 800.0 ps from constraints/mld_slice_1250_func.sdc
    failing endpoints: 0 of 10599, worst setup slack 8.1 ps, total 0.0 ps
    class                              endpoints   failing     worst  worst path
    SRAM read                                486         0     566.8  u_stage2.u_ram_hi.u_macro -> u_stage2.capture_a[100]$_DFF_P_/D
    SRAM write                               279         0     391.4  u_ctrl.phase$_DFF_P_ -> u_stage2.u_ram_lo.u_macro/we_in
    bias table broadcast                     225         0      28.9  u_bias.u_level2_builder.difference[75]$_DFF_P_ -> g_lane[1].u_level2.llr[1]$_DFF_P_/D
    clock-gate enables                        24         0      89.7  smp_valid -> u_scale_gate.u_icg/ENA
    controller, bias unit and ring          2669         0      37.6  carry_scale[2][0]$_DFF_P_ -> u_bias.u_level2_builder.threshold[50]$_DFF_P_/D
    delay stage logic                       1368         0     166.2  u_stage1.output_control[0]$_DFF_P_ -> u_bias.u_queue1.head[20]$_DFF_P_/D
    input ports                               84         0     100.3  scan_in[7] -> g_lane[6].u_level1.minimum_one[5]$_DFF_P_/SI
    into level-1 lanes                       122         0      30.3  sample_port[31]$_DFF_P_ -> g_lane[5].u_level1.product[12]$_DFF_P_/D
    into level-2 lanes                       120         0      29.5  carry_sample[2][43]$_DFF_P_ -> g_lane[7].u_level2.product[13]$_DFF_P_/D
    into level-3 lanes                       155         0      23.4  stage2_sample[7]$_DFF_P_ -> g_lane[1].u_level3.product[13]$_DFF_P_/D
    level 1 to the notch pins                146         0     237.7  u_ctrl.level1_fs[7]$_DFF_P_ -> llr1_fs
    level 2 and 3 to the east pins           292         0     116.5  u_ctrl.level2_late_fs[7]$_DFF_P_ -> llr2_fs
    level-1 decision return                  127         0      95.4  decision1_repeat[4]$_DFF_P_ -> g_lane[4].u_level2.multiple_q[6]$_DFF_P_/D
    level-1 lane arithmetic                 2630         0       8.1  g_lane[2].u_level1.g_metric[1].metric_q[1]$_DFF_P_ -> g_lane[2].u_level1.minimum_one[2]$_DFF_P_/D
    level-2 lane arithmetic                  375         0      15.8  g_lane[6].u_level2.one_low_q$_DFF_P_ -> g_lane[6].u_level2.llr[3]$_DFF_P_/D
    level-3 lane arithmetic                  347         0      20.1  g_lane[1].u_level3.first_bit$_DFF_P_ -> g_lane[1].u_level3.candidate[1][0]$_DFF_P_/D
    other                                    733         0     560.5  level1_scale[1]$_DFF_P_ -> level1_scale[0]$_DFF_P_/SI
    out of level-1 lanes                      53         0     549.8  g_lane[4].u_level1.llr[0]$_DFF_P_ -> level1_repeat[24]$_DFF_P_/D
    out of level-2 lanes                       6         0     589.7  g_lane[5].u_level2.multiple_q[13]$_DFF_P_ -> u_stage2.assembly_low[49]$_DFF_P_/SI
    out of level-3 lanes                      52         0     593.6  g_lane[1].u_level3.product[5]$_DFF_P_ -> u_bias.level2_priors[23]$_DFF_P_/SI
    stall, copies to enables                 109         0     327.1  u_ctrl.stall_copy_l3$_SDFF_PP0_ -> u_bias.u_active3_gate.u_icg/ENA
    stall, port to copies                      4         0     140.6  stall -> u_ctrl.stall_copy_l2$_SDFF_PP0_/D
    transport to level 3                     193         0     140.3  scan_in[2] -> transport_level1_bits[7]$_DFF_P_/SI

and the worst class figures at 0.909 ns::

    clk 909.0 ps from constraints/mld_slice_func.sdc
    failing endpoints: 0 of 10599, worst setup slack 117.1 ps, total 0.0 ps
    class                              endpoints   failing     worst  worst path
    SRAM read                                486         0     675.8  u_stage2.u_ram_hi.u_macro -> u_stage2.capture_a[100]$_DFF_P_/D

Every class keeps at least 8 ps at 0.800 ns. The scale broadcast into the level-3 lanes, which crosses the
south leg (review row N2), keeps 23.4 ps; the level-1 decision return keeps 95.4 ps. Hold keeps 10.2 ps at
FF, on scan shifts inside the bias unit (``scripts/worst_paths.py``).

Power by unit
-------------

The power budgets of the layout of record (``make -f scripts/power.mk power-budget`` on each sign-off run,
generated files runs/power-budget-6.0-compact-1250-line.rst, -1100-line.rst and -1250-workload.rst) give the
logic by unit at line rate, in mW, against the frozen outline's (runs/power-budget-5.0-1250-line.rst and
-1100-line.rst):

.. list-table::
   :header-rows: 1

   * - unit
     - frozen, 0.800 ns
     - compact, 0.800 ns
     - frozen, 0.909 ns
     - compact, 0.909 ns
   * - level-1 lanes
     - 8.295
     - 8.289
     - 6.385
     - 6.381
   * - level-2 lanes
     - 2.897
     - 2.995
     - 2.371
     - 2.447
   * - level-3 lanes
     - 1.958
     - 1.875
     - 1.632
     - 1.558
   * - clock tree (``clk``)
     - 3.091
     - 3.130
     - 2.720
     - 2.755
   * - port and transport registers
     - 2.533
     - 2.502
     - 2.187
     - 2.161
   * - delay stages, controller, bias unit, ring and its clock tree
     - 1.941
     - 1.931
     - 1.712
     - 1.703
   * - **logic**
     - **20.714**
     - **20.721**
     - **17.007**
     - **17.004**

Level 2 draws 0.1 mW more, since it now gathers about the stage-2 pair and the bias unit, and level 3
0.08 mW less, since it sits by the east pins. Over the whole workload the compact slice draws 41.54 mW at
0.800 ns and 36.01 mW at 0.909 ns (``make workload-power``), against the frozen outline's 41.53 and
36.00 mW.

Not checked here
----------------

The static drop rests on the assumed phase of the bump array (first bump at (11.5, 12.0) um). No other
phase was tried.
