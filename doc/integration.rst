Integration notes
=================

``mld_slice`` is delivered as a hard macro for the DSP top level, which
places 64 copies at 1.1 GHz or 57 at 1.25 GHz, each with a level-1 soft
decoder in its notch. These notes give what the top level must provide and
what it can expect from the views. The ports, the transfer rule and the
register map are in the interface specification. The layout of record is
release 6.1's, built for ``clk`` at 0.800 ns, that ``make signoff`` builds
into ``build/flow/final/`` and signs off at both grades, in
``build/signoff/full_1250/`` and ``build/signoff/full_1100/`` (run r42). Its
pins, pin order and outline are those of every release since 1.0, and the
abstract is release 4.0's file byte for byte. A compact derivative in a
smaller outline comes beside it (section Compact derivative). Figures of
earlier layouts are marked with their release and run. Every figure names the
run that made it.

Outline
-------

The die is 182.952 x 114.480 um. Its north-east quarter, from
(91.476, 57.240) to the upper right corner, is left to the level-1 decoder,
so the slice is an L of 15,708.3 um2 and the notch a rectangle of
91.476 x 57.240 um. No cell, wire, strap or pin of the slice lies in the
notch. Measured on the merged GDS of release 5.0 (r39), the slice's own metal
keeps at least 0.049 um back from the notch edges (M2 on the vertical edge,
5.4 um above the inner corner), and its pins 0.100 um. On the horizontal edge
the nearest metal is an M5 wire 0.085 um back.

The abstract (``mld_slice.lef``) is a ``CLASS BLOCK`` with ``SIZE
182.952 BY 114.48``, the bounding box, as LEF requires. Its obstructions
cover the L and nothing of the notch:

- The base layers that the abstract writer lists (LVTN, LVTP, RVTN, RVTP,
  SLVTN, SLVTP, nwell, pwell, Gate, Active) and M1 to M9 are each blocked by
  two rectangles, (0, 0) to (91.476, 114.48) and (91.476, 0) to
  (182.952, 57.24), or by more where a notch pin's lane cuts them (below).
- Pad carries no shape of the slice and is left free over the whole block,
  for the top level's bump pads and any wire above M9.
- Cut layers are not blocked, as in the writer's own abstract.

The technology LEF of the kit has no overlap layer (its ``OVERLAP`` layer is
commented out), so the abstract cannot give the L as an ``OVERLAP``
obstruction. The rectangles above are the only description of the L that the
tools read.

Pins
----

The LEF is the exact source of every pin's position and shape. The floorplan
places every pin from a table written from release 3.0's routed layout
(flow/pins.tcl), and sign-off holds ports, pins, pin order and outline to
release 4.0's routed layout, built from its commit (0 changes in each at both
grades, r38). By edge:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - pins
   * - west, upper half
     - ``smp_data``, ``smp_valid``, ``smp_fs``, ``smp_scale``
     - M4
     - 58
   * - notch, vertical edge
     - ``llr1_data``, ``llr1_valid``, ``llr1_fs``
     - M4
     - 50
   * - notch, horizontal edge, near the inner corner
     - ``dec1_bits``
     - M5
     - 8
   * - east, lower half
     - ``llr2_*``, ``llr3_*``, ``dec2_bits``
     - M4
     - 108
   * - south
     - ``clk`` (x = 91.5 um), ``rst_n``, ``stall``, ``ring_*``, ``scan_*``,
       ``test_mode``
     - M5
     - 44
   * - over the block
     - ``VDD``, ``VSS``, 17 straps each
     - M9
     - 2

