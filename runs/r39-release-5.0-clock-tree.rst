r39: release 5.0's clock tree and hand-off figures
==================================================

Release 5.0 rebuilt the clock tree (264 clock buffers for 5,030 flip-flops, where release 4.0 had 345 for
6,910), so the latency that the top level balances its tree to has moved. The integration notes still gave
release 4.0's tree and about 17 other figures of run r35 or older. Most of release 5.0's figures were already
in r38's build: the clock report of both grades, the mean arrivals without the driving cell, the port skew
check of both sign-off runs and the hand-off check. The integration notes now take them from there.

What r38 did not measure was measured here, on r38's build in its clone of eed5897. Its routed DEF has sha256
677aea6a...1431, as in r37 and r38. Nothing was rebuilt, and each session ran alone on 4 threads::

    make parasitics-compare GRADE=1250
    make parasitics-compare GRADE=1100
    make handoff-check-selftest
    make -o build/flow/final/mld_slice.def -o build/handoff/mld_slice.lef \
         -o build/handoff_work/mld_slice_raw.lef notch-trial
    make -o build/flow/final/mld_slice.def -o build/handoff/mld_slice.lef \
         -o build/handoff_work/mld_slice_raw.lef notch-overlap-trial

The ``-o`` options are needed because every layout stage's stamp depends on ``FORCE``. ``make -n notch-trial``
therefore lists every layout stage from synthesis on, although a real run would only hash the stamps again.
With the final DEF and both abstracts held old, ``make -n`` lists the trial sessions alone. The reports stand
in r38's build folder beside its own, in ``flow/parasitics/`` (the 1.1 GHz grade's run last),
``handoff_work/notch_trial/`` and ``handoff_work/notch_overlap_trial/``.

Two measurements have no target, and their scripts are not kept:

- The plain constraints against the helper's. A timing session for each corner and constraint set reads the
  final database and the hand-off parasitics of that corner. It then reads either the helper's 1.25 GHz
  functional constraints, the way ``make parasitics-compare`` reads them, or ``mld_slice_1250_func_plain.sdc``
  with ``sdc_corner`` set. Each session reports the worst slack and the worst path through each of the four
  ports that r11 tried.
- The notch clearance. A KLayout session on the merged GDS takes every layer's shapes within 1 um of the notch,
  intersects them with the notch rectangle and runs a separation check against it. On release 4.0's merged GDS
  (r38's build of 08f0383, whose DEF equals r35's) it finds the notes' 0.049 um on M2, so the method agrees
  with the earlier figure. That nearest M2 edge lies 3.6 um above the inner corner, so the notes' 6.3 um was not
  reproduced.

Results
-------

::

    worst setup SS: flow    +9.99 ps, sign-off   +12.57 ps, difference  -2.58 ps
    worst hold  FF: flow   +10.00 ps, sign-off    +9.93 ps, difference  +0.08 ps
    FAIL worst setup slack -2.58 ps from sign-off's (limit 2.0 ps)
    worst setup SS: flow  +118.99 ps, sign-off  +121.57 ps, difference  -2.58 ps      (GRADE=1100)
    wire capacitance            21.2967      21.1440      +0.72% pF
    selftest: 18 passed, 0 failed
    llr1 pins (M4)       50 nets, 50 routed. ... wire in the notch M4 4573.8, on the L 6.6.
    dec1 pins (M5)        8 nets,  8 routed. ... wire in the notch M5 457.9, on the L 1.2.
    feed cells in the notch after detailed placement: 0 of 16
     20/0   in notch 0.0000 um2, touching 0, nearest 0.049 um (91.427, 62.694)-(91.427, 62.676)
     50/0   in notch 0.0000 um2, touching 0, nearest 0.085 um (96.240, 57.155)-(96.264, 57.155)

