r14: the flow's extraction against sign-off's
=============================================

The layout is that of r11, unchanged. This run compares the flow's own extraction of it with
sign-off's, mends the finish stage's timing on extracted wires and changes the extraction settings
that the finish stage and the hand-off share (``flow/extract.tcl``). Sign-off's figures are those of
r11's whole run (its ``parasitics/SS.spef`` and the ``sta.tsv`` of func/SS and func/FF). All other
figures are from r14. The flow's slacks are timed by the layout tool in functional mode, one corner
a session, by ``flow/parasitics_timing.tcl``, and ``scripts/compare_parasitics.py`` compares them.

Cause
-----

There were two separate faults.

- The finish stage never timed the extraction. The layout tool hands an extraction to the timer
  only once it is written to SPEF and read back, so the stage timed the routed layout with no wire
  at all. Its report of r11 (setup +51.2 ps, hold -14.3 ps) comes back exactly in a session that
  extracts without reading back. Read back per corner, the same session gives +34.4 and +13.2 ps.
  The hold gap after fill was this, not the fill.
- The capacitance gap is in the layout tool's model of the metal around a wire. With its default
  context of five layers, it takes metal two or more layers away as ground, and counts it higher
  than sign-off counts it as coupling. On net1801 (37 um of M2) alone, both read 2.6 fF. With only
  _25586_ on M4 above it, M3 empty between them, the flow adds 0.76 fF to ground and 0.06 fF of
  coupling, and sign-off adds 0.57 fF of coupling. The excess lies on nearly every net (median
  +9.6%), not on a few.

These were checked and ruled out:

- Fill. With the fillers removed from the session, the flow reads the same 28.539 pF.
- Model and corner. The rules hold one model, and choosing it by ``define_process_corner``, as
  sign-off does, changes nothing.
- Coupling. The flow's total is the same at coupling thresholds of 0, 0.01, 0.1 and 1 fF. Only the
  split between ground and coupling moves.
- Via resistance. The final database holds setRC.tcl's cut values (17.2 ohm on V1 to V3, down to
  6.3 on V8), the same as sign-off's. Setting them as sign-off does changes nothing on signal nets.
- What the totals count. Both sides sum ground and coupling over all nets, with each coupling on
  both of its nets, and this equals the sum of the files' net totals. Sign-off grounds couplings
  under 0.1 fF, which lowers its own total: OpenROAD's extraction of the same DEF reads 26.423 pF
  with no threshold, against 25.748 pF in sign-off's file.
- The database. The flow's extraction of the DEF read into a fresh database gives the same
  capacitance. Its resistance is 12.178 MOhm there, because the fresh database holds no layer or
  cut resistance. The router's patches (33,535 RECT shapes) are ignored by sign-off's extraction,
  whose SPEF is identical without them, and counted by the flow's: 0.077 pF, and +0.17 ps of setup.

Change
------

- ``flow/extract.tcl`` sets the cut resistances and the model as sign-off does and extracts with
  ``-context_depth 1 -cc_model 3``, then writes one SPEF a corner. The finish stage and the hand-off
  both source it.
- The finish stage reads the two files back, ``-corner slow`` and ``-corner fast``, before its
  timing report.
- ``make parasitics-compare`` extracts the final layout, times it at SS and FF, and compares both
  with sign-off's. It fails beyond 2% of sign-off's wire capacitance or 2 ps of its worst setup
  (func/SS) or hold (func/FF). ``make parasitics-compare-selftest`` gives it sign-off's file with
  every capacitance scaled by 1.05, and slacks 3 ps under sign-off's, and must see both fail.