The pins on the outer edges touch the die's edge. The 58 pins on the notch
edges stand 0.100 um back from their edge (all of them, by the hand-off check
of r38 on release 5.0's LEF, which equals that of releases 3.0 and 4.0),
because the router counts the notch as wide metal. Each notch pin has a lane
open from its shape to the notch edge on its own layer, 0.072 um wider than
the pin on either side (the kit's wide-metal spacing on M4 and M5), so the top
level's wire runs into the lane and lands on the pin from the notch side.

Clocks and resets
-----------------

``clk`` enters on the south edge at x = 91.5 um and ``ring_clk`` on the south
edge too. ``ring_clk`` runs at 100 MHz or less and has no phase relation to
``clk``.

Release 6.1's tree has 271 clock buffers (instances ``clkbuf_*``, 182 of
them leaves) and 125 clock gates for 5,030 flip-flops, 4,824 on ``clk`` and
206 on ``ring_clk`` (final DEF and clock report, r42). The 48 spare
flip-flops have their clock tied low and are not sinks. The insertion delays
below are from the clock report of r42 (``make clock-report``,
``scripts/clock_report.py`` on the final layout with the parasitics of the
0.800 ns sign-off run, derates included). They are given with BUFx4 driving
each clock port, as in sign-off, and without it, as the timing views see the
clock port (``scripts/clock_arrival.tcl`` on the hand-off parasitics, r42).

.. list-table:: Insertion delay of release 6.1 (r42), in ps
   :header-rows: 1

   * - corner
     - ``clk`` min / mean / max
     - ``clk`` mean without the driving cell
     - ``ring_clk`` min / mean / max
     - ``ring_clk`` mean without the driving cell
   * - SS
     - 194.1 / 203.2 / 211.8
     - 179.4
     - 66.8 / 67.7 / 68.6
     - 54.7
   * - TT
     - 140.9 / 149.2 / 159.3
     - not taken
     - 49.2 / 50.1 / 51.2
     - not taken
   * - FF
     - 111.4 / 119.5 / 130.2
     - 109.2
     - 39.1 / 40.1 / 41.3
     - 34.0

The hand-off views have no TT corner, so no arrival without the driving cell
is taken there. The two ``clk`` means differ by about 24 ps at SS and 10 ps at
FF. That is mostly the driving cell, and partly the small difference between
sign-off's extraction and the flow's.

The port budgets count from the sign-off command's own mean over the
registers, as its port skew check reports it: 203.2 ps at SS, 149.2 ps at TT
and 119.5 ps at FF for ``clk``, and 67.7, 50.1 and 40.1 ps for ``ring_clk``
(r42). They equal the clock report's means to 0.1 ps. The top level's tree
must be balanced to that latency. It is the same at both grades, since one
layout serves both.

Release 5.0's tree (r38) had a ``clk`` mean of 191.4 ps at SS and 110.8 ps
at FF (167.7 and 100.5 ps without the driving cell) and a ``ring_clk`` mean
of 73.7 and 43.5 ps. A top level balanced for release 5.0 or 6.0 must
therefore move its ``clk`` target 11.8 ps later at SS and 8.7 ps later at FF
(11.7 and 8.7 ps without the driving cell), and its ``ring_clk`` target
6.0 ps earlier at SS and 3.4 ps earlier at FF.

.. list-table:: Skew of ``clk`` in functional mode, release 6.1 (r42), in ps
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - spread over all sinks (clock report)
     - 17.7
     - 18.4
     - 18.8
   * - port registers, farthest from their own mean (clock report, 368
       registers)
     - 9.3
     - 9.0
     - 9.4
   * - port registers, farthest from the register mean (sign-off's port skew
       check, 238 registers, limit 40 ps at 0.800 ns and 45.45 ps at
       0.909 ns)
     - 7.2
     - 7.8
     - 8.2

Sign-off's check counts 238 port registers in functional mode and 368 in
shift mode, and the clock report counts 368 in both. The port register
farthest from the mean in sign-off's check is ``llr1_data[25]``, 7.2 ps after
it at SS.

The four SRAM clocks are tapped from the upper levels of the tree so that
they lead the register mean, by 74.2 to 103.2 ps at SS, 53.9 to 74.6 ps at
TT and 42.8 to 58.9 ps at FF (r42). The SRAMs' 50 ps hold time needs that
lead, and the specification, section Floorplan and clocking, derives it. The
tree stage placed every lead within 12 ps of 80 ps at SS (80.9 to 88.5 ps);
in the routed layout ``u_stage1.u_ram_lo`` leads by 103.2 ps and the others
by 74.2 to 82.2 ps. Sign-off's setup and hold on every SRAM path pass.

At power-up ``rst_n`` and ``ring_rst_n`` must both be low together. ``clk``
may be stopped or slow while they are, for instance while its PLL locks, but
both must stay low for two rounds of 4 ``clk`` edges followed by 4
``ring_clk`` edges, counted in that order. With both clocks running and
``clk`` at 1.1 or 1.25 GHz, 10 ``ring_clk`` cycles after ``clk`` starts are
enough. This is the only time the shadow's valid flag is cleared. Afterwards
each reset may be used alone or with the other, in any order and overlap,
``rst_n`` for at least 4 ``clk`` cycles and ``ring_rst_n`` for at least 4
``ring_clk`` cycles. From release 2.1 the status crossing loses no frame-start
error that the core takes after its reset, at any ratio of ``clk`` to
``ring_clk`` (specification, section Status crossing). Release 2.0 required
``clk`` at least three times as fast as ``ring_clk`` and running through the
power-up reset.

From release 2.2 a reset of either domain, alone or with the other, may come
at any point of a transfer of the shadow to the core, at any ratio of ``clk``
to ``ring_clk`` and with either clock stopped: the core keeps its old set or
takes a complete set that the ring held, and an update that is not applied
sets ``refused`` (specification, section Ring crossing). Releases up to 2.1
required a reset of one domain alone to start only while that handshake was
idle.

The handshake registers of both crossings have no reset, so that no reset
cuts a handshake. In silicon they settle during the power-up reset. A
four-state simulation that starts them unknown keeps them unknown, and the
core's parameter set and the status bit ``fs_close`` then read X. A
four-state simulation at the top level must hold these thirteen registers at
0 through the first round of the power-up reset (4 ``clk`` edges and then 4
``ring_clk`` edges), as the block's own reset check does; a value put in at
time zero alone is overwritten from logic that is still unknown until the
reset synchronizers have taken the reset:

- ``u_handshake.request``, ``u_handshake.acknowledge``, and ``stage1`` and
  ``stage2`` of ``u_handshake.u_request_sync`` and
  ``u_handshake.u_acknowledge_sync``;
- ``u_ctrl.fs_request``, ``u_ctrl.fs_clear``, ``u_ring.fs_acknowledge``, and
  ``stage1`` and ``stage2`` of ``u_ring.u_fs_close_sync`` and
  ``u_ctrl.u_fs_acknowledge_sync``.

In the netlists these flip-flops carry the same names with a suffix that
synthesis adds (for example ``u_handshake.request$_DFFE_PP_``).

The scan chains load the shadow, its valid flag and both handshakes' request
and acknowledge, and only the synchronizer stages stay off them. The shadow's
valid flag is cleared only while the ring sees both resets, so after a scan
test the slice needs the two-round power-up reset: with ``rst_n`` alone the
core would ask for the shadow that the test left behind.

Programming
-----------

The top level shifts the 13 bytes of the ring with address 0 first and then
pulses ``ring_update``. The decoder latencies D1 and D2 are counted in
transfers, 64 to 500, which is 58.2 to 454.5 ns at 1.1 GHz and 51.2 to
400.0 ns at 1.25 GHz without stalls. A decoder that needs more than 400 ns
cannot serve the 1.25 GHz grade: its latency would be clamped to 500
transfers and set ``clamped``. The slice's own latencies are transfers too:
7 from a sample to its level-1 LLR and 5 from a decision to the next level's
LLR, which is 6.4 and 4.5 ns at 1.1 GHz and 5.6 and 4.0 ns at 1.25 GHz
without stalls. The set reaches the core within about 8 ``ring_clk`` cycles
and applies at the next frame start with room in the queues. The decoders
must switch to the new latencies at that frame: decoder 1 from its level-1
LLR on, and decoder 2 from its level-2 LLR on.

No port marks the frame at which a set applies, so a set that changes D1 or
D2 must be written where that frame is known. Its ``ring_update`` edge must
come at least D1 + D2 + 12 transfers after the last frame start, with the D1
and D2 of that frame, and at least 4 ``clk`` cycles before the next frame
start F, with no other update in between. It must also find the handshake
idle, at least 8 ``clk`` plus 7 ``ring_clk`` cycles after the previous
update (specification, section Ring crossing), or the ring refuses it and
sets ``refused``. The set then applies at F. Sets that change only the priors
may come at any time.

The bounds follow from the design. The core copies the set at the third or
fourth ``clk`` edge after the ``ring_update`` edge, whether the slice is
stalled or not, and a copy up to the edge that takes F counts for F
(specification, section Latency changes and drains). The set of the last
frame start leaves flight when that frame start's level-2 decision is taken,
D1 + D2 + 12 transfers after it (interface specification, section Decision
return), so F finds room in the queues. Status can be read back
with ``ring_capture`` followed by 13 shifts. The register map is delivered as
``ring_map.csv``, the same file that the interface specification shows as its
table.

From release 1.1 a capture also clears each sticky status bit that it reads
as 1 (``fs_close``, ``clamped``, ``refused``), so a reading of 1 means at least
one event since the previous capture, and the top level reads and clears them
in service without a reset. A frame-start error reaches ``fs_close`` 3 to 14
``ring_clk`` cycles after it happens, so a capture made for a given error must
come at least 14 ``ring_clk`` cycles after it. ``rst_n`` still clears
``fs_close``, through the same crossing, up to 14 ``ring_clk`` cycles after
the core reset ends. Software written for release 1.0 that polls a sticky bit
and expects it to stay at 1 must keep its own copy. Under the clock conditions
above, an error taken at the ``clk`` edge that raises a status request is
sent again and not lost, by a proof over both clocks (specification, section
Verification).

Power
-----

The supply nets are ``VDD`` and ``VSS``, on M1 rails, intermediate straps and
a mesh on M8 and M9. M8 and M9 carry nothing else. The top level feeds the
M9 straps from the chip's micro-bumps, and the static IR drop of release 6.1
(limit 3% per rail, run r42) holds only for this bump pattern:

.. list-table:: Static IR drop of release 6.1 (r42), VDD and VSS
   :header-rows: 1

   * - grade
     - line rate
     - workload
   * - 1.1 GHz (0.909 ns)
     - 1.69%, 1.86%
     - 1.64%, 1.72%
   * - 1.25 GHz (0.800 ns)
     - 1.94%, 2.14%
     - 1.87%, 1.96%


- a 40 um array with its first bump at (11.5, 12.0) um in the slice's
  coordinates, VDD and VSS alternating in a checkerboard, VDD at the first;
- each bump on a 20 um pad that touches the M9 straps of its own rail beneath
  it, two straps at the strap pitch of 10.8 um;
- the drop taken with three feed points along each such strap, within the pad.

.. list-table:: Bumps over the L
   :header-rows: 1

   * - rail
     - bumps (um)
   * - VDD
     - (11.5, 12), (91.5, 12), (171.5, 12), (51.5, 52), (131.5, 52), (11.5, 92)
   * - VSS
     - (51.5, 12), (131.5, 12), (11.5, 52), (91.5, 52), (171.5, 52), (51.5, 92)

The bump at (91.5, 92) falls in the notch and is the decoder's.

Sign-off computes the power from the bench's workload run at each grade's
period, at the typical corner, over the line-rate window: the 2,984 cycles in
which every level's output valid is high (from 1,171.6 to 3,558.8 ns at
0.800 ns and from 1,283.053 to 3,995.509 ns at 0.909 ns). A coherent DSP
carries a symbol in almost every cycle, so this is the figure to plan the
chip's supply with. It counts each SRAM twice over: with the power of the
SRAM's own Liberty view (mostly the clock pin's internal power), and with the
limits' 2.5 mW (1.1 GHz) or 2.85 mW (1.25 GHz) on top of that. The IR drop is
taken with the same figures. The whole workload run, whose delay stages drain
at its end, is measured as well (``make workload-power``).