``make parasitics-compare`` fails at both grades. The flow's extraction, from which the views' parasitics
come, reads worst setup 2.58 ps under sign-off's. The limit is 2 ps, and release 4.0's layout read 1.50 ps
(r35). Hold reads 0.08 ps over sign-off's. Total wire capacitance agrees within 0.72%, but the flow's
extraction puts 30% more of it to ground and 40% less into coupling. The comparison is not a step of ``make
signoff``, and neither r37 nor r38 records it. The failure is recorded in the integration notes, and neither the
extraction nor the views were changed.

The hand-off self-test failed all 18 damaged copies of release 5.0's views as aimed. The 18th damage, a
1.25 GHz shift plain file at the 1.1 GHz grade, is new since release 4.0. The notch trial and the overlap trial
on release 5.0's views give release 1.0's results case for case. The pins route straight through the notch,
and the nets from M1 to M7 route with no wire on the L. With each net held to its layer, the router moved the
M5 and M7 runs down to M3 and M5. The six cells dropped into the notch are moved to the row above the bounding
box, and ``place_macro`` refuses the SRAM until it is given ``-allow_overlap``. With the bounding-box abstract
the detailed router finds no access point and stops. In each of the overlap trial's three runs, global placement
sees 3,200.1 um2 free of the trial block's 24,144.5 um2. It leaves 12 of the 16 feed cells in the notch, and
detailed placement then moves all of them out.

With the hand-off parasitics, the plain constraints read the helper's worst setup at SS (+9.99 ps) and a
worst hold at FF of +7.99 ps against +10.00 ps. The port paths read, plain less helper, +19.7, +8.0, -5.3 and
-5.3 ps of setup (``smp_valid``, ``dec1_bits[0]``, ``llr1_valid``, ``llr3_data[17]``), and -5.6, -1.2, -2.8
and -2.8 ps of hold. On ``smp_valid`` the helper's driving cell (9.7 ps) and the slower edge at the input
buffer (6.3 ps) make most of the difference. The plain constraints leave the driving cell out, as the views
must.

=============================================== ======================== ==================================
figure                                          release 4.0 (r35)        release 5.0
=============================================== ======================== ==================================
clock buffers; flip-flops on the tree           345; 6,910               264; 5,030 (r38)
``clk`` mean at SS and FF, driving cell         204.8, 119.8 ps          191.4, 110.8 ps (r38)
``clk`` mean at SS and FF, without it           182.7, 110.2 ps          167.7, 100.5 ps (r38)
``clk`` spread at SS                            24.8 ps                  21.6 ps (r38)
port skew, sign-off's check at SS               11.3 ps                  9.7 ps (r38)
SRAM clocks' lead at SS                         77.4 to 101.4 ps         79.2 to 83.5 ps (r38)
views' sessions: setup at SS, hold at FF        +12.2, +6.1 ps           +10.0, +8.0 ps (r38)
extraction comparison: setup, hold              1.50 and 0.66 ps under,  2.58 ps under, 0.08 ps over,
                                                pass                     fail (r39)
plain against helper: worst setup at SS         not compared             equal, +9.99 ps (r39)
notch clearance: metal, pins                    0.049 um (M2), 0.100 um  0.049 um (M2), 0.100 um (r39)
hand-off check; self-test                       13 of 13; 17 of 17       13 of 13 (r38); 18 of 18 (r39)
notch and overlap trials                        release 1.0's views      same results (r39)
=============================================== ======================== ==================================

The plain constraints were last compared with the helper's on release 1.0's layout (r11, +34.4 ps for both).
The release 4.0 column's notch clearance is this run's measurement on release 4.0's GDS.

Not checked
-----------

- Mean arrivals without the driving cell at TT. The hand-off flow has slow and fast sessions only.
- The plain constraints against the helper's on ports other than the four tried, and at the 1.1 GHz grade.
- The cause of the extraction difference, which was not analysed.
- The 6.3 um position of the nearest M2 metal that the integration notes gave for release 4.0.