The settings are fitted on this one layout. We tried these (slack in ps, layout tool's timer):

============================= ================ =========== =========== ==================
context, coupling reach       wire capacitance setup, SS   hold, FF    nets within 5%
============================= ================ =========== =========== ==================
5 layers, 10 tracks (default) +10.84%          +30.97      +13.66      19.2%
1 layer, 10 tracks            +1.56%           +34.15      +13.23      69.4%
1 layer, 3 tracks (adopted)   +0.69%           +34.41      +13.20      69.6%
1 layer, 2 tracks             -1.07%           +35.09      +13.13      63.4%
2 layers, 1 track             -0.58%           +34.32      +12.76      55.7%
============================= ================ =========== =========== ==================

Two tracks meet the 2 ps on setup, by 0.09 ps, with a worse match net by net (median -2.1%, a tenth
of the nets more than 9.5% low). We kept three tracks, which match the nets best.

Results
-------

=================================== ================ ================ ================
figure                              flow, before     flow, after      sign-off (r11)
=================================== ================ ================ ================
wire capacitance                    28.539 pF        25.926 pF        25.748 pF
  of which ground and coupling      22.703, 5.837    19.868, 6.058    15.351, 10.397
resistance                          9.047 MOhm       9.047 MOhm       9.224 MOhm
nets within 5% of sign-off's        19.2%            69.6%
worst setup, func/SS                +30.97 ps        +34.41 ps        +37.00 ps
worst hold, func/FF                 +13.66 ps        +13.20 ps        +13.46 ps
finish stage, setup and hold        +51.2, -14.3 ps  +34.4, +13.2 ps
=================================== ================ ================ ================

"Before" is the extraction as the hand-off ran it. The finish stage times the flow mode at both
corners in one session, and its "before" is r11's own report. From ``make parasitics-compare``::

    wire capacitance            25.9263      25.7483      +0.69% pF
    resistance                   9.0472       9.2235      -1.91% MOhm
      -1 to -0.1        1263 nets    -0.3981 pF
      within 0.01      19771 nets    +0.0751 pF
      0.01 to 0.1      17716 nets    +0.5014 pF
    worst setup SS: flow   +34.41 ps, sign-off   +37.00 ps, difference  -2.59 ps
    worst hold  FF: flow   +13.20 ps, sign-off   +13.46 ps, difference  -0.26 ps
    FAIL worst setup slack -2.59 ps from sign-off's (limit 2.0 ps)

and from its self-test::

    wire capacitance            27.0357      25.7483      +5.00% pF
    selftest: the comparison failed a copy with capacitances scaled by 1.05 and slacks 3 ps below sign-off's, as it must

Not met
-------

- Worst setup at SS stays 2.59 ps under sign-off's, over the 2 ps limit, so
  ``make parasitics-compare`` fails on this layout. The layout tool's timer gives +36.37 ps with
  sign-off's own file, so 0.63 ps of the gap is the timer and 1.96 ps the extraction. The worst path
  runs through a chain of 13 full adders, whose short nets (0.05 to 0.38 fF) read 5% to 36% more
  wire capacitance in the flow, about 0.1 ps more delay a stage. Alone, with no other signal wire
  left, _27672_ (0.34 um and three vias) still reads 0.034 fF against 0.030 fF. Long nets read less,
  because the same ``-context_depth 1`` that brings the total to sign-off's misses the coupling to
  metal two layers away, which sign-off counts (0.57 fF on the example above).
- The flow's resistance is 1.9% under sign-off's, nearly evenly over the nets (median -2.1%). We
  did not trace it to a setting.
- The split differs: the flow reads 6.06 pF of coupling against sign-off's 10.40 pF. Timing grounds
  couplings on both sides, but a crosstalk analysis of the hand-off SPEF would see less coupling.

On the layout of r15
--------------------

The finish stage and ``make handoff`` were then run with these settings on the layout of r15
(``make handoff`` and ``make parasitics-compare`` on its build, against its whole sign-off run). The
finish stage rewrote the DEF byte for byte, and the comparison read::

    wire capacitance             26.3687      26.2376      +0.50% pF
    resistance                   8.9276       9.1009       -1.90% MOhm
    worst setup SS: flow   +34.68 ps, sign-off   +37.19 ps, difference  -2.51 ps
    worst hold  FF: flow   +13.78 ps, sign-off   +13.47 ps, difference  +0.31 ps
    FAIL worst setup slack -2.51 ps from sign-off's (limit 2.0 ps)

So the same remainder stands on the layout of record, and ``make parasitics-compare`` stays out of
``make signoff`` as a listed miss.

Not run or not checked
----------------------

- Neither ``make finish`` nor ``make handoff`` was run, because the finish stage's inputs changed and
  the stage would run again into the layout of record. Both were run in scratch sessions on r11's
  final database. The finish stage writes the layout before it extracts, so a rerun should give the
  same DEF, but that was not checked. The hand-off timing views were not written again.
- The extraction was compared on r11's layout only. Another layout can need other settings, which
  ``make parasitics-compare`` will show.
- Only SS (setup) and FF (hold) in functional mode were compared, not TT or shift mode.
- The files written by the hand-off session and by the comparison differ in a few node names and
  in the last digit of some couplings. Their totals agree to 0.1 fF.