.. list-table:: Power as sign-off computes it, release 6.1 (r42), mW
   :header-rows: 1

   * - part
     - 1.1 GHz, line rate
     - 1.1 GHz, workload
     - 1.25 GHz, line rate
     - 1.25 GHz, workload
   * - logic, clock tree and registers, without the SRAMs
     - 17.1
     - 13.5
     - 20.7
     - 16.0
   * - four SRAMs, their Liberty view
     - 12.5
     - 12.5
     - 14.2
     - 14.2
   * - four SRAMs, the limits' 2.5 or 2.85 mW each
     - 10.0
     - 10.0
     - 11.4
     - 11.4
   * - total, one slice
     - 39.6
     - 36.0
     - 46.3
     - 41.6
   * - total, 64 slices at 1.1 GHz or 57 at 1.25 GHz
     - 2,534
     - 2,306
     - 2,641
     - 2,369

Release 4.0 drew 48.6 mW at 1.1 GHz and 58.1 mW at 1.25 GHz at line rate
(3.11 and 3.31 W for the chip, run r35), above the demapper budget of 2.88 W.
Both grades of releases 5.0 to 6.1 fit it. The logic row is the total less
the two SRAM rows, which depend on the SRAMs' activity alone and are release
5.0's (r37).

Each SRAM thus enters the drop with about 5.6 mW at 1.1 GHz and 6.4 mW at
1.25 GHz, more than twice the limits' 2.5 and 2.85 mW, so the drop figures
above bound the limits' case. Both SRAM figures are estimates: the macro has
no power view of its own. Power by cell group is in the release notes.

The layout holds 14,240 decap cells in 2,954 um2 (r42), placed for 50 pF
before those in the SRAMs' hold bands were taken out (release 5.0: 14,143
cells with 47.27 pF, r37). Sign-off checks the static drop only. The droop within a
cycle depends on the grid, the bumps and the package, which are not analysed,
and the decaps hold only part of a cycle's charge (specification, section
Decoupling). That droop is left to the top level's analysis of its grid, bumps
and package.

Timing views
------------

Each view is written in a session of its own mode and corner, which reads only
that corner's libraries, so no view takes a delay from another corner.

.. list-table::
   :header-rows: 1

   * - view
     - mode
     - corner
   * - ``mld_slice_slow.lib``, ``mld_slice_fast.lib``
     - func, from the 1.25 GHz grade's plain constraints (the arcs do not
       depend on the period)
     - SS, FF
   * - ``mld_slice_shift_slow.lib``, ``mld_slice_shift_fast.lib``
     - shift (``clk`` and ``ring_clk`` at 10 ns, ``scan_en`` and
       ``test_mode`` high), from the 1.25 GHz grade's shift plain
       constraints
     - SS, FF
   * - ``mld_slice_1250_func_plain.sdc``, ``mld_slice_func_plain.sdc``,
       ``mld_slice_1250_shift_plain.sdc``, ``mld_slice_shift_plain.sdc``
     - func at 0.800 ns, func at 0.909 ns, shift at each grade
     - SS and FF, chosen by ``sdc_corner``

