# FLOORPLAN
set utilization 0.53        ;# standard cells, taps and SRAMs over the L-shaped core
set aspect 1.6              ;# of the die before the notch is cut away
set core_margin 1.08        ;# four rows, twenty sites
set tap_distance 25
set sram_strip 15.0         ;# rows between stage 1 and the notch
set hold_band 4.0           ;# kept free in front of each SRAM's pins
set notch_setback 0.1       ;# of the pins on the notch edges

# PLACEMENT
set place_density 0.60
set stall_reach 15.0        ;# um from the stall pin to each stall copy

# CLOCK TREE
set clock_sink_slew 50      ;# ps at the slow corner, for 60 ps at the typical one
set clock_max_skew 25       ;# ps, under the 30 ps that port registers may spread
set sram_clock_lead 80      ;# ps of the SRAM clock ahead of the registers' mean, at the slow corner
set sram_clock_window 12    ;# ps either side of that target

# REPAIR
set setup_margin 10         ;# ps
set hold_margin 15          ;# ps, at both corners

# ROUTING
set route_adjustment 0.25   ;# of M2 to M7, as in the congestion trial of placement

# ECO
set eco_hold_margin 0       ;# ps, on sign-off's own parasitics
