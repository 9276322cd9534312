# OUTLINE
# The rule of the frozen outline applied to release 6.1's netlist: a 1.6:1 rectangle with its north-east
# quarter notched, sized so that cells, taps and SRAMs fill 53% of the L-shaped core. The cells, taps and
# SRAMs give 53.0% on 192 rows of the notch's height, against 53.6% on 191, which release 6.0's smaller
# netlist took. The notch corner is a whole number of sites and rows, and the die is twice that.
set die_outline {165.888 103.680 82.944 51.840}
set pin_table pins_compact.tcl

# SRAM PLACES
# Stage 2 at the west end of the south-east leg, under the notch's corner, where a VDD bump stands over
# it: in the middle of the leg, as in the frozen outline, its 12.7 mW at 0.800 ns came through the
# straps from that bump and the east end of the leg dropped 5.1% (run r40). Stage 1 keeps its 15 um
# strip off the notch.
set stage2_sram_x 82.944

# POWER GRID
# The L holds four bumps of each rail against six, and the same power comes through them, so the mesh
# takes half again the metal of the frozen outline's: straps at 8.1 um (thirty rows) in place of 10.8,
# and on M8 and M9 at the layers' widest, 2.0 um.
set mesh_pitch 8.1
set mesh_width 2.0

# REGIONS
# The unfenced placement of the compact outline splits level 1 between the two quarters of the west leg
# (51.5% south-west), puts level 2 about the stage-2 pair and the bias unit (49.1% south-west, 35.6%
# south-east) and level 3 in the south-east corner (98.7%), and the table follows it (run r40).
set region_table {
    level1 {south-west 0.45}
    level2 {south-west 0.40}
    level3 {south-east 0.90}
}

# DECOUPLING
# About half of the 5,345 um2 left free after the repairs of the global-route stage, at 16.9 fF/um2.
set decap_target 45000
