# START
# Release 2.0's final database, read without constraints. The edit uses spare cells only: no cell is
# added, removed, moved or resized, and fill, decaps and ties stay where they are.
set results $::env(RESULTS_DIR)
file mkdir $results
file delete -force $results/0_start.odb
file link -symbolic $results/0_start.odb [file normalize $::env(ECO_START).odb]
set from_stage 0_start
set with_corners 1
set without_constraints 1
source $::env(FLOW_SCRIPTS)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco21_

# LOOKUP
proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || $inst eq ""} { error "eco: no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || $net eq ""} { error "eco: [$inst getName]/$pin is not connected" }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco: net [$net getName] has no driver"
}

proc expect_master {inst pattern} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        error "eco: [$inst getName] is [[$inst getMaster] getName], not $pattern"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

# EDITS
# A pin that moves from one net to another counts both nets as touched.
set touched {}

proc touch {net} {
    global touched
    if {[$net isSpecial]} { error "eco: [$net getName] is a supply net" }
    dict set touched [$net getName] $net
}

proc hook {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { error "eco: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL" && $old ne ""} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# The free spare of a kind nearest to a point: its output drives nothing yet.
proc free_spare {kind at} {
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_*_${kind}_* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ne ""} continue
        set distance [distance_um [centre $inst] $at]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no free spare $kind" }
    return $best
}

# RING ACKNOWLEDGE
# The acknowledge takes the synchronized request alone. The synchronizer's output is inverted, so a
# spare inverter between it and the acknowledge's D makes the change. The gates of release 2.0's hold
# stay in place and drive nothing, and so does the flop fs_flush, which stays on its scan chain.
set acknowledge [inst_named {u_ring.fs_acknowledge$_DFF_P_}]
set request_sync [inst_named {u_ring.u_fs_close_sync.stage2$_DFF_P_}]
set flush [inst_named {u_ring.fs_flush$_DFF_P_}]
expect_master $acknowledge SDFH*
expect_master $request_sync DFFHQN*
set request_n [pin_net $request_sync QN]
set old_d [pin_net $acknowledge D]

# Release 2.0's acknowledge logic, checked against its form there.
set hold_inverter [[driver_of $old_d] getInst]
expect_master $hold_inverter INV*
set hold_gate [[driver_of [pin_net $hold_inverter A]] getInst]
expect_master $hold_gate AND3*
set hold_inputs {}
foreach pin {A B C} { lappend hold_inputs [[pin_net $hold_gate $pin] getName] }
if {[lsearch -exact $hold_inputs [$request_n getName]] < 0 ||
    [lsearch -exact $hold_inputs [[pin_net $flush QN] getName]] < 0} {
    error "eco: [$hold_gate getName] is not release 2.0's acknowledge logic ($hold_inputs)"
}

set midpoint [list [expr {([lindex [centre $acknowledge] 0] + [lindex [centre $request_sync] 0]) / 2}] \
                   [expr {([lindex [centre $acknowledge] 1] + [lindex [centre $request_sync] 1]) / 2}]]
set spare [free_spare INVx2 $midpoint]
set tie [pin_net $spare A]
if {![string match TIELO* [[[[driver_of $tie] getInst] getMaster] getName]]} {
    error "eco: [$spare getName]/A is not tied low"
}

# Spares and their ties are dont_touch against repair, which the edit lifts on the one spare for its own
# connections and then puts back.
set request [odb::dbNet_create $block ${prefix}fs_request_seen]
$spare setDoNotTouch 0
foreach net [list $tie $request_n $old_d] { $net setDoNotTouch 0 }
hook $spare A $request_n
hook $spare Y $request
hook $acknowledge D $request
$spare setDoNotTouch 1

set report [open $reports/eco_spares.rpt w]
lassign [centre $spare] spare_x spare_y
puts $report "spare [$spare getName] [[$spare getMaster] getName] at [format {%.3f %.3f} [expr {$spare_x / double($dbu)}] [expr {$spare_y / double($dbu)}]] um"
puts $report "  A from [$request_sync getName]/QN, [format %.2f [distance_um [centre $spare] [centre $request_sync]]] um"
puts $report "  Y to [$acknowledge getName]/D, [format %.2f [distance_um [centre $spare] [centre $acknowledge]]] um"
set tied 0
foreach iterm [$tie getITerms] { if {[$iterm isInputSignal]} { incr tied } }
puts $report "  tie [$tie getName] keeps $tied inputs"
puts $report "left driving nothing: [$hold_inverter getName] [$hold_gate getName] [$flush getName]"
close $report
puts "eco: [$spare getName] joins [$request_sync getName]/QN to [$acknowledge getName]/D"

# WIRES OF THE TOUCHED NETS
# Their old wires go.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
set report [open $reports/eco_nets.rpt w]
foreach name [lsort [dict keys $touched]] { puts $report $name }
close $report

# HELD NETS
# The router moves neighbouring wires to make room, whatever their wire type, so for the routing every
# other net becomes a supply-like net: its shapes are copied as fixed special wires, and its own wire is
# detached and kept. After routing the copies go and every wire is attached again as it was.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        lappend held [list $net "" ""]
        $net setSpecial
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via ne "NULL" && $via ne ""} {
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special]
}
puts "eco: [llength $held] nets held"

# ROUTE
# The touched nets are short and local, so they keep to M2 and M3. Pins on M1 are reached by vias.
set_routing_layers -signal M2-M3
global_route -allow_congestion
detailed_route -bottom_routing_layer M2 -top_routing_layer M3 -droute_end_iter 32 \
    -output_drc $reports/eco_route_drc.rpt -verbose 1

# RELEASE
foreach entry $held {
    lassign $entry net wire special
    if {$special ne ""} { odb::dbSWire_destroy $special }
    $net clearSpecial
    if {$wire ne ""} { $wire attach $net }
}
write_db $results/eco_routed.odb
write_def $results/eco_routed.def
