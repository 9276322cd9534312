source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# AREA TO PLACE
# Flip-flops count at the size of their scan twin, since the swap follows this stage.
# Synchronizer flops stay plain.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_(L|SL)$} $name -> drive vt] && ![is_synchronizer $inst]} {
        set master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: cells %.1f um2 (scan twins counted), macros %.1f um2" $cell_area $macro_area]

# OUTLINE
# The die is a 1.6:1 rectangle whose north-east quarter is cut away for the neighbouring decoder. The
# released macro's size was fixed at RTL freeze, and the compact derivative's follows from the same rule
# for the present netlist. The core is the die's L inset by one margin all round, and utilization counts
# over the L alone.
set margin $core_margin

# SRAM PLACES
# Each pair stands upright, back to back, so that each SRAM's pin edge faces open rows: the west one
# faces west and the east one east. The pins are on M4 and are reached along M4 tracks, which run
# east and west, so the SRAMs are never turned on their side. Stage 1 sits in the south-east corner of
# the north-west region, 15 um off the notch, so that its east SRAM faces a strip of rows that also takes
# the level-1 outputs and leads down to level 2. Stage 2 stands on the south edge in the middle of the
# south-east region, between level 2 on its west and level 3 and the east ports on its east.
proc sram_pair {stage} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match "${stage}.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 2} {
        error "floorplan: expected two SRAMs under $stage, found [llength $found]"
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Move a placed SRAM down so that the centres of its signal pins stand on the M4 tracks that reach them.
proc align_pins {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        break
    }
    lassign [$inst getOrigin] ox oy
    $inst setPlacementStatus PLACED
    set pitch [expr {round(0.048 * $dbu)}]
    set offset [expr {round(0.012 * $dbu)}]
    $inst setOrigin $ox [expr {$oy - ($y - $offset) % $pitch}]
}

proc lay_out {} {
    global site_width row_height margin platform sram_strip tap_distance stage2_sram_x die_outline
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]

    lassign $die_outline die_width die_height notch_x notch_y
    set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
    set m $margin
    set core [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$notch_y - $m}] \
        [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$die_height - $m}] \
        $m [expr {$die_height - $m}]]
    initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
    source $platform/openRoad/make_tracks.tcl

    set sram_width 16.72
    lassign [sram_pair u_stage1] stage1_west stage1_east
    lassign [sram_pair u_stage2] stage2_west stage2_east
    foreach inst [list $stage1_west $stage1_east $stage2_west $stage2_east] {
        $inst setPlacementStatus NONE
    }
    set x [expr {$notch_x - $m - $sram_strip - 2 * $sram_width}]
    set y [expr {$notch_y - $m}]
    place_macro -macro_name [$stage1_west getName] -location [list $x $y] -orientation R0
    place_macro -macro_name [$stage1_east getName] -location [list [expr {$x + $sram_width}] $y] -orientation MY
    set x $stage2_sram_x
    place_macro -macro_name [$stage2_west getName] -location [list $x $m] -orientation R0
    place_macro -macro_name [$stage2_east getName] -location [list [expr {$x + $sram_width}] $m] -orientation MY
    foreach inst [list $stage1_west $stage1_east $stage2_west $stage2_east] {
        align_pins $inst
        $inst setPlacementStatus FIRM
    }

    # Rows keep two um from the SRAMs' sides and one from their ends.
    tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
        -halo_width_x 2.16 -halo_width_y 1.08

    set tap_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match TAPCELL* [$master getName]]} {
            set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    return [list $die_width $die_height $notch_x $notch_y $tap_area]
}

proc l_core_exact {} {
    upvar #0 die_outline outline margin m
    lassign $outline width height notch_x notch_y
    expr {($width - 2 * $m) * ($notch_y - 2 * $m) + ($notch_x - 2 * $m) * ($height - $notch_y)}
}

