Release notes
=============

Release 1.1
-----------

Release 1.1 makes the three sticky status bits of ring address 12
(``fs_close``, ``clamped``, ``refused``) clear at a ``ring_capture`` that reads
them, so that the top level can read and clear them in service. ``fs_close``
is set in the core and now lives in the ring, fed by a four-phase crossing
with a data bit (specification, section Status crossing; interface
specification, section Where requests meet). No port, ring address or reset
value changed: ``rst_n`` still clears ``fs_close``, now through the crossing,
up to 14 ``ring_clk`` cycles after the core reset ends.

The change is an ECO on the routed layout of release 1.0. The RTL, bench and
constraint changes are the patch set in eco/, which ``make`` applies to a copy
in ``build/eco/src/``, and ``eco/layout.tcl`` edits the database: it adds 47
cells (eight flip-flops, 37 gates, two hold buffers), moves, resizes or removes
none, stitches the six new scan flip-flops into the chains and routes 72 nets
again (run r18). The edited netlist is proved equal to the patched RTL. The
frozen design of release 1.0 is unchanged, so ``make`` still rebuilds it and
``signoff/mld_slice.toml`` still signs it off; ``signoff/mld_slice_eco.toml``
signs off release 1.1 against the same locked limits, with goals on the frozen
figures.

Release 1.1 is commit fb92b20 (tag ``v1.1``). Run r19 took a clean clone of
commit 2c6184c, whose sources and configurations are the release's (the
release commit adds documents, run records and pictures, and mends one comment
of ``eco/layout.tcl``), with an empty
build folder, through ``make signoff`` (release 1.0 and the ECO, both
``SIGNOFF PASS``, and every step after on the edited layout), the ECO's
configuration with ``--release``, and ``make handoff``. All passed, and both
routed DEFs equal those of the runs before byte for byte. Run r20 repeated the
three steps on a clean clone of the release commit, in 19 min 23 s, 6 min 54 s
and 3 s, with the same verdicts and the same DEFs.

.. list-table:: Figures of record, release 1.0 (r17) and 1.1 (r19)
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup slack, func/SS
     - +37.2 ps
     - +37.2 ps
   * - hold slack, func/FF
     - +13.5 ps
     - +13.5 ps
   * - cells added, moved, resized, removed against 1.0
     -
     - 47, 0, 0, 0
   * - cell area, sign-off
     - 5,492.1 um2
     - 5,497.9 um2
   * - wire length
     - 185,824 um
     - 186,241 um
   * - workload power (TT), each on its release's bench; of it, logic without
       the SRAMs
     - 48.72 mW; 26.19 mW
     - 47.78 mW; 25.24 mW
   * - workload power (TT) on release 1.1's bench, the same window
     - 47.77 mW
     - 47.78 mW
   * - static IR drop, VDD and VSS
     - 2.14% and 1.71%
     - 2.12% and 1.69%
   * - latencies and throughput
     - 7, 5 and 5 cycles; 100%
     - 7, 5 and 5 cycles; 100%

The views are the same list as release 1.0's and are built by ``make
handoff`` from the edited layout in ``make signoff``. The abstract equals
release 1.0's byte for byte, the ring map gives the clear rule, and the
constraints are the patched ones. Release 1.0's figures stay in its records,
and ``make signoff-1.0`` signs off and hands off release 1.0 alone.

Fixed in release 1.1 besides the change:

- The SRAM power was misstated as 2.5 mW each. Sign-off adds that figure to
  each SRAM on top of its Liberty view's own power (12.5 mW for the four at
  the workload), so the SRAMs take 22.5 of the 48.7 mW of release 1.0, and
  the logic alone 26.2 mW; the README, the integration notes and these notes
  now say so.
- The run records give the workload power by cell group and the five worst
  setup and hold paths of both releases (r19, ``make records``).
- runs/floorplan-units.png is drawn from the layout that ``make signoff``
  builds, release 1.1's.

Known limitations of 1.1 are those of 1.0 below, and:

- ``fs_close`` is read 3 to 14 ``ring_clk`` cycles after the error, so a
  capture that must see an error comes at least 14 cycles after it.
- The level-3 lanes still lie outside the region that the specification
  plans for them; that is left for a later release.

Release 1.0
-----------

Release 1.0 of ``mld_slice`` is the layout of run r15, rebuilt from a clean
checkout of the release commit aacdafd (tag ``v1.0``) in run r17. There
``make signoff`` gave ``SIGNOFF PASS`` with every step after it passed, and
``signoff run signoff/mld_slice.toml --release``, with nothing open, and
``make handoff`` with its check passed on the same build.

Delivered views of 1.0
~~~~~~~~~~~~~~~~~~~~~~