The views are made from the plain constraints, which need no helper. They are
written by ``scripts/plain_sdc.py`` from ``constraints/mld_slice.sdc`` and keep
its clocks, case analysis, crossing exceptions and every comment, reasons
included, with the speed grade fixed in each file. The helper's port budgets become numbers: the clock arrival at the
register nearest the mean, late for setup and early for hold, as the helper's
reference pin gives it. These numbers are taken on the final layout in a
session a mode and corner, with the hand-off parasitics and without the
driving cell (r42: ``clk`` mean 179.4 ps at SS and 109.2 ps at FF). The
layout tool times the gated registers in shift mode too, so the shift files
carry the same arrivals. The top level sets ``sdc_corner`` to ``SS`` or
``FF`` before it reads a plain file.

Timed alone on release 5.0's layout with the hand-off parasitics (r39), the
1.25 GHz grade's plain constraints read the same worst setup slack at SS as
the helper's (+9.99 ps). Their worst hold at FF is +7.99 ps against the
helper's +10.00 ps. The port paths tried compare as follows:

.. list-table:: Plain constraints less the helper's, release 5.0 (r39), in ps
   :header-rows: 1

   * - port
     - setup at SS
     - hold at FF
   * - ``smp_valid`` (input)
     - +19.7
     - -5.6
   * - ``dec1_bits[0]`` (input)
     - +8.0
     - -1.2
   * - ``llr1_valid`` (output)
     - -5.3
     - -2.8
   * - ``llr3_data[17]`` (output)
     - -5.3
     - -2.8

The inputs read more setup slack with the plain constraints because these
have no driving cell. On ``smp_valid`` the driving cell and the slow edge that
it gives the input buffer take 16.9 ps of the path, which the top level's own
driver puts back. Every other figure is on the pessimistic side.

What the views leave out:

- The slice's own derates (5% on cells and wires, 10% on the SRAMs) are in
  the arcs, so the top level gives the macro a derate of 1.0.
- No view has a driving cell, because the model would count it into every
  arc. The top level brings its own drivers.
- In the functional views ``scan_en`` and ``test_mode`` are held low, so they
  have no arcs, and neither has ``scan_out``. The ``scan_in`` inputs keep
  their setup and hold checks.
- The shift views give setup and hold on all nine ``scan_in`` pins and
  clock-to-output arcs on all nine ``scan_out`` pins, so the top level can
  time its chains at 100 MHz. ``scan_in[8]`` and ``scan_out[8]`` belong to
  ``ring_clk``.
- The model leaves out the exceptions that end on cells or clocks (the
  crossing bounds and the reset into ``ring_clk``), so the top level sees
  ordinary setup and hold checks on those paths.
- The parasitics are the flow's own extraction of the final layout, which
  differs from sign-off's. On release 5.0's layout it reads worst setup
  2.58 ps under sign-off's at both grades (+9.99 against +12.57 ps at
  0.800 ns), outside the comparison's 2 ps, so ``make parasitics-compare``
  fails (r39). Worst hold reads +10.00 ps against +9.93 ps, 0.08 ps over
  sign-off's. The total wire capacitance agrees within 0.72%. On release
  6.1's frozen layout it reads 3.26 ps under (+12.07 against +15.34 ps),
  hold 0.21 ps over, and the wire capacitance within 1.01% (r42). On release
  4.0's layout the comparison read setup 1.50 ps and hold 0.66 ps under
  sign-off's and passed (r35). The kit's extraction rules hold one model, so
  both parasitics files carry the same values.
- The sessions of the views read, in r42, +12.1 ps of setup at SS (at
  0.800 ns) and +8.9 ps of hold at FF in functional mode, against +15.3 ps
  and +9.8 ps in sign-off. The hold is on ``u_ring.chain[12][3]``, a
  ``ring_clk`` register, in the plain constraints (release 5.0, r38: +8.0 ps
  on the input budget of ``scan_in[8]``).

Notch
-----

The routers read the abstract's obstructions as they stand. The placers do
not: they take the slice as its bounding box. ``make notch-trial`` reads the
abstract with the kit's technology and cell LEFs into a fresh database, makes a
top block of the slice's bounding box with margins of 11.448 um on the east
and 9.72 um on the north, places one slice at the origin and tries each case. It runs a
second time with the layout tool's own bounding-box abstract, which must
block. The results on release 5.0's views (r39) are those of release 1.0's
views in r11 and r15:

.. list-table::
   :header-rows: 1

   * - case
     - delivered abstract
     - bounding-box abstract
   * - the 50 ``llr1`` and 8 ``dec1_bits`` pins, each to a port in line on the
       die edge
     - all routed, straight through the notch on M4 and M5, 0 violations
     - the router finds no access point and stops
   * - two nets for each of M1 to M7, from a port on that layer to cells in
       the far corner of the notch
     - all routed, 0 violations, no wire on the L
     - stops as above
   * - the same nets, the routers held to the layer and one of the other
       direction
     - guides on each of M1 to M7 through the notch; wire on M1, M2, M3, M4
       and M6 (on M5 and M7 the detailed router moved the run down to M3 and
       M5)
     - stops as above
   * - cells dropped into the notch, then ``detailed_placement``
     - all six moved out, to the row above the bounding box
     - the same
   * - an SRAM in the notch by ``place_macro``
     - refused for its overlap with the slice; placed with ``-allow_overlap``
     - the same
   * - ``check_placement``
     - fails on the overlap of the slice and the SRAM
     - the same

With the views as delivered, the top level therefore places the decoder in the
notch as follows:

- The decoder is hardened as a block of its own and placed with
  ``place_macro -allow_overlap``, which leaves it locked, at the notch's lower
  left corner or inside it. Its outline must lie within the notch, and the top level checks
  that itself, because ``check_placement`` reports every such placement as an
  overlap with the slice and has to be waived for exactly that pair.
- The decoder's own standard cells cannot be placed in the notch at the top
  level, because the legalizer moves every cell out of the slice's bounding
  box, and an overlap layer does not change that (below).
- Routing needs nothing: the wires to the ``llr1`` and ``dec1_bits`` pins and
  any wire across the notch route on M1 to M7 as they are.

