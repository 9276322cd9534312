# OUTLINE
# The rule of the frozen outline applied to release 5.0's netlist: a 1.6:1 rectangle with its north-east
# quarter notched, sized so that cells, taps and SRAMs fill 53% of the L-shaped core. 3,626.1 um2 of
# cells (scan twins counted), 2,809.0 um2 of SRAMs and about 52 um2 of taps give 53.2% on 191 rows of
# the notch's height, against 52.7% on 192. The notch corner is a whole number of sites and rows, and the
# die is twice that.
set die_outline {165.024 103.140 82.512 51.570}
set pin_table pins_compact.tcl

# SRAM PLACES
# Stage 2 in the middle of the south-east leg, as in the frozen outline: (82.512 + 163.944) / 2 less
# one SRAM's width. Stage 1 keeps its 15 um strip off the notch.
set stage2_sram_x 106.508

# POWER GRID
# The same bumps feed 22% more power for each um2 of die (20,944 over 17,021 um2), so the mesh's straps
# come closer by at least that much: 10.8 um / 1.22 = 8.9 um, taken down to 8.1 um, thirty rows.
set mesh_pitch 8.1

# REGIONS
# The unfenced placement of the compact outline puts level 1 in the west leg, level 2 mostly in the
# south-west beside the bias unit and level 3 wholly in the south-east between the stage-2 pair and the
# east pins (run r40), and the table follows it.
set region_table {
    level1 {south-west 0.50}
    level2 {south-west 0.50}
    level3 {south-east 0.90}
}

# DECOUPLING
# About half of the 5,345 um2 left free after the repairs of the global-route stage, at 16.9 fF/um2.
set decap_target 45000
