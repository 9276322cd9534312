# OUTLINE
# The released macro keeps the outline frozen at RTL freeze. The compact derivative lays out the same
# netlist in the outline that the same rule gives it, with the settings of flow/compact.tcl.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "frozen"}]

# FLOORPLAN
set frozen_outline {182.952 114.480 91.476 57.240}  ;# die width and height, notch corner, in um
set die_outline $frozen_outline
set pin_table pins.tcl
set core_margin 1.08        ;# four rows, twenty sites
set tap_distance 25
set sram_strip 15.0         ;# rows between stage 1 and the notch
set hold_band 4.0           ;# kept free in front of each SRAM's pins

# SPARE CELLS
set spare_pitch 30.0        ;# um, largest side of the grid cell that each cluster serves
set spare_cells {INVx2 2 BUFx4 1 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 AO22x1 1 XOR2x1 1 SDFHx1 2}
set spare_tie_fanout 12     ;# inputs on each tie cell

# REGIONS
# Fences for the lanes of each level during global placement, in um of the core (x0 y0 x1 y1), and the
# registers that seed them. The layout of record places without fences, since the trials of flow/trials
# placed shorter without them; a trial sets its own.
set unit_patterns {
    level1 {{^g_lane\[\d+\]\.u_level1\.} {^u_bias\.u_level1_builder\.}}
    level2 {{^g_lane\[\d+\]\.u_level2\.} {^u_bias\.u_level2_builder\.} {^(stage1_sample|stage1_scale|carry_sample|carry_scale)\[}}
    level3 {{^g_lane\[\d+\]\.u_level3\.} {^u_bias\.u_level3_builder\.} {^(stage2_sample|stage2_level1_bits)\[}}
}
set unit_regions {}

# REGION TABLE
# The region of each level's registers in the placed design and the least share of them that must stand
# there, as the Floorplan section of the specification gives them. The regions are the three quarters of
# the die that make the L.
# The unfenced placement takes most of level 1 into the emptier south-west: with the level-1 lanes
# fenced in the north-west the global route was 15% longer and the logic 0.3 mW higher at line rate
# (trial g50b, run r37), so the table follows the unfenced placement. Release 6.1's netlist places
# level 3 whole in the south-east beside the stage-2 pair and splits level 2 between the southern
# quarters (run r42).
set region_table {
    level1 {south-west 0.85}
    level2 {south-east 0.45}
    level3 {south-east 0.95}
}
set stage2_sram_x 119.954   ;# west edge of the stage-2 pair, which stands in the middle of the south-east leg

# PLACEMENT
set place_density 0.60
set stall_reach 15.0        ;# um from the stall pin to each stall copy

# CLOCK TREE
set clock_sink_slew 50      ;# ps at the slow corner, for 60 ps at the typical one
set clock_leaf_slew 45      ;# ps that the leaves aim at, in place of the libraries' 32 ps (run r35)
set clock_max_skew 25       ;# ps, under the 30 ps that port registers may spread
set clock_tree_buffers {BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_leaf_buffer BUFx12_ASAP7_75t_L
set sram_clock_lead 80      ;# ps of the SRAM clock ahead of the registers' mean, at the slow corner
set sram_clock_window 12    ;# ps either side of that target

# REPAIR
set setup_margin 0          ;# ps, since routing gained 7 ps or more on every layout at 0.800 ns (run r35)
set hold_margin 10          ;# ps, at both corners
set routed_hold_margin 10   ;# ps on the extracted wires of the routed layout
set routed_hold_setup_reserve 30  ;# ps of setup that an endpoint keeps before it takes a hold buffer

# DECOUPLING
# Capacitance of each decap cell between the rails, in fF (make decap-capacitance), and the total to
# place, as the Decoupling section of the specification derives them.
set decap_cells {DECAPx10_ASAP7_75t_L 5.420 DECAPx6_ASAP7_75t_L 3.284 DECAPx4_ASAP7_75t_L 2.215
    DECAPx2_ASAP7_75t_L 1.146 DECAPx1_ASAP7_75t_L 0.566}
set decap_target 50000

# ROUTING
set route_adjustment 0.25   ;# of M2 to M7, as in the congestion trial of placement

# ECO
set eco_hold_margin 0       ;# ps, on sign-off's own parasitics

# POWER GRID
set mesh_pitch 10.8         ;# um, straps of each rail on M7 to M9
set mesh_width 1.6          ;# um, straps on M8 and M9

if {$outline eq "compact"} {
    source [file dirname [info script]]/compact.tcl
} elseif {$outline ne "frozen"} {
    error "unknown outline $outline: set OUTLINE to frozen or compact"
}
