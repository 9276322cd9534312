set from_stage 7_place
set with_corners 1
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires are estimated as M5, on which the tree's upper levels run, in place of the platform's
# average of 51 ohm/um.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well before the registers. Their
# clock pins leave the port net here and join the register tree once it stands.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
}

# CLOCK ROOT
# The root buffer of clk is placed just inside the L at the inner corner of the core, where the trunk from
# the south pin ends. The port net is set dont_touch, or the tree builder adds a buffer of its own at the
# pin and drives the trunk from there.
lassign [notch_box] notch_x notch_y
set margin [expr {round($core_margin * $dbu)}]
set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set corner_x [expr {($notch_x - $margin) / double($dbu)}]
set corner_y [expr {($notch_y - $margin) / double($dbu)}]
set location [list [expr {$corner_x - [$root_master getWidth] / double($dbu)}] \
    [expr {$corner_y - [$root_master getHeight] / double($dbu)}]]
set clock_net [[$block findBTerm clk] getNet]
set root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$clock_net getName] -location $location \
    -buffer_name clk_root -net_name clk_trunk]
set root_inst [$block findInst [get_full_name $root]]

# Legalizing takes the root to a free site beside the corner. The rest of the placement is already legal
# and barely moves.
detailed_placement
$root_inst setPlacementStatus FIRM
set_dont_touch $root
set_dont_touch [get_nets [$clock_net getName]]
set box [$root_inst getBBox]
puts [format "cts: clk root %s at (%.3f, %.3f) um, %.2f um from the inner corner of the core" [$root_inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $corner_x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $corner_y)}]]

# CLOCK TREES
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_tree_buffers \
    -sink_clustering_buffer $clock_leaf_buffer {*}[tool_options clock_tree_synthesis]

set loads [llength [$clock_net getITerms]]
if {$loads != 1 || [[lindex [$clock_net getITerms] 0] getInst] ne $root_inst} {
    error "cts: the clk port drives $loads pins, not the root buffer alone"
}

# The trunk takes the rule of the tree's upper nets, which the builder left off the port net.
set trunk_rule [[[$root_inst findITerm Y] getNet] getNonDefaultRule]
if {$trunk_rule eq "NULL" || $trunk_rule eq ""} { error "cts: the net behind the clk root has no non-default rule" }
$clock_net setNonDefaultRule $trunk_rule
puts "cts: clk trunk routed by rule [$trunk_rule getName]"

# TIMING ON THE TREE
# The port budgets count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each SRAM is clocked sram_clock_lead ahead of the registers' mean arrival at the slow corner, because
# its 50 ps hold time binds its inputs while its read and write paths have hundreds of ps to spare. The
# tap is a buffer on an ungated net of clk, placed beside that net's driver so that the wire to the SRAM
# loads the buffer and not the tree, or beside the SRAM's pin. The net, the buffer and its place are chosen
# by trial, from the nets whose driver arrives early enough, as the one that lands nearest the target.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no arrival of clk at $pin"
    }
    expr {($early + $late) / 2}
}

set register_arrival [mean_clock_arrival clk slow]
set sram_target [expr {$register_arrival - $sram_clock_lead}]
puts [format "cts: mean register arrival of clk %.1f ps, SRAM target %.1f ps" $register_arrival $sram_target]

set taps {}
foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {![ungated_clk $net]} continue
    set arrival [clock_arrival [[$driver getInst] getName]/Y]
    if {$arrival < $sram_target - 10.0} { lappend taps [list $net $driver $arrival] }
}
puts "cts: [llength $taps] ungated nets of clk arrive early enough to tap"

proc try_tap {pin tap cell place} {
    global block dbu
    lassign $tap net driver
    lassign [pin_centre [expr {$place eq "driver" ? $driver : $pin}]] x y
    $pin connect $net
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list [[$pin getInst] getName]/clk] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_clock_tap -net_name sram_clock_tap]
    estimate_parasitics -placement
    list [$block findInst [get_full_name $buffer]] [clock_arrival [[$pin getInst] getName]/clk]
}