Every view is built into ``build/handoff/`` by ``make handoff`` from the final
layout, which ``make gds`` builds. ``make signoff`` runs both.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - built by
   * - layout
     - ``mld_slice.gds``
     - ``make gds``, copied by ``make handoff``
   * - abstract, the L under obstructions and the notch free
     - ``mld_slice.lef``
     - ``make handoff`` (``flow/handoff.tcl``, ``scripts/abstract_obstructions.py``)
   * - netlist, without fillers and taps
     - ``mld_slice.v``
     - ``make handoff`` (``flow/handoff.tcl``)
   * - parasitics
     - ``mld_slice_slow.spef``, ``mld_slice_fast.spef``
     - ``make handoff`` (``flow/extract.tcl``)
   * - timing, functional mode at SS and FF
     - ``mld_slice_slow.lib``, ``mld_slice_fast.lib``
     - ``make handoff`` (``flow/handoff_timing.tcl``), one session each
   * - timing, shift mode at SS and FF
     - ``mld_slice_shift_slow.lib``, ``mld_slice_shift_fast.lib``
     - ``make handoff`` (``flow/handoff_timing.tcl``), one session each
   * - constraints, plain
     - ``mld_slice_func_plain.sdc``, ``mld_slice_shift_plain.sdc``
     - ``make handoff`` (``scripts/plain_sdc.py``)
   * - constraints of the block's own flow
     - ``mld_slice.sdc``, ``mld_slice_func.sdc``, ``mld_slice_shift.sdc``
     - copied from ``constraints/``
   * - ring register map
     - ``ring_map.csv``
     - copied from ``doc/ring_map.csv``

``make handoff-check`` checks the views against the final layout, the kit,
the constraints and the RTL, and ``make notch-trial`` reads the abstract into
a fresh top block to show what the top level can do in the notch. The
integration notes describe each view and what it leaves out.

Figures of record of 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

From the whole sign-off run of r17 on the layout of r15 (SS 0.63 V 100 C and
FF corners, extracted parasitics, 5% OCV), and the floorplan check of the
same build for the SLVT share:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func/SS, at 0.909 ns
     - +37.2 ps
   * - hold slack, func/FF
     - +13.5 ps
   * - stall port to its copies, setup at SS and hold at FF
     - +243.0 ps and +26.4 ps, no exception
   * - latencies (level 1, decision to level 2, decision to level 3)
     - 7, 5 and 5 cycles
   * - throughput
     - 100% at decoder latencies of 64 and 500
   * - cell area, sign-off
     - 5,492.1 um2
   * - workload power (TT), of which the SRAMs
     - 48.7 mW, 22.5 mW (estimate: their Liberty view's 12.5 mW and the
       specification's 2.5 mW each on top, as sign-off adds them)
   * - static IR drop, VDD and VSS
     - 2.14% and 1.71%
   * - SLVT share of the cells
     - 7.7%
   * - die, bounding box
     - 182.952 x 114.480 um, notch from (91.476, 57.240)

Known limitations of 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- Paths into and out of the SRAMs, their power and the IR drop that rests on
  it are estimates, because the macro has a typical-only timing view and no
  power view of its own. Sign-off adds the specification's 2.5 mW to each
  SRAM on top of its Liberty view's power, so each SRAM enters the
  drop with about 5.6 mW, which bounds the specification's case. These notes
  said 2.5 mW each until release 1.1.
- The placers of the layout tool take the slice as its bounding box, so a
  flat level-1 decoder cannot be legalized into the notch. A hardened decoder
  can be placed there with its one overlap waived (integration notes, section
  Notch).
- The flow's extraction, which the hand-off parasitics and timing views use,
  reads worst setup 2.5 ps under sign-off's at SS on this layout (run r14 and
  the README).
- The formal proofs of the four mutants that survive the bench rest on the
  specification's rules for the delay stages' returns, and mutant 94's parts
  compose into the slice by an argument; its two-slice miter does not finish
  (run r13).
- The design rule deck ran on 46 of the die's 228 windows in each whole run.
- The level-3 lanes were placed in the south-west, not in the south-east as
  the specification's region table plans (section Floorplan and clocking).

Changes since the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first full pass was the routed layout of r07, which gave ``SIGNOFF
PASS``. Since then:

- The clk root buffer stands at the inner corner of the L, where the trunk
  from the south pin ends (r11).
- The scan chains are ordered by clock group, and the SRAM clocks are tapped
  80 ps ahead of the register mean, which cut hold buffers from 4,012 to
  1,472 at the same sign-off slacks (r15).
- The finish stage times its extraction, and the flow's extraction reads
  wire capacitance within 1% of sign-off's (r14).
- The abstract leaves the notch free, the timing views cover shift mode, the
  plain constraints keep every reason, and the ring register map is a view
  of its own.
- The locked limits hold the outline frozen at RTL freeze (r12).
- The four mutants that survive the bench are proved by formal miters unable
  to change a defined output (r13).