We also tried an overlap layer (``make notch-overlap-trial``, first on the
views of release 1.0 and again on release 5.0's in r39, with the same
results). Its run-time copies are the kit's technology LEF with an
``OVERLAP`` layer and the abstract with the L on that layer, both written by
``scripts/abstract_obstructions.py --overlap``, and both are read without a
warning. The overlap obstruction changes only ``check_placement``, which then
no longer reports an overlap between the slice and a macro or a fixed cell in
the notch. It still fails on the padding check of the slice as soon as a
standard cell stands in the notch. The legalizer still moves every cell out of
the notch, ``place_macro`` still needs ``-allow_overlap``, and global
placement counts the notch as occupied (3,200.1 um2 free of the trial top
block's 24,144.5 um2, which is the block less the slice's bounding box, r39).
Routing is the same as with the delivered abstract. The overlap layer with the
delivered abstract, or the overlap abstract with the kit's technology LEF
(which drops the obstruction with a warning), changes nothing. The top level
therefore gains nothing from an overlap layer with this layout tool and places
the decoder as described above.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/`` from the signed
layout in ``build/flow/final/``, with ``constraints/`` and the RTL of
``rtl/``, and ends with the hand-off check. ``make signoff`` runs it after the
sign-off run. It reads nothing from a sign-off run's folder. Its own files
(the layout tool's abstract, the arrival measurements, logs and timing
reports) go to ``build/handoff_work/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
   * - layout
     - ``mld_slice.gds``
     - the merged GDS of the final layout, copied
   * - abstract
     - ``mld_slice.lef``
     - the layout tool's abstract of the final database, with its
       obstructions redrawn on the die's polygon by
       ``scripts/abstract_obstructions.py``
   * - timing
     - four Liberty files (see Timing views)
     - the final database with the parasitics below, one session a mode and
       corner
   * - netlist
     - ``mld_slice.v``
     - the final database, without fillers, decaps and taps
   * - parasitics
     - ``mld_slice_slow.spef``, ``mld_slice_fast.spef``
     - the flow's own extraction of the final layout
   * - constraints
     - ``mld_slice_1250_func.sdc``, ``mld_slice_func.sdc``,
       ``mld_slice_1250_shift.sdc``, ``mld_slice_shift.sdc`` and
       ``mld_slice.sdc``
     - copies of ``constraints/``, which need the sign-off helper
   * - constraints, plain
     - ``mld_slice_1250_func_plain.sdc``, ``mld_slice_func_plain.sdc``,
       ``mld_slice_1250_shift_plain.sdc``, ``mld_slice_shift_plain.sdc``
     - ``scripts/plain_sdc.py``
   * - register map
     - ``ring_map.csv``
     - ``doc/ring_map.csv``, copied

The netlist leaves out the fillers, decaps and taps, which carry no logic and
have no timing or simulation model. It holds the spare cells: 24 clusters of
312 spare cells and 72 ties, named ``spare_*`` (specification, section Spare
cells). Every spare input is tied low by its cluster's ties and every spare
output is open. The 48 spare flip-flops have their clock tied low and are on
no scan chain, so a top-level check for unclocked registers must allow them
by name, as the slice's own check does. The netlist that sign-off reads
(``build/flow/final/mld_slice.v``) holds the decaps as well.

The hand-off check (``make handoff-check``) compares the views with the final
DEF, the kit, ``constraints/`` and the RTL, and fails on any difference.
``make handoff-check-selftest`` runs it on damaged copies of the views, and
each must fail the check aimed at: the slow view in place of the fast one in
each mode, an abstract one site wider, M5 without obstruction, a strip of
obstruction in the notch, a gap in the L, a notch pin walled in, an output
turned into an input, a port left out of the netlist, the parasitics of
another design, an edited constraint, plain constraints that source the
helper, a reason comment lost, a 1.25 GHz plain file that takes its grade
from the session, a 1.25 GHz shift plain file at the 1.1 GHz grade, a ring
map without its status byte, one with a byte too many, and a renamed top
cell. The check passed on the views of release 6.1's layout in r42 (13 of
13, each outline), and the self-test on the views of release 5.0's layout
failed all 18 damages as aimed (r39). ``make lef-check`` compares the abstract byte for byte with release
4.0's, which ``make release-4.0`` builds from release 4.0's commit into
``build/release_4.0/``, and found them equal in r42.

.. list-table:: Hand-off check, views of release 6.1's layout (r42)
   :header-rows: 1

   * - check
     - rule
     - result
   * - abstract
     - ``SIZE`` equals the die's bounding box, every DEF pin is a pin with its
       direction, no pin shape and no obstruction lies in the notch, the L
       lies under obstructions on every layer that the slice's wires and
       cells use but for the notch pins' lanes (0.1 um on either side of a
       pin at most), and each notch pin is open to its edge
     - 270 pins, L blocked and notch free on 13 layers (LVTN, LVTP, SLVTN,
       SLVTP, M1 to M9), 58 notch pins 0.100 um back and open
   * - timing views
     - every signal pin of the DEF with its direction, ``VDD`` and ``VSS`` as
       supply pins, clock-to-output arcs present; in shift mode setup and
       hold on every ``scan_in`` and arcs on every ``scan_out``
     - 268 pins in each; arcs on 158 outputs (func) and 167 (shift)
   * - corners
     - in each mode the same clock-to-output arcs in both views, each shorter
       in the fast one at 20 ps input slew and 5 fF load
     - func 632 of 632 and shift 668 of 668, fast/slow 0.54 to 0.59, the
       longest ``clk`` to ``llr1_fs`` at 372.1 ps slow and 206.4 ps fast
       (func) and ``clk`` to ``scan_out[1]`` at 384.9 ps and 212.6 ps
       (shift)
   * - netlist
     - the DEF's signal pins as ports, and its instances without fill, decaps
       and taps, master by master
     - 268 ports, 26,290 instances, among them the 384 spare cells and ties
       and the 4 SRAMs
   * - parasitics
     - both files of ``mld_slice``, with the same nets
     - 28,349 nets each
   * - constraints
     - equal to ``constraints/``, byte for byte
     - 5 files
   * - constraints, plain
     - no helper, no ``source``, no driving cell, the mode and the grade
       fixed, every comment of the source kept in order and every exception
       and case setting under its reason
     - 4 files, 16 exceptions and case settings each
   * - register map
     - one row set per byte whose bits cover 0 to 7 once, as many bytes as
       ``BYTES`` in the RTL of the ring, equal to ``doc/ring_map.csv``
     - 13 bytes, 21 rows
   * - layout
     - one top cell ``mld_slice``, spanning the die's bounding box
     - 182.952 x 114.480 um