proc drop_tap {pin buffer} {
    set net [[$buffer findITerm Y] getNet]
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

set tap_cells {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L}

proc place_tap {pin target} {
    global taps tap_cells dbu
    lassign [pin_centre $pin] px py
    # The nearest taps by wire come first, and six of them are tried with each buffer.
    set ranked [lsort -real -index 0 [lmap tap $taps {
        lassign [pin_centre [lindex $tap 1]] x y
        list [expr {abs($x - $px) + abs($y - $py)}] {*}$tap
    }]]
    set best ""
    foreach entry [lrange $ranked 0 5] {
        set tap [lrange $entry 1 end]
        foreach cell $tap_cells {
            foreach place {driver pin} {
                lassign [try_tap $pin $tap $cell $place] buffer arrival
                puts [format "cts: trial %s/clk from %s (%.1f ps, %.1f um) by %s at the %s: %.1f ps" \
                    [[$pin getInst] getName] [[lindex $tap 0] getName] [lindex $tap 2] \
                    [expr {[lindex $entry 0] / double($dbu)}] $cell $place $arrival]
                set error [expr {abs($arrival - $target)}]
                if {$best eq "" || $error < [lindex $best 0]} {
                    set best [list $error $tap $cell $place $arrival [lindex $entry 0]]
                }
                drop_tap $pin $buffer
            }
        }
    }
    lassign $best error tap cell place arrival distance
    lassign [try_tap $pin $tap $cell $place] buffer arrival
    puts [format "cts: %s/clk tapped from %s by %s at the %s, %.1f um away, at %.1f ps (target %.1f ps)" \
        [[$pin getInst] getName] [[lindex $tap 0] getName] $cell $place [expr {$distance / double($dbu)}] \
        $arrival $target]
    return $buffer
}

# A tap on one of the tree's own nets loads it a little and moves the registers' mean, so the taps are
# placed again against the new mean until every lead lies in its window. Which nets are tapped moves the
# mean by up to 15 ps, and a target set from the last mean alone can swing between two sets of taps, so
# each round moves the target half way.
set tap_buffers {}
for {set round 1} {$round <= 6} {incr round} {
    foreach pin $sram_clock_pins buffer $tap_buffers {
        if {$buffer ne ""} { drop_tap $pin $buffer }
    }
    set tap_buffers [lmap pin $sram_clock_pins { place_tap $pin $sram_target }]
    estimate_parasitics -placement
    set register_arrival [mean_clock_arrival clk slow]
    set worst 0
    foreach pin $sram_clock_pins {
        set name [[$pin getInst] getName]/clk
        set lead [expr {$register_arrival - [clock_arrival $name]}]
        puts [format "cts: round %d, %s leads the mean register arrival of %.1f ps by %.1f ps" $round $name \
            $register_arrival $lead]
        set worst [expr {max($worst, abs($lead - $sram_clock_lead))}]
    }
    if {$worst <= $sram_clock_window} break
    set sram_target [expr {($sram_target + $register_arrival - $sram_clock_lead) / 2}]
}
if {$worst > $sram_clock_window} {
    error [format "cts: an SRAM clock lies %.1f ps from its lead of %.0f ps" $worst $sram_clock_lead]
}
foreach buffer $tap_buffers { set_dont_touch [get_cells [$buffer getName]] }

report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 >> $reports/cts_skew.rpt

repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin

# LEGALIZE
detailed_placement
improve_placement
estimate_parasitics -placement

# CHECKS
check_constrained
check_stall_copies $stall_reach
check_notch [notch_box]
global_connect
check_supplies
check_legal

# REPORTS
report_clock_skew -digits 1 >> $reports/cts_skew.rpt
report_design_area > $reports/cts_area.rpt
report_cell_usage > $reports/cts_cells.rpt
report_stage_timing cts

save_stage 8_cts
