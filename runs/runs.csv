run,rtl,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,instances,note
r01,not kept,place,flow,-644.7,,,,,,,scan_en reaches the ring chain's SE pins
r01,not kept,place,shift,-3355.1,,,,,,,rst_n crossing bounded by one core period
r01,not kept,place,func,46.6,0,,,,,,after the constraint changes
r02,not kept,trial route,func,36.8,0,,,543,,,SRAMs turned; pins without access point
r03,not kept,trial route,,,,,,116,,,notch pins on the edge
r03,not kept,trial route,,,,,,58,,,notch pins 0.06 um back
r04,b8f910b,place,func,38.0,0,10.8,0,0,8125.2,35148,baseline; drc from the trial route
r04,b8f910b,place,shift,764.7,0,10.8,0,0,8125.2,35148,baseline
r05,b8f910b,place,func,37.0,0,10.9,0,0,8125.2,35148,M8 and M9 at 10.8 um pitch; drc from the trial route
r05,b8f910b,place,shift,767.4,0,10.9,0,,8125.2,35148,
r06,b8f910b,clock tree,flow,29.0,0,11.9,,,8451,,slow and fast corners; estimates
r06,b8f910b,global route,flow,29.5,0,15.0,0,,8508,,after repair on routes
r06,b8f910b,route,signoff,37.5,0,0.6,0,3,8508,,sign-off over all modes and corners; drc from the deck (V0.M1.AUX.3)
r07,b8f910b,clock tree,flow,23.4,0,12.6,,,8470,,scan outputs gated with scan_en
r07,b8f910b,global route,flow,23.2,0,15.0,0,,8511,,
r07,b8f910b,route,signoff,33.8,0,11.4,0,0,8511,39017,sign-off over all modes and corners passes; router from M2; IR 2.11 and 1.74 %
r08,b8f910b,eco trial,signoff,33.7,0,20.0,,0,,,ECO round with a 20 ps hold target in a scratch build; sign-off cell area 5999.9 against 5638.1; not kept
r09,b8f910b,bench,,,,,,,,,bench coverage and mutants pass; six mutants survive
r10,9f83230,signoff,func,33.8,0,11.4,0,0,5638.1,36811,clean rebuild by make signoff; SIGNOFF PASS; DEF equal to r07
r11,b8f910b,clock tree,flow,27.4,0,13.1,,,8514,,clk root buffer placed at the inner corner of the L; slow and fast corners; estimates
r11,b8f910b,global route,flow,29.3,0,15.0,0,,8580,,
r11,b8f910b,route,signoff,37.0,0,13.5,0,0,5707.3,37714,SIGNOFF PASS; cell area from sign-off; clk skew 23.7 ps at SS by the clock report
r12,b8f910b,signoff,func,37.0,0,13.5,0,0,5707.3,37714,clean rebuild of r11 by make signoff with the outline goals; SIGNOFF PASS; DEF equal to r11; then --record
r14,b8f910b,extraction,flow,34.4,0,13.2,,,,,layout of r11 timed on the flow's own extraction read back per corner; wire capacitance +0.7% of sign-off's; setup 2.6 ps under sign-off's
r15,b8f910b,clock tree,flow,26.7,0,12.8,,,,,scan chains by clock group; SRAM clocks tapped 80 ps ahead of the register mean; 1000 hold buffers; estimates
r15,b8f910b,global route,flow,19.7,0,15.0,0,,8365,,472 hold buffers more (1472 in all against 4012 in r11)
r15,b8f910b,route,signoff,37.2,0,13.5,0,0,5492.1,34887,whole sign-off passes but record (cell area 3.8% under r11); SRAM leads 68 to 75 ps at SS
r16,b8f910b,signoff,func,37.2,0,13.5,0,0,5492.1,34887,layout of r15 rebuilt from a clean clone; SIGNOFF PASS with --record; DEF equal to r15
r17,b8f910b,release,func,37.2,0,13.5,0,0,5492.1,34887,release 1.0 (commit aacdafd) from a clean clone: make signoff; --release; make handoff; all pass; DEF equal to r15
r18,b8f910b+eco,ECO,flow,34.7,0,13.8,,0,,,ECO on the layout of r15: 47 cells added and none moved; two hold buffers restore the flow's hold on extracted wires
r18,b8f910b+eco,ECO,signoff,37.2,0,13.5,,0,5497.9,34934,whole sign-off of the ECO without the bench passes but goals and record; eco-after passes
r19,b8f910b,route,signoff,37.2,0,13.5,0,0,5492.1,34887,release 1.0 rebuilt in make signoff from a clean clone of 2c6184c; SIGNOFF PASS; DEF equal to r15
r19,b8f910b+eco,release,func,37.2,0,13.5,0,0,5497.9,34934,release 1.1: ECO SIGNOFF PASS in make signoff and with --release; every step after and make handoff pass
r20,b8f910b+eco,release,func,37.2,0,13.5,0,0,5497.9,34934,release 1.1 (commit fb92b20) from a clean clone of its tag: make signoff; --release; make handoff; all pass; DEFs equal to r19
r21,fb92b20 folded,place,func,44.3,0,,3930,,,,region trials: the unfenced placement is the shortest (244700 um against 257459 to 273784 with fences); routed trial of the data-flow arrangement 8% longer with 3.5 ps less setup
r22,fb92b20 folded,route,signoff,32.1,0,8.3,,0,5576.5,,first 2.0 layout with spares and decaps; sign-off fails frozen (pins moved by the pin placer) and record
r22,fb92b20 folded,route,signoff,41.5,0,8.1,,0,5541.3,35364,pins from release 1.1's table and converging SRAM clock taps; sign-off fails record only; hold on dec2 port registers
r22,fb92b20 folded,release,signoff,41.5,0,12.5,1,0,5541.5,35367,layout of record: routed hold stage and decaps by local current; SIGNOFF PASS with --record; every step after passes
r23,0a012ca,release,func,41.5,0,12.5,1,0,5541.5,35367,release 2.0 sources from a clean clone: make signoff; --release; make handoff; all pass; DEF equal to r22
r24,c63a67e,release,func,41.5,0,12.5,1,0,5541.5,35367,release 2.0 (commit c63a67e) from a clean clone of its tag: make signoff; --release; make handoff; all pass; DEF equal to r23
r25,633e2a7,release,func,41.5,0,12.5,1,0,5541.5,35367,release 2.0 and 2.1 from a clean clone: make signoff; 2.0 all pass; 2.1 fails record only (no row yet); eco-handoff passes
r25,633e2a7 + eco,eco,signoff,41.5,0,12.5,,0,5541.5,35367,release 2.1 ECO in the working checkout: one spare inverter; 4 nets rerouted on M1-M3; --record SIGNOFF PASS; every step after passes
r26,e9e19b1,release,func,41.5,0,12.5,1,0,5541.5,35367,release 2.1 (commit e9e19b1) from a clean clone of its tag: make signoff passes 2.0 and 2.1 with every step after; --release on 2.1; eco-handoff; DEFs equal to r25
r27,454061c + eco22,eco,signoff,41.5,0,12.5,,0,5541.5,35367,release 2.2 ECO in the working checkout: four spares of cluster 4; 12 nets rerouted on M1-M3; --record SIGNOFF PASS; every step after passes
r28,8a06dc5,release,func,41.5,0,12.5,1,0,5541.5,35367,release 2.2 (commit 8a06dc5) from a clean clone of its tag: make signoff passes 2.0 2.1 and 2.2 with every step after; --release on 2.2; eco22-handoff; DEFs equal to r27
r29,c23cf74,verify,sim,,,,,,,,ring crossing simulation: 3 runs pass on 2.2 RTL; fail on 2.1 RTL with torn copies (core alone 2; ring alone 25; both 18); proof self-test release21_core fails at step 46
r30,9db79e6,release,func,41.5,0,12.5,1,0,5541.5,35367,clean clone of 9db79e6 (release 2.2 plus the ring crossing simulation): make signoff passes 2.0 2.1 and 2.2; --release on 2.2; eco22-handoff; DEFs equal to r27 and r28; .ci/run 11 passed
r31,77a8659,global_route,estimate,26.1,0,15.0,,,,,power trials at global route: enables by valid with a gate per stage 43.60 mW (sign-off 43.15); with shared gates 43.50 mW (43.04); BUFx4 clock leaves 43.83 mW (43.36) dropped; release 2.2 48.88 mW (47.57)
r32,77a8659,release,signoff,39.7,0,13.9,,0,5535.2,35450,release 3.0 layout of record: SIGNOFF PASS with --record; power 43.04 mW; every step after passes; LEF equal to release 2.2's
r33,3d4baa2,release,func,39.7,0,13.9,,0,5535.2,35450,release 3.0 (commit 3d4baa2) from a clean clone: make signoff passes with every step after it; --release; handoff-check 13/0; DEF equal to r32; .ci/run 10 passed in 11 min 52 s
r34,3d4baa2,budget,func,-69.4,-20627.9,,,,5535.2,35450,release 3.0's routed layout timed at 0.800 ns with sign-off's parasitics: 658 of 14373 endpoints fail, all lane arithmetic and paths into the lanes; +39.6 ps at 0.909 ns
r35,3d4baa2,global_route,estimate,19.6,0,15.0,1,,,,trial g40a: release 3.0's flow with synthesis at 0.800 ns; routed and signed off at +27.1 ps but 51.22 mW against the grade's 50.5 mW
r35,3d4baa2,global_route,estimate,8.2,0,10.1,,,,,trials g40b to g40i: synthesis at 0.909 ns; no setup margin and 10 ps hold margin; scan flops up to x2; tree leaves at 45 ps; logic estimate 26.21 to 25.20 mW
r35,3d4baa2,release,signoff,13.7,0,9.3,,0,5569.1,35905,release 4.0 layout of record: SIGNOFF PASS at 0.800 ns (50.22 mW) and at 0.909 ns (+122.7 ps; 43.02 mW) with --record; every step after passes; LEF equal to release 3.0's
r36,08f0383,release,func,13.7,0,9.3,,0,5569.1,35905,release 4.0 (commit 08f0383) from a clean clone: make signoff passes both grades and line rate with every step after them (37 min 37 s); --release of both configurations; handoff-check 13/0; DEF equal to r35; LEF equal to release 3.0's; .ci/run 10 passed in 16 min 59 s
r37,ae5dc30,global_route,estimate,7.6,0,10.1,3,,,,trial g50a: release 5.0's RTL with release 4.0's flow; logic 21.18 mW at line rate at 0.800 ns (estimate); 191.7 mm of global route
r37,ae5dc30,global_route,estimate,8.6,0,10.0,2,,,,trial g50b: level 1 fenced in the north-west; 220.6 mm of route and 21.48 mW; dropped
r37,3f12637,release,signoff,12.6,0,9.9,,0,3946.2,25427,release 5.0 layout of record: SIGNOFF PASS at 0.800 ns (46.30 mW at line rate) and 0.909 ns (+121.6 ps; 39.55 mW) with --record; lanes proved equal to release 4.0's
r38,eed5897,release,func,12.6,0,9.9,,0,3946.2,25427,release 5.0 (commit eed5897) from a clean clone: make signoff passes both grades with every step after them (60 min 9 s); --release of both configurations; handoff-check 13/0; DEF equal to r37; LEF equal to release 4.0's
r39,eed5897,parasitics,func,10.0,,10.0,,,,,extraction comparison on release 5.0's layout (r38's build): flow's setup +9.99 against sign-off's +12.57 ps at 0.800 ns and +118.99 against +121.57 ps at 0.909 ns; a difference of 2.58 ps against the 2 ps limit so make parasitics-compare fails at both grades; hold +10.00 against +9.93 ps
r39,eed5897,handoff,func,10.0,,8.0,,,,,plain constraints against the helper's on the hand-off parasitics: worst setup +9.99 ps in both; hold +7.99 against +10.00 ps; four port paths -5.6 to +19.7 ps; hand-off self-test 18 of 18 damages fail
r39,eed5897,notch,trial,,,,,0,,,notch trial and overlap trial on release 5.0's views give release 1.0's results; slice metal 0.049 um (M2) and pins 0.100 um from the notch on the merged GDS
r40,90cb381,signoff,func,12.5,0,9.9,0,0,3981.7,,compact trial c60a: frozen outline's rules in the compact outline (165.024 x 103.140 um); static drop VDD 5.06% at 0.800 ns and 4.41% at 0.909 ns fails; 46.38 and 39.64 mW at line rate
r40,71eef2c,release,signoff,9.7,0,10.2,0,0,3986.8,25675,compact layout of record c60b: stage-2 pair at the south-east leg's west end and 2.0 um M8 and M9 straps; SIGNOFF PASS at 0.800 ns (46.32 mW; drop 2.66%) and 0.909 ns (+118.7 ps; 39.56 mW; 2.30%) with --record
r41,1b76914,release,func,9.7,0,9.9,,0,3986.8,25675,release 6.0 (commit 1b76914) from a clean clone: make signoff passes all four configurations side by side with every step after them (79 min 40 s); --release of all four; handoff-check 13/0 for both outlines; DEFs equal to r37 (frozen) and r40 (compact); frozen LEF equal to release 4.0's
r42,7bb06bb,signoff,trial,15.3,0,9.8,1,0,4003.1,,trial f61a: frozen outline on the repaired netlist (23004 cells); sign-off passes but the record of synth_cells; the floorplan check fails the region table (level 2 52.1% south-east; level 3 100% south-east)
r42,7bb06bb,signoff,trial,16.0,0,10.1,,0,4008.8,,trial c61a: compact outline on release 6.0's 191 rows; sign-off passes but the record; floorplan 53.61% over the check's 53.5
r42,6831061,release,signoff,15.3,0,9.8,1,0,4003.1,25902,frozen layout of record of release 6.1; region table after the new placement; SIGNOFF PASS at 0.800 ns (46.33 mW; drop 2.14%) and 0.909 ns (+124.3 ps; 39.59 mW) with --record
r42,6831061,release,signoff,14.0,0,9.9,1,0,4030.5,26197,compact layout of record of release 6.1 on 192 rows (165.888 x 103.680 um); SIGNOFF PASS at 0.800 ns (46.66 mW; drop 2.77%) and 0.909 ns (+123.1 ps; 39.82 mW) with --record
r42,b68faa0,release,func,15.3,0,9.8,,0,4003.1,25902,release 6.1 from a clean clone of b68faa0: make signoff passes all four configurations with every step after them (63 min 24 s); --release of all four; handoff-check 13/0 for both outlines; DEFs equal to the working checkout's
