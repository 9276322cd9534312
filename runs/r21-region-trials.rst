r21: region trials for release 2.0
==================================

The region table of release 1.1 planned level 3, the stage-2 pair and level 2's outputs in the south-east
leg, about 84% of that quarter's core with level 2 there too, while the placer, with no region to keep
to, put level 3 in the south-west. Before the layout of release 2.0 we tried fenced arrangements against
the unfenced placement. A fence (``flow/regions.tcl``) holds a level's registers and the gates of their
input cones, traced back to the next register, and serves global placement alone; the groups are removed
before repair, so that buffers go anywhere. Each arrangement is a settings file in ``flow/trials`` and is
placed in a build folder of its own by ``make region-trials``.

Placement
---------

The figures below are from ``make region-trials`` on the sources of release 2.0, spares in place. Wire is
that of the global route that the place stage makes for its congestion map; the slacks are the layout
tool's, by class of path, in functional mode at the slow corner (``flow/place_classes.tcl``).

=============================== ========== =========== ========== ========= ========== ========== ==========
arrangement                     wire (um)  first-pass  reg to reg in to reg  reg to out SRAM read  stall
                                           overflow                                                copies on
=============================== ========== =========== ========== ========= ========== ========== ==========
unfenced (layout of record)     244,700    3,930       +44.3      +319.7    +188.9     +603.6     +538.4
data flow: level 2 south-west,  259,400    2,067       +43.7      +298.8    +138.9     +583.8     +420.5
level 3 and the stage-2 pair
(at the inner corner) south-east
level 3 south-west beside the   257,459    3,354       +43.7      +252.3    +119.8     +582.9     +411.2
stage-2 pair, moved there
unfenced arrangement fenced     273,784    1,068       +26.3      +225.9    +121.4     +560.0     +493.9
=============================== ========== =========== ========== ========= ========== ========== ==========

Every fence made the wire longer, by 5 to 12%. Each fence also keeps other cells out, so the bias unit,
the stages' logic and the controller are pushed to the fences' edges. The fenced copy of the unfenced
arrangement was the worst, because its boxes, drawn by hand around where the placer puts each level, left
less room for the cones than the placer takes.

Routed
------

Two arrangements were taken to detailed routing before the spares and decaps were added, with the same
flow otherwise. The slacks are the layout tool's own on its extraction, not sign-off's.

============================ =============== ========== ========= ==============
arrangement                  routed wire     setup      hold      DRC
============================ =============== ========== ========= ==============
unfenced                     187,167 um      +39.2 ps   +13.3 ps  0
data flow                    202,117 um      +35.7 ps   +10.8 ps  0
============================ =============== ========== ========= ==============

Decision
--------

The unfenced arrangement is the shortest at placement and routed, and no fenced one reached better slack
in any class. Its first-pass overflow is the highest, but the global route of the place stage ends with
one overflowing track and the layout routes with no violation. The region table of the specification is
therefore drawn from the unfenced placement (north-west: level 1 and the stage-1 pair; south-west: level 3,
bias unit, controller and ring; south-east: level 2 and the stage-2 pair), and the flow sets no fence.
The floorplan check holds each level's registers to its region by a share, so that a later change that
moves a level away fails in CI.

Moved from the specification
----------------------------

The specification gave this figure of the old plan until release 5.0: with level 2 in the south-east beside
level 3, the stage-2 pair and level 2's outputs, that quarter would have held about 4,230 um2, the 84% of its
core given above, while the west leg stayed near half that density.