Compact derivative
------------------

The slice also comes in a compact outline, for a chip whose level-1 decoder
fits a smaller notch (specification, section Compact outline). It is the same
netlist, laid out by ``make signoff`` into ``build/flow_compact/`` and signed
off at both grades with signoff/mld_slice_compact_1250.toml and
signoff/mld_slice_compact.toml (run r42). Its views lie in
``build/handoff_compact/``, and every file name starts ``mld_slice_compact``
(``mld_slice_compact.lef``, ``mld_slice_compact.gds``,
``mld_slice_compact_slow.lib`` and so on, down to
``mld_slice_compact_ring_map.csv``), so that a chip library cannot take one
outline's view for the other's. The cell in every view is still named
``mld_slice``, so a chip uses one outline or the other, never both. Release
6.1's netlist is larger than release 6.0's, so the compact outline's notch
corner stands one row higher than release 6.0's, and the die grows from
165.024 x 103.140 um.

.. list-table:: The two outlines for the chip, release 6.1 (r42)
   :header-rows: 1

   * - figure
     - frozen outline
     - compact outline
   * - die, bounding rectangle
     - 182.952 x 114.480 um, 20,944.3 um2
     - 165.888 x 103.680 um, 17,199.3 um2
   * - notch for the level-1 decoder, from the notch corner to the upper
       right corner
     - 91.476 x 57.240 um, corner at (91.476, 57.240)
     - 82.944 x 51.840 um, corner at (82.944, 51.840)
   * - 64 slices at 1.1 GHz, bounding rectangles
     - 1.340 mm2
     - 1.101 mm2
   * - 57 slices at 1.25 GHz, bounding rectangles
     - 1.194 mm2
     - 0.980 mm2
   * - power at line rate, 1.25 GHz / 1.1 GHz
     - 46.33 / 39.59 mW
     - 46.66 / 39.82 mW
   * - static drop VDD / VSS at line rate, 1.25 GHz
     - 1.94% / 2.14%
     - 2.77% / 1.64%
   * - static drop VDD / VSS at line rate, 1.1 GHz
     - 1.69% / 1.86%
     - 2.39% / 1.43%
   * - ``clk`` mean insertion, SS / TT / FF (sign-off's port skew check)
     - 203.2 / 149.2 / 119.5 ps
     - 192.0 / 140.7 / 112.7 ps
   * - ``clk`` mean without the driving cell, SS / FF
     - 179.4 / 109.2 ps
     - 170.1 / 102.9 ps
   * - ``ring_clk`` mean insertion, SS / TT / FF
     - 67.7 / 50.1 / 40.1 ps
     - 64.8 / 48.0 / 38.5 ps
   * - port registers farthest from the mean, ``clk``, SS (limit 40 ps)
     - 7.2 ps
     - 13.3 ps
   * - SRAM clocks' lead on the register mean, SS / FF
     - 74.2 to 103.2 / 42.8 to 58.9 ps
     - 78.3 to 82.1 / 42.4 to 51.3 ps
   * - Liberty minimum period, ``clk`` / ``ring_clk`` at SS
     - 787.9 / 662.9 ps
     - 788.2 / 633.5 ps

The compact notch is 8.532 um narrower and 5.400 um lower than the frozen
one, so a decoder that fills the frozen notch does not fit it. Every pin keeps
its edge, layer, size and order, and its distance from the edge. Along the
edge its place is scaled by that edge's ratio (0.90673 on horizontal edges,
0.90566 on vertical ones) and put on the track grid, so the decoder's mating
pins move with it:

.. list-table:: Pins of the compact outline, by edge
   :header-rows: 1

   * - edge
     - pins
     - span along the edge
   * - west, samples
     - 58
     - y 53.676 to 84.540 um
   * - notch, vertical, level-1 LLRs (x = 82.744 um, 0.1 um back)
     - 50
     - y 90.828 to 102.588 um (38.988 um above the notch corner, frozen
       43.044)
   * - notch, horizontal, level-1 decisions (y = 51.640 um, 0.1 um back)
     - 8
     - x 83.628 to 86.988 um (0.684 um from the corner, frozen 0.744)
   * - east, levels 2 and 3 and the level-2 decisions
     - 108
     - y 1.836 to 49.980 um
   * - south, clocks, resets, ring, stall and scan
     - 44
     - x 3.660 to 82.956 um, ``clk`` at x = 82.956 um

The full table is flow/pins_compact.tcl, and the compact LEF gives every pin.
The ``clk`` means of the two outlines differ by 11.2 ps at SS and 6.8 ps at
FF (9.3 and 6.3 ps without the driving cell), so a chip's tree is balanced to
the outline that it takes; the ``ring_clk`` mean is 2.9 ps earlier in the
compact outline. The compact L holds four supply bumps of each rail on the
chip's 40 um array (the frozen L six), with the first bump at (11.5, 12.0) um
from the die's lower left corner as for the frozen outline; a chip that
places the slice on another phase of its bump array must check the static
drop again. Nothing else differs: ports, port budgets, latencies, function,
ring map, crossings, resets and the rules of these notes are the same for
both outlines.

Release 2.0 for the top level
-----------------------------

Nothing changes at the abstract. The LEF is release 1.1's file byte for byte,
so the ports, pins, pin order, outline, obstructions and notch are those of
releases 1.0 and 1.1, and a top level placed and routed against release 1.1
needs no change at the slice's boundary. The ring register map
(``ring_map.csv``) and the constraints of the block's own flow are release
1.1's, unchanged in content. The function is release 1.1's.

Every other view is new, because the layout is new:

- the GDS, with the spare cells and decaps;
- the netlist, which now holds the spare cells and leaves out the decaps,
  fill and taps;
- the parasitics, from the new routing;
- the Liberty views of both modes and both corners, with new arcs (the
  longest clock-to-output arc is now ``clk`` to ``llr2_valid``, 410.6 ps
  slow, against ``clk`` to ``llr3_data[20]`` at 382.1 ps in r15);
- the plain constraints, whose port budgets follow the new clock arrivals
  (section Timing views).

The top level balances its tree to the new mean arrivals (section Clocks and
resets), uses the new static drop (section Power), allows the spare
flip-flops in its unclocked-register check, and reads the new views for
timing, extraction and simulation.