set fixed_area [expr {$cell_area + $macro_area}]
lassign [lay_out] die_width die_height notch_x notch_y tap_area
set core_area [l_core_exact]
puts [format "floorplan: die %.3f x %.3f um, notch from (%.3f, %.3f), L core %.1f um2, taps %.1f um2,\
 utilization %.2f%%" $die_width $die_height $notch_x $notch_y $core_area $tap_area \
    [expr {100 * ($fixed_area + $tap_area) / $core_area}]]

# HOLD BUFFER ROOM
# A soft blockage in front of each SRAM's pin edge keeps the global placer out, so that the hold buffers
# that the SRAM inputs need later still find sites near the pins. Partial blockages would cover taps,
# which the legality check refuses.
foreach inst [concat [sram_pair u_stage1] [sram_pair u_stage2]] {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "R0"} {
        create_blockage -region [list [expr {$x0 - $hold_band}] $y0 $x0 $y1] -soft
    } else {
        create_blockage -region [list $x1 $y0 [expr {$x1 + $hold_band}] $y1] -soft
    }
}

# SPARE CELLS
# Clusters of unused cells for later metal-only changes, spread on a grid over both legs of the L. Each
# leg is cut into cells of the grid no larger than spare_pitch on a side, and a cluster stands at the
# middle of each, so every point of the core is within half a diagonal of one. A cluster takes its
# cells row by row from the row nearest its middle, on free sites, and is then fixed, so that no
# placer moves it. Inputs, clocks too, are tied low by the cluster's own tie cells, outputs are left
# open, and no cluster joins a scan chain.
proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} { return $row }
    }
    return ""
}

# Sites taken in the row at y, as a sorted list of x ranges, by cells and by the hold bands.
proc taken_in_row {y height} {
    set taken {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        if {[$box yMin] < $y + $height && [$box yMax] > $y} { lappend taken [list [$box xMin] [$box xMax]] }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box yMin] < $y + $height && [$box yMax] > $y} { lappend taken [list [$box xMin] [$box xMax]] }
    }
    lsort -integer -index 0 $taken
}

proc place_in_rows {insts centre_x centre_y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [expr {round(0.054 * $dbu)}]
    set height [expr {round(0.270 * $dbu)}]
    set core [$block getCoreArea]
    set base [expr {[$core yMin] + (($centre_y - [$core yMin]) / $height) * $height}]
    set pending $insts
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
        if {![llength $pending]} break
        set y [expr {$base + $step * $height}]
        set row [row_at $centre_x $y]
        if {$row eq ""} continue
        set row_box [$row getBBox]
        set taken [taken_in_row $y $height]
        set width 0
        foreach inst $pending { incr width [[$inst getMaster] getWidth] }
        set x [expr {max([$row_box xMin], $centre_x - $width / 2)}]
        set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site - 1) / $site) * $site}]
        set left {}
        foreach inst $pending {
            set cell_width [[$inst getMaster] getWidth]
            set placed 0
            while {$x + $cell_width <= [$row_box xMax] && $x < $centre_x + 6 * $dbu} {
                set clash ""
                foreach range $taken {
                    lassign $range x0 x1
                    if {$x0 < $x + $cell_width && $x1 > $x} { set clash $x1; break }
                }
                if {$clash eq ""} {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x $y
                    $inst setPlacementStatus FIRM
                    lappend taken [list $x [expr {$x + $cell_width}]]
                    incr x $cell_width
                    set placed 1
                    break
                }
                set x [expr {[$row_box xMin] + (($clash - [$row_box xMin] + $site - 1) / $site) * $site}]
            }
            if {!$placed} { lappend left $inst }
        }
        set pending $left
    }
    if {[llength $pending]} { error "floorplan: no room for [llength $pending] spare cells near ($centre_x, $centre_y)" }
}

proc in_core {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax]} { return 1 }
    }
    return 0
}

