r12: clean rebuild of r11 against the frozen outline
=====================================================

The locked limits now hold the outline frozen at RTL freeze, as goals on the die's width (182.950 to
182.955 um), height (114.475 to 114.485 um) and area (20,944.0 to 20,944.5 um2). The layout of r11 had
been made stage by stage, so we rebuilt it as one command: a fresh clone of commit db424d0 (r11's
scripts with the new limits), an empty build folder, and ``make signoff``. The whole sign-off was then
run once more with ``--record`` on the same build.

``make signoff`` took 8 min 21 s of wall time (70 min of processor time), from synthesis to the checked
hand-off views. By the times of the files that each step wrote, from the start at 07:59:17:

============================================================== ============
step                                                           done after
============================================================== ============
synthesis                                                      3 s
floorplan, power grid, scan swap                               4 s
global placement, scan stitching                               7 s
repair and detailed placement                                  11 s
clock trees and repair                                         20 s
global route and repair                                        24 s
detailed route                                                 28 s
antennas, fill, final layout                                   29 s
GDS merge                                                      43 s
whole sign-off run                                             6 min 46 s
ECO check, clock report, scan shift, reset and floorplan       about 7 min 30 s
checks, hand-off views and their check                         8 min 21 s
============================================================== ============

The routed DEF is byte for byte the one of r11. Every step passed::

    SIGNOFF PASS mld_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        10 of 10 items passed, 0 s
    eco: before, setup 36.4 ps, hold 13.5 ps, 0 limit violations
    eco: nothing to repair
    SCAN SHIFT PASS: 9 chains, longest 837
    RESET CHECK PASS
    check_floorplan: 7 passed, 0 failed
    check_handoff: 8 passed, 0 failed

The outline goals read as follows in the sign-off report (``goals``)::

    die_width_um/min    182.95 (at least 182.95)
    die_width_um/max    182.95 (at most 182.96)
    die_height_um/min   114.48 (at least 114.47)
    die_height_um/max   114.48 (at most 114.48)
    die_area_um2/min    20944 (at least 20944)
    die_area_um2/max    20944 (at most 20944)

The run with ``--record`` took 5 min 0 s and gave ``SIGNOFF PASS mld_slice: 28 passed``, with the record
check not applicable because the run writes it. It rewrote ``runs/signoff.csv`` with the figures that
the file already held (setup +37.0 ps, hold +13.5 ps, cell area 5,707.3 um2, power 49.091 mW), so the
file did not change.

Not run or not checked
----------------------

- The notch is not one of the locked goals. The floorplan check of the routed layout holds it
  (``check_floorplan``, item notch).
- The design rule deck ran on 46 of the die's 228 windows, as in every whole run.