Release 2.1 for the top level
-----------------------------

Release 2.1 (commit e9e19b1, tag ``v2.1``, signed off in run r26 from a
clean clone) changes the status crossing in metal only, on release 2.0's
routed layout. Nothing changes at the abstract: the LEF is release 2.0's file
byte for byte, and so are the ports, pins, pin order, outline and notch. The
ring register map and the constraints are unchanged.

For the top level, the crossing's conditions are gone. ``clk`` may run at any
ratio to ``ring_clk`` as far as the status crossing goes, and it may be
stopped or slow during the power-up reset, for instance while its PLL locks.
Both resets must then stay low for two rounds of 4 ``clk`` edges and 4
``ring_clk`` edges (section Clocks and resets). The ring's transfer handshake
keeps its condition of every release: a reset of one domain alone only while
it is idle. Release 2.2 drops that condition (below).

The other views are new because the layout changed on M1 to M3 in four nets
around one spare inverter near the ring:

- the GDS;
- the netlist, in which ``spare_05_INVx2_0`` drives ``u_ring.fs_acknowledge``;
- the parasitics of the four nets;
- the Liberty views of both modes and corners, written again from the edited
  layout. The crossing lies inside the block, so only the arcs of the ring
  ports move, by at most 1.65 ps, because the new wires load the ``ring_clk``
  tree by their coupling: its mean arrival at SS goes from 59.3 to 59.4 ps in
  the plain constraints. Every ``clk`` arc is release 2.0's (run r25).

Release 2.2 for the top level
-----------------------------

Release 2.2 (commit 8a06dc5, tag ``v2.2``, signed off in run r27 and again
from a clean clone in run r28) takes both resets off
the ring crossing's transfer handshake in metal only, on release 2.1's routed
layout. The LEF is release 2.1's file byte for byte, and so are the ports,
pins, pin order, outline and notch. The ring register map and the constraints
are unchanged.

For the top level the rule that a reset of one domain alone starts only while
the handshake is idle is gone: ``rst_n`` and ``ring_rst_n`` may each come at
any time, alone or together, at their minimum lengths, at any ratio of
``clk`` to ``ring_clk`` and with either clock stopped (section Clocks and
resets). Three things differ in use:

- A four-state simulation holds the thirteen handshake registers at 0 through
  the first round of the power-up reset (section Clocks and resets).
- A set written while the core is in reset reaches the core about one
  handshake later than in release 2.1, after the core has left its reset, and
  an update while the core is in reset is refused unless it falls in the idle
  ``ring_clk`` cycle between two transfers that the ring sends to the core
  (interface, section Where requests meet).
- After a scan test the slice needs the two-round power-up reset.

The other views are new because the layout changed on M1 to M3 in twelve nets
around four spare cells south of the ring's handshake:

- the GDS;
- the netlist, in which ``spare_04_AO22x1_0`` drives ``u_handshake.request``
  and ``spare_04_INVx2_1`` drives ``u_handshake.acknowledge``;
- the parasitics of the twelve nets;
- the Liberty views of both modes and corners, written again from the edited
  layout. Every setup and hold margin of sign-off is release 2.1's (run r27).
  In the views, ``ring_clk``'s minimum period grows from 775.5 to 800.6 ps at
  SS (12.4 ps more at FF), since the ring's request now goes through the
  spare AND-OR, and in shift mode the setup of ``ring_rst_n`` to ``ring_clk``
  grows by the same; every other arc moves by less than 1 ps.

Release 3.0 for the top level
-----------------------------

Release 3.0 (commit 3d4baa2, signed off in run r32 and again from a clean
clone in run r33) is a new layout of release 2.2's function at a lower power.
The LEF is release 2.2's file byte for byte, and so are the ports, pins, pin
order, outline and notch. The ring register map, the constraints, the
latencies, the crossings and their usage rules are unchanged, and so is every
row of the interface. For the chip only these change:

- Power: 43.0 mW a slice at the workload, 2.75 W for 64 slices, against
  47.6 mW and 3.04 W (section Power).
- Static IR drop: 1.85% on VDD and 1.61% on VSS with the same bumps, against
  2.05% and 1.74%.
- ``ring_clk``'s minimum period in the Liberty view falls from 800.6 to
  576.1 ps at SS (455.8 to 333.4 ps at FF), since the ring crossing is no
  longer routed through spare cells. ``clk``'s is 871.1 ps at SS (869.9 ps in
  release 2.2).
- Every other view is new, since the layout is: the GDS, the netlist, the
  parasitics and the Liberty views of both modes and corners. The mean clock
  arrivals at the registers without the driving cell, which the plain
  constraints give, move by 1.1 to 2.3 ps (section Clocks and resets).

Release 4.0 for the top level
-----------------------------

Release 4.0 (commit 08f0383, tag ``v4.0``, signed off in run r35 and again
from a clean clone in run r36) adds a 1.25 GHz speed grade of release 3.0's function.
The LEF is release 3.0's file byte for byte, and so are the ports, pins, pin
order, outline and notch. The RTL, the ring register map, the crossings and
their usage rules and every row of the interface are release 3.0's. For the
chip only these change:

- Grade and slice count: one layout serves both grades. At 1.25 GHz
  (``clk`` at 0.800 ns) the chip needs 57 slices for 140.8 GBd, at 1.1 GHz
  64. The constraints add ``mld_slice_1250_func.sdc`` and its plain file;
  ``mld_slice_func.sdc`` stays the 1.1 GHz grade's.
- Latencies: 7 cycles from a sample to its level-1 LLR and 5 from a decision
  to the next level's LLR, as before, which is 5.6 and 4.0 ns at 1.25 GHz.
  The decoders' latencies of 64 to 500 transfers are 51.2 to 400 ns at
  1.25 GHz without stalls (section Programming).
- Power a slice at the workload: 50.2 mW at 1.25 GHz and 43.0 mW at 1.1 GHz
  (release 3.0: 43.0 mW); for the chip 2.86 W (57 slices) and 2.75 W (64
  slices). At line rate: 58.1 mW and 48.6 mW a slice, 3.31 W and 3.11 W for
  the chip (section Power).
- Static IR drop with the same bumps: 2.10% and 1.85% at the workload at
  1.25 GHz, 2.41% and 2.05% at line rate; at 1.1 GHz 1.83% and 1.61%, and
  2.02% and 1.71% at line rate (release 3.0: 1.85% and 1.61%).
