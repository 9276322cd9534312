# TIMING CONSTRAINTS
proc check_constrained {} {
    with_output_to_variable setup_log { check_setup -verbose }
    puts -nonewline $setup_log
    if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $setup_log -> verb count] && $count > 0} {
        error "check: $count unconstrained endpoints"
    }
    # The spare flops' clocks are tied low, and they are the only register pins without a clock.
    if {[regexp {There (is|are) ([0-9]+) unclocked register/latch pins?\.\n((?:  \S+\n)*)} $setup_log -> verb count pins]} {
        foreach pin [split [string trim $pins] "\n"] {
            if {![string match spare_*/CLK [string trim $pin]]} { error "check: register pin [string trim $pin] has no clock" }
        }
    }
}

# MACROS AND NOTCH
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            error "check: macro $name is not placed"
        }
        set box [$inst getBBox]
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid} { error "check: macro $name is off the manufacturing grid" }
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "check: macro $name leaves the die"
        }
        foreach other $macros {
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
                [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                error "check: macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    return [llength $macros]
}

# The notch is the part of the die's bounding box that its polygon leaves out: the box from the
# polygon's one inner corner to the far corner.
proc notch_box {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        if {$x ni [list [$die xMin] [$die xMax]] && $y ni [list [$die yMin] [$die yMax]]} {
            return [list $x $y [$die xMax] [$die yMax]]
        }
    }
    error "check: the die has no notch"
}

proc check_notch {notch} {
    lassign $notch x0 y0 x1 y1
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            error "check: [$inst getName] lies in the notch"
        }
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                    error "check: pin [$bterm getName] lies in the notch"
                }
            }
        }
    }
}

# SUPPLIES
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
                if {$open < 10} {
                    puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
                incr open
            }
        }
    }
    if {$open} { error "check: $open supply pins are unconnected" }
    foreach net {VDD VSS} {
        if {[catch { check_power_grid -net $net } message]} {
            error "check: the grid of $net is broken: $message"
        }
    }
}

# PLACEMENT
proc check_legal {} {
    if {[catch { check_placement -verbose } message]} {
        error "check: placement is not legal: $message"
    }
}

# TIMING BY CORNER
proc report_stage_timing {stage} {
    set out $::reports/${stage}_timing.rpt
    report_worst_slack -max -digits 1 > $out
    report_tns -max -digits 1 >> $out
    report_worst_slack -min -digits 1 >> $out
    report_tns -min -digits 1 >> $out
    foreach corner {slow fast} {
        report_checks -path_delay max -corner $corner -group_path_count 10 -format end >> $out
        report_checks -path_delay min -corner $corner -group_path_count 10 -format end >> $out
    }
    report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $out
    report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1 >> $out
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_drv.rpt
}

# STALL COPIES
# Every copy of the stall register must stay on the ungated clock, fed from the port, and beside the
# port's pin. The way back from a clock pin reaches the port through tree buffers alone.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc ungated_clk {net} {
    set port_net [[[ord::get_db_block] findBTerm clk] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $port_net} { return 1 }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc check_stall_copies {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port [$block findBTerm stall]
    set box [[lindex [$port getBPins] 0] getBBox]
    set copies {}
    set nets [list [$port getNet]]
    for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
                    if {$inst ni $copies} { lappend copies $inst }
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "SIGNAL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
    }
    if {[llength $copies] != 4} { error "check: [llength $copies] stall copies behind the stall port, not 4" }
    foreach inst $copies {
        if {![ungated_clk [[$inst findITerm CLK] getNet]]} { error "check: stall copy [$inst getName] is gated" }
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}]
        if {$distance > $reach} {
            error [format "check: stall copy %s stands %.1f um from the stall pin" [$inst getName] $distance]
        }
        puts [format "check: stall copy %s ungated, %.1f um from the stall pin" [$inst getName] $distance]
    }
}