proc add_spare_cluster {index centre_x centre_y} {
    global spare_cells spare_tie_fanout hold_band
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # A middle that falls on an SRAM pair or its hold bands moves to the nearest side of the pair that
    # lies in the core.
    set clear [expr {round(($hold_band + 1.0) * $dbu)}]
    set step [expr {2 * $dbu}]
    foreach pair {u_stage1 u_stage2} {
        lassign [sram_pair $pair] west east
        set x0 [expr {[[$west getBBox] xMin] - $clear}]
        set x1 [expr {[[$east getBBox] xMax] + $clear}]
        set y0 [expr {[[$west getBBox] yMin] - $clear}]
        set y1 [expr {[[$west getBBox] yMax] + $clear}]
        if {$centre_x <= $x0 || $centre_x >= $x1 || $centre_y <= $y0 || $centre_y >= $y1} continue
        set best ""
        foreach point [list [list [expr {$x0 - $step}] $centre_y] [list [expr {$x1 + $step}] $centre_y] \
                           [list $centre_x [expr {$y0 - $step}]] [list $centre_x [expr {$y1 + $step}]]] {
            lassign $point x y
            if {![in_core $x $y]} continue
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
        }
        lassign $best distance centre_x centre_y
    }

    set db [ord::get_db]
    set prefix [format "spare_%02d" $index]
    set cells {}
    set inputs {}
    foreach {cell count} $spare_cells {
        set master [$db findMaster ${cell}_ASAP7_75t_L]
        if {$master eq "NULL"} { error "floorplan: no master ${cell}_ASAP7_75t_L" }
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master ${prefix}_${cell}_$n]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
        }
    }
    set ties {}
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
    for {set n 0} {$n * $spare_tie_fanout < [llength $inputs]} {incr n} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$n]
        set net [odb::dbNet_create $block ${prefix}_low_$n]
        [$tie findITerm L] connect $net
        foreach iterm [lrange $inputs [expr {$n * $spare_tie_fanout}] [expr {($n + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend ties $tie
    }
    # Repair would size the spares and give every tied input a tie of its own.
    foreach inst [concat $ties $cells] { $inst setDoNotTouch 1 }
    place_in_rows [concat $ties $cells] $centre_x $centre_y
    return [expr {[llength $cells] + [llength $ties]}]
}

# Clusters over the west leg, then the south-east leg.
set spare_count 0
set clusters 0
foreach leg [list [list $margin $margin [expr {$notch_x}] [expr {$die_height - $margin}]] \
                 [list $notch_x $margin [expr {$die_width - $margin}] [expr {$notch_y - $margin}]]] {
    lassign $leg x0 y0 x1 y1
    set columns [expr {int(ceil(($x1 - $x0) / $spare_pitch))}]
    set rows [expr {int(ceil(($y1 - $y0) / $spare_pitch))}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
            set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
            incr spare_count [add_spare_cluster $clusters [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
            incr clusters
        }
    }
}
puts "floorplan: $clusters spare clusters, $spare_count cells with their ties"

# NOTCH
# The notch lies outside the die polygon and holds no rows. Each metal layer also gets an obstruction
# over it, so that no tool draws a wire or strap there. The obstructions stand 0.1 um off the L's edges,
# clear of the pins on the notch edges.
set tech [ord::get_db_tech]
set gap [expr {round(0.1 * $dbu)}]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer \
        [expr {round($notch_x * $dbu) + $gap}] [expr {round($notch_y * $dbu) + $gap}] \
        [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7

# PINS
# The pins are frozen with the abstract. Release 1.0 placed them by rule: vertical edges on M4 and
# horizontal ones on M5, each interface on its edge, the notch pins set back from the notch by 0.1 um,
# and the clock on the south edge at the notch's x. The table repeats release 1.1's pins exactly, so
# that a new layout keeps its abstract. The compact derivative's table moves each pin to the same edge
# of its outline, in the same order.
source [file dirname [info script]]/$pin_table

save_stage 2_floorplan