- The Liberty views' minimum period of ``clk`` is 787.8 ps at SS and
  476.0 ps at FF (release 3.0: 871.1 ps at SS), and that of ``ring_clk``
  579.0 ps and 329.6 ps (576.1 ps and 333.4 ps). The functional views are
  written from the 1.25 GHz grade's plain constraints; their arcs do not
  depend on the period.
- Every other view is new, since the layout is: the GDS, the netlist, the
  parasitics and the Liberty views of both modes and corners. The mean clock
  arrivals at the registers without the driving cell, which the plain
  constraints give, move by 0.2 to 1.1 ps (section Clocks and resets), and the SRAM clocks lead the
  register mean by up to 101.4 ps at SS.

Release 5.0 for the top level
-----------------------------

Release 5.0 (commit eed5897, tag ``v5.0``, signed off in run r37 and again
from a clean clone in run r38) lowers the slice's power at line rate. The LEF
is release 4.0's file byte for byte, and so are the ports, pins, pin order,
outline and notch. The function, the latencies (7 cycles from a sample to its
level-1 LLR, 5 from a decision to the next level's LLR), the ring register
map, the crossings and their usage rules and every row of the interface are
release 4.0's. For the chip only these change:

- Power a slice at line rate: 46.3 mW at 1.25 GHz and 39.6 mW at 1.1 GHz
  (release 4.0: 58.1 and 48.6 mW); for the chip 2.64 W (57 slices) and
  2.53 W (64 slices), within the demapper budget of 2.88 W. Over the whole
  workload it draws 41.5 mW at 1.25 GHz and 36.0 mW at 1.1 GHz (2.37 and 2.30 W for the chip) (section Power).
- Static IR drop with the same bumps at line rate: 2.07% and 1.81% at
  1.25 GHz, 1.80% and 1.58% at 1.1 GHz (release 4.0: 2.41% and 2.05%, 2.02%
  and 1.71%).
- Constraints: constraints/mld_slice.sdc stops with a message when no grade
  is given, and shift mode has a file for each grade
  (``mld_slice_shift.sdc`` for 1.1 GHz, ``mld_slice_1250_shift.sdc`` for
  1.25 GHz). A flow that read mld_slice.sdc without a grade must now set one.
- The Liberty views' minimum period of ``clk`` is 790.0 ps at SS and 481.3 ps at FF (release 4.0:
  787.8 ps at SS), and that of ``ring_clk`` 603.6 ps and 330.0 ps (release 4.0: 579.0 ps and 329.6 ps). The functional views are still written from the 1.25 GHz grade's plain constraints.
- Clock tree: 264 clock buffers for 5,030 flip-flops (release 4.0: 345 for
  6,910). The ``clk`` mean that the port budgets count from is 191.4 ps at SS
  and 110.8 ps at FF (release 4.0: 204.8 and 119.8 ps), and 167.7 and
  100.5 ps without the driving cell in the plain constraints (182.7 and
  110.2 ps), so a top level balanced for release 4.0 balances its ``clk``
  tree again (section Clocks and resets). ``ring_clk`` moves by less than
  1 ps.
- The flow's extraction, from which the parasitics views come, reads worst
  setup 2.58 ps under sign-off's, outside the comparison's 2 ps, where
  release 4.0's read 1.50 ps (section Timing views).
- Every other view is new, since the layout is: the GDS, the netlist, the
  parasitics and the Liberty views of both modes and corners.

Nothing else changes for the chip.

Release 6.0 for the top level
-----------------------------

Release 6.0 (commit 1b76914, tag ``v6.0``, signed off in runs r40 and, from
a clean clone, r41) changes nothing in the released macro: its layout is
release 5.0's DEF byte for byte, and its views are release 5.0's. It adds the
compact derivative (section Compact derivative), which a chip may take in
place of the released macro where its level-1 decoder fits the compact
notch.

Release 6.1 for the top level
-----------------------------

Release 6.1 (run r42) repairs the first ``clk`` edge after a core reset,
which is now a transfer only if ``stall`` was low at the edge before, as any
other edge is (specification, section Resets; interface specification, row
"stall held high across a core reset"). On releases 1.0 to 6.0 that edge was
a transfer whatever the stall, so a source that holds a sample on the port
through a stall across a core reset must not expect it to be taken once
there. A top level that never holds the stall across a core reset sees no
difference. For the chip:

- The LEF is release 4.0's file byte for byte, and so are the ports, pins,
  pin order, outline and notch. Every other view is new, because the layout
  is new.
- The clock tree's targets move (section Clocks and resets): ``clk`` 11.8 ps
  later at SS and 8.7 ps later at FF than release 5.0's, ``ring_clk`` 6.0 ps
  earlier at SS.
- Power at line rate: 46.33 mW at 1.25 GHz and 39.59 mW at 1.1 GHz (2.64 W
  for 57 slices and 2.53 W for 64), within the demapper budget of 2.88 W;
  static drop within 2.14% (section Power).
- The compact derivative's outline grows, its notch corner one row higher
  (section Compact derivative), so its LEF, pins and views are new.
- The register map, the crossings and their usage rules, and the latencies
  are unchanged. The integration notes now count D1 and D2 in transfers and
  give the rule under which a latency change applies at a known frame
  (section Programming).

What the top level checks itself
--------------------------------

- The decoder's outline lies within the notch, and the overlap that
  ``check_placement`` reports between the slice and the decoder is the only
  one waived.
- DRC of the merged top-level GDS at the notch edges, where the decoder's
  metal meets the slice's (0.049 um from the edge at the least, r39).
- The clock tree is balanced to the mean arrivals above, at every corner it
  signs off.
- The power-up reset holds both resets low for two rounds of 4 ``clk`` edges
  and 4 ``ring_clk`` edges.
- A four-state simulation holds the thirteen handshake registers of section
  Clocks and resets at 0 through the first round of the power-up reset.
- Hold on the paths that the views model as ordinary checks (the crossings
  and the reset into ``ring_clk``) is met or covered by the top level's own
  exceptions, with their reasons.
- The bumps over each slice follow the pattern above, or the static drop is
  taken again with the real ones.
- The decoders switch latency at the frame that the ring's update applies to,
  with each update that changes D1 or D2 written under the rule of section
  Programming.
