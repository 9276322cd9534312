Release notes
=============

Release 1.0 of ``mld_slice`` is the layout of run r15, rebuilt from a clean
checkout of the release commit aacdafd (tag ``v1.0``) in run r17. There
``make signoff`` gave ``SIGNOFF PASS`` with every step after it passed, and
``signoff run signoff/mld_slice.toml --release``, with nothing open, and
``make handoff`` with its check passed on the same build.

Delivered views
---------------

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

Figures of record
-----------------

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
     - 48.7 mW, 22.5 mW (estimate)
   * - static IR drop, VDD and VSS
     - 2.14% and 1.71%
   * - SLVT share of the cells
     - 7.7%
   * - die, bounding box
     - 182.952 x 114.480 um, notch from (91.476, 57.240)

Known limitations
-----------------

- Paths into and out of the SRAMs, their power and the IR drop that rests on
  it are estimates, because the macro has a typical-only timing view and no
  power view beyond the specification's 2.5 mW.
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
---------------------------------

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
