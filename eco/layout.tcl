# START
# The routed database of release 1.0 is read without constraints, because the patched constraints name
# cells that only this script creates.
set results $::env(RESULTS_DIR)
file mkdir $results
file delete -force $results/0_start.odb
file link -symbolic $results/0_start.odb [file normalize $::env(ECO_START).odb]
set from_stage 0_start
set with_corners 1
set without_constraints 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set final $::env(ECO_FINAL)
file mkdir $final
set prefix eco11_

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

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

# The output of the buffer that each input port drives.
proc port_buffer_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [master_of [lindex $loads 0]]]} {
        error "eco: port $port does not drive a single buffer"
    }
    return [pin_net [[lindex $loads 0] getInst] Y]
}

# The driver of a register's D input, through the hold buffers that the flow put on it.
proc d_logic {register} {
    set driver [driver_of [pin_net $register D]]
    while {[string match BUF* [master_of $driver]]} {
        set driver [driver_of [pin_net [$driver getInst] A]]
    }
    return [$driver getInst]
}

proc expect_master {inst pattern} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        error "eco: [$inst getName] is [[$inst getMaster] getName], not $pattern"
    }
}

# EDITS
# Every new cell is put where the logic it joins stands, and legalized onto free sites later. Pins are
# connected by name; a pin that is moved from one net to another counts both nets as touched.
set touched {}
set added {}

proc touch {net} {
    global touched
    if {[$net isSpecial]} return
    dict set touched [$net getName] $net
}

proc add_cell {master name at} {
    global block added
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL" || $cell eq ""} { error "eco: no master $master" }
    set inst [odb::dbInst_create $block $cell $name]
    if {$inst eq "NULL" || $inst eq ""} { error "eco: could not create $name" }
    lassign $at x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL" || $net eq ""} { error "eco: could not create net $name" }
    return $net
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

# A gate with its output on a new net of the same name. Inputs are given as pin and net pairs.
proc gate {master name at inputs {output Y}} {
    global prefix
    set inst [add_cell $master $prefix$name $at]
    foreach {pin net} $inputs { hook $inst $pin $net }
    set net [new_net ${prefix}net_$name]
    hook $inst $output $net
    return $net
}

proc flop {master name at clock data} {
    set inst [add_cell $master $name $at]
    hook $inst CLK $clock
    hook $inst D $data
    set net [new_net ${name}_QN]
    hook $inst QN $net
    return $inst
}

proc location {inst} {
    return [$inst getLocation]
}

# The clock leaf nearest to a point among the clock nets of the given registers.
proc nearest_clock {registers at} {
    lassign $at x y
    set best ""
    foreach name $registers {
        set net [pin_net [inst_named $name] CLK]
        lassign [[[driver_of $net] getInst] getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# FILL AND ROUTES
# Fill gives way to the new cells, and the global router keeps the routes of release 1.0 as they are.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# REGISTERS AND PORTS OF RELEASE 1.0
set fs_pending [inst_named {u_ctrl.fs_close$_DFF_P_}]
set stall_copy [inst_named {u_ctrl.stall_copy_l1$_SDFF_PP0_}]
set core_sync [inst_named {u_core_reset_sync.u_sync.stage2$_DFF_P_}]
set ring_sync [inst_named {u_ring_reset_sync.u_sync.stage2$_DFF_P_}]
set core_ring_sync [inst_named {u_core_reset_ring_sync.u_sync.stage2$_DFF_P_}]
set request_sync1 [inst_named {u_ring.u_fs_close_sync.stage1$_DFF_P_}]
set request_sync2 [inst_named {u_ring.u_fs_close_sync.stage2$_DFF_P_}]
set clamped [inst_named {u_ring.clamped$_DFF_P_}]
set refused [inst_named {u_ring.refused$_DFF_P_}]
set status0 [inst_named {u_ring.chain\[12\]\[0\]$_DFFE_PP_}]

set test_mode [port_buffer_net test_mode]
set rst_n [port_buffer_net rst_n]
set ring_rst_n [port_buffer_net ring_rst_n]
set ring_capture [port_buffer_net ring_capture]

# Gates of release 1.0 whose inputs change, each checked against the form it has there.
set pending_logic [d_logic $fs_pending]
expect_master $pending_logic AO32*
if {[driver_of [pin_net $pending_logic A3]] ne [driver_of [port_buffer_net smp_fs]]} {
    error "eco: [$pending_logic getName]/A3 is not the frame-start input"
}
set clamped_logic [d_logic $clamped]
expect_master $clamped_logic OAI22*
if {[pin_net $clamped_logic A1] ne [pin_net $clamped QN]} { error "eco: clamped feedback not on A1" }
set refused_logic [d_logic $refused]
expect_master $refused_logic AO32*
set refused_true [driver_of [pin_net $refused_logic B2]]
if {[master_of $refused_true] ni {INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L} ||
    [pin_net [$refused_true getInst] A] ne [pin_net $refused QN]} {
    error "eco: refused feedback not on B2"
}
set status0_logic ""
foreach iterm [[pin_net $request_sync2 QN] getITerms] {
    if {[$iterm isInputSignal]} { set status0_logic [$iterm getInst] }
}
expect_master $status0_logic OAI22*
if {[pin_net $status0_logic A1] ne [pin_net $request_sync2 QN]} { error "eco: status bit 0 not on A1" }
set request_input [[driver_of [pin_net $request_sync1 D]] getInst]
expect_master $request_input INV*
if {[pin_net $request_input A] ne [pin_net $fs_pending QN]} { error "eco: the synchronizer does not take fs_close" }

set core_at [location $fs_pending]
set ring_at [location $request_sync2]
set core_clock [nearest_clock {{u_ctrl.stall_copy_l1$_SDFF_PP0_} {u_ctrl.stall_copy_l2$_SDFF_PP0_}
    {u_ctrl.stall_copy_l3$_SDFF_PP0_} {u_ctrl.stall_copy_ctrl$_SDFF_PP0_} {u_handshake.acknowledge$_DFF_P_}
    {u_handshake.want$_DFFE_PP_} {u_core_reset_sync.u_sync.stage1$_DFF_P_}} $core_at]
if {![ungated_clk $core_clock]} { error "eco: [$core_clock getName] is gated" }
set ring_clock [pin_net $request_sync2 CLK]

# CORE SIDE
# The pending mark moves to the free clock, its new frame-start errors count only at transfers, and a
# send of errors clears it. After a core reset a clear is sent first. The request has no reset.
hook $fs_pending CLK $core_clock

set request [flop SDFHx1_ASAP7_75t_L {u_ctrl.fs_request$_DFF_P_} $core_at $core_clock [new_net ${prefix}net_request_d]]
set clear_pending [flop SDFHx1_ASAP7_75t_L {u_ctrl.fs_clear_pending$_DFF_P_} $core_at $core_clock \
    [new_net ${prefix}net_clear_pending_d]]
set clear [flop SDFHx1_ASAP7_75t_L {u_ctrl.fs_clear$_DFFE_PP_} $core_at $core_clock [new_net ${prefix}net_clear_d]]
set acknowledge1 [flop DFFHQNx2_ASAP7_75t_L {u_ctrl.u_fs_acknowledge_sync.stage1$_DFF_P_} $core_at $core_clock \
    [new_net ${prefix}net_acknowledge_d]]
set acknowledge2 [flop DFFHQNx1_ASAP7_75t_L {u_ctrl.u_fs_acknowledge_sync.stage2$_DFF_P_} $core_at $core_clock \
    [gate INVx1_ASAP7_75t_L acknowledge_stage1 $core_at [list A [pin_net $acknowledge1 QN]]]]

set test_mode_n [gate INVx1_ASAP7_75t_L test_mode_n $core_at [list A $test_mode]]
set core_run [gate AO22x1_ASAP7_75t_L core_run $core_at [list A1 $test_mode A2 $rst_n B1 $test_mode_n \
    B2 [gate INVx1_ASAP7_75t_L core_synced $core_at [list A [pin_net $core_sync QN]]]]]

set pending [gate INVx1_ASAP7_75t_L pending $core_at [list A [pin_net $fs_pending QN]]]
set clearing [gate INVx1_ASAP7_75t_L clearing $core_at [list A [pin_net $clear_pending QN]]]
set waiting [gate OR2x2_ASAP7_75t_L waiting $core_at [list A $pending B $clearing]]
set send [gate AND4x1_ASAP7_75t_L send $core_at [list A $waiting B [pin_net $request QN] \
    C [pin_net $acknowledge2 QN] D $core_run]]
set send_n [gate INVx1_ASAP7_75t_L send_n $core_at [list A $send]]

set errors_sent_n [gate NAND2x1_ASAP7_75t_L errors_sent_n $core_at [list A $send B [pin_net $clear_pending QN]]]
hook $pending_logic B1 [gate AND2x2_ASAP7_75t_L keep $core_at [list A $core_run B $errors_sent_n]]
hook $pending_logic A3 [gate AND2x2_ASAP7_75t_L transfer_fs $core_at [list A [pin_net $pending_logic A3] \
    B [pin_net $stall_copy QN]]]

set clear_pending_logic [add_cell OAI21x1_ASAP7_75t_L ${prefix}clear_pending_d $core_at]
hook $clear_pending_logic A1 [pin_net $clear_pending QN]
hook $clear_pending_logic A2 $send
hook $clear_pending_logic B $core_run
hook $clear_pending_logic Y [pin_net $clear_pending D]

set held [gate AND2x2_ASAP7_75t_L held $core_at [list \
    A [gate INVx1_ASAP7_75t_L request $core_at [list A [pin_net $request QN]]] B [pin_net $acknowledge2 QN]]]
set request_logic [add_cell OR2x2_ASAP7_75t_L ${prefix}request_d $core_at]
hook $request_logic A $send
hook $request_logic B $held
hook $request_logic Y [pin_net $request D]

set clear_logic [add_cell AO22x1_ASAP7_75t_L ${prefix}clear_d $core_at]
hook $clear_logic A1 $send
hook $clear_logic A2 $clearing
hook $clear_logic B1 $send_n
hook $clear_logic B2 [gate INVx1_ASAP7_75t_L clear $core_at [list A [pin_net $clear QN]]]
hook $clear_logic Y [pin_net $clear D]

# RING SIDE
# The synchronizer of release 1.0 now takes the request. Its output, one edge later, is the
# acknowledge, held up while the ring sees both resets and for one edge more; the two give the arrival, at
# which the sticky bit takes the inverse of the data bit.
hook $request_input A [pin_net $request QN]

set test_mode_ring_n [gate INVx1_ASAP7_75t_L test_mode_ring_n $ring_at [list A $test_mode]]
set ring_run [gate AO22x1_ASAP7_75t_L ring_run $ring_at [list A1 $test_mode A2 $ring_rst_n \
    B1 $test_mode_ring_n B2 [gate INVx1_ASAP7_75t_L ring_synced $ring_at [list A [pin_net $ring_sync QN]]]]]
set core_run_ring [gate AO22x1_ASAP7_75t_L core_run_ring $ring_at [list A1 $test_mode A2 $rst_n \
    B1 $test_mode_ring_n B2 [gate INVx1_ASAP7_75t_L core_synced_ring $ring_at \
    [list A [pin_net $core_ring_sync QN]]]]]
set both_reset [gate NOR2x1_ASAP7_75t_L both_reset $ring_at [list A $ring_run B $core_run_ring]]
set not_both_reset [gate OR2x2_ASAP7_75t_L not_both_reset $ring_at [list A $ring_run B $core_run_ring]]

set request_seen [gate INVx1_ASAP7_75t_L request_seen $ring_at [list A [pin_net $request_sync2 QN]]]
set flush [flop SDFHx1_ASAP7_75t_L {u_ring.fs_flush$_DFF_P_} $ring_at $ring_clock $both_reset]
set acknowledge [flop SDFHx1_ASAP7_75t_L {u_ring.fs_acknowledge$_DFF_P_} $ring_at $ring_clock \
    [gate OR3x1_ASAP7_75t_L ring_acknowledge_d $ring_at [list A $request_seen B $both_reset \
    C [gate INVx1_ASAP7_75t_L flush $ring_at [list A [pin_net $flush QN]]]]]]
set arrival [gate AND2x2_ASAP7_75t_L arrival $ring_at [list A $request_seen B [pin_net $acknowledge QN]]]
hook $acknowledge1 D [gate INVx1_ASAP7_75t_L acknowledge $core_at [list A [pin_net $acknowledge QN]]]

set status_clear [gate AND2x2_ASAP7_75t_L status_clear $ring_at [list A $ring_capture B $ring_run]]
set fs_close [flop SDFHx1_ASAP7_75t_L {u_ring.fs_close$_DFF_P_} $ring_at $ring_clock [new_net ${prefix}net_fs_close_d]]
set kept [gate NOR2x1_ASAP7_75t_L fs_close_kept $ring_at [list A [pin_net $fs_close QN] B $status_clear]]
set next [gate AO22x1_ASAP7_75t_L fs_close_next $ring_at [list A1 $arrival A2 [pin_net $clear QN] \
    B1 [gate INVx1_ASAP7_75t_L arrival_n $ring_at [list A $arrival]] B2 $kept]]
set fs_close_logic [add_cell AND2x2_ASAP7_75t_L ${prefix}fs_close_d $ring_at]
hook $fs_close_logic A $next
hook $fs_close_logic B $not_both_reset
hook $fs_close_logic Y [pin_net $fs_close D]

# The status byte takes the ring's bit, and a capture clears the two ring bits that it read.
hook $status0_logic A1 [pin_net $fs_close QN]
hook $clamped_logic A1 [gate OR2x2_ASAP7_75t_L clamped_kept_n [location $clamped] [list \
    A [pin_net $clamped QN] B $status_clear]]
hook $refused_logic B2 [gate NOR2x1_ASAP7_75t_L refused_kept [location $refused] [list \
    A [pin_net $refused QN] B $status_clear]]

# SCAN
# The six new scan flops go into the chains beside the logic they join: each takes the scan input of
# the flop it is put in front of, and feeds that flop.
proc read_chains {file} {
    set chains {}
    set source [open $file]
    while {[gets $source line] >= 0} {
        if {[regexp {^chain ([0-9]+) } $line -> index]} {
            lappend chains [list $line {}]
        } elseif {[string trim $line] ne ""} {
            lset chains end 1 [concat [lindex $chains end 1] [list [string trim $line]]]
        }
    }
    close $source
    return $chains
}

set chains [read_chains $::env(ECO_SCAN_REPORT)]

# Puts the flops in front of the one that follows $after in its chain.
proc insert_in_chain {after flops} {
    global chains
    set after_name [$after getName]
    for {set index 0} {$index < [llength $chains]} {incr index} {
        lassign [lindex $chains $index] header members
        set position [lsearch -exact $members $after_name]
        if {$position < 0} continue
        if {$position == [llength $members] - 1} { error "eco: $after_name ends its chain" }
        set follower [inst_named [lindex $members [expr {$position + 1}]]]
        set enable [pin_net $after SE]
        set previous [pin_net $follower SI]
        foreach inst $flops {
            hook $inst SE $enable
            hook $inst SI $previous
            set previous [pin_net $inst QN]
        }
        hook $follower SI $previous
        set names {}
        foreach inst $flops { lappend names [$inst getName] }
        set members [linsert $members [expr {$position + 1}] {*}$names]
        regexp {length ([0-9]+)} $header -> length
        regsub {length [0-9]+} $header "length [llength $members]" header
        lset chains $index [list $header $members]
        return
    }
    error "eco: $after_name is on no chain"
}

# The core's chains must stay within one flop of each other, so each new core flop goes into the
# shortest of them, in front of the flop that follows that chain's nearest member.
proc nearest_member {index at} {
    global chains
    lassign $at x y
    set members [lindex $chains $index 1]
    set best ""
    foreach name [lrange $members 0 end-1] {
        lassign [[inst_named $name] getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

proc insert_balanced {inst at chain_count} {
    global chains
    set choice ""
    for {set index 0} {$index < $chain_count} {incr index} {
        set length [llength [lindex $chains $index 1]]
        lassign [nearest_member $index $at] name distance
        set key [list $length $distance]
        if {$choice eq "" || [lindex $key 0] < [lindex $best 0] ||
            ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
            set choice $name
            set best $key
        }
    }
    insert_in_chain [inst_named $choice] [list $inst]
}

set core_chains [expr {[llength $chains] - 1}]
foreach inst [list $request $clear_pending $clear] {
    insert_balanced $inst $core_at $core_chains
}
insert_in_chain $clamped [list $flush $acknowledge $fs_close]

file mkdir $reports
set report [open $reports/scan_chains.rpt w]
foreach chain $chains {
    lassign $chain header members
    puts $report $header
    foreach name $members { puts $report "  $name" }
}
close $report

# PLACEMENT
# The new cells are legalized onto free sites while every cell of release 1.0 is locked, and fill is
# put back after routing.
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne ""} { touch $net }
    }
}

# CONSTRAINTS AND TIMING
set ::clock_tree_built 1
set ::sdc_mode flow
read_checked_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

report_stage_timing eco_placed

# ROUTING
# The touched nets lose their wires and are routed again; every other wire stays as it is.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}

global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc.rpt
# HOLD
# The flow repaired release 1.0 to the hold margin of the configuration. A data or scan input that the
# ECO touched and that falls below it on the extracted wires gets a buffer in front of it, placed beside
# it, and the nets of the buffers are routed again. Every other endpoint keeps release 1.0's repair.
proc hold_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay min]
    if {[llength $paths] == 0} { return "" }
    return [get_property [lindex $paths 0] slack]
}

proc extract_routed {prefix} {
    global platform spef_prefix
    set spef_prefix $prefix
    source $::env(FLOW_SCRIPTS)/extract.tcl
    read_spef -corner slow ${spef_prefix}_slow.spef
    read_spef -corner fast ${spef_prefix}_fast.spef
}

set endpoints {}
dict for {name net} $touched {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ni {D SI} || ![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
        lappend endpoints "[$inst getName]/[[$iterm getMTerm] getName]"
    }
}
# The pending mark moved to another clock, so its own inputs count as touched.
foreach pin {D SI} { lappend endpoints "[$fs_pending getName]/$pin" }
set endpoints [lsort -unique $endpoints]

set hold_buffers {}
foreach round {1 2 3} {
    extract_routed $results/eco_round$round
    set short {}
    foreach pin $endpoints {
        set slack [hold_slack [get_pins $pin]]
        if {$slack ne "" && $slack < $hold_margin} { lappend short $pin $slack }
    }
    if {![llength $short]} break

    global_route -start_incremental
    set buffers {}
    foreach {pin slack} $short {
        puts [format "eco: hold %.1f ps at %s, round %d" $slack $pin $round]
        lassign [split $pin /] inst_name pin_name
        set inst [inst_named $inst_name]
        set name hold_${prefix}[llength $hold_buffers]
        set buffer [add_cell BUFx2_ASAP7_75t_L $name [location $inst]]
        hook $buffer A [pin_net $inst $pin_name]
        set buffered [new_net ${name}_net]
        hook $buffer Y $buffered
        hook $inst $pin_name $buffered
        lappend hold_buffers $name
        lappend buffers $buffer
    }
    # Only the buffers may move: every other cell, the ECO's own included, is routed already.
    set held {}
    foreach inst [$block getInsts] {
        if {$inst ni $buffers && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    foreach inst $buffers {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$net isSpecial]} continue
            touch $net
            set wire [$net getWire]
            if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc_round$round.rpt
}
puts "eco: [llength $hold_buffers] hold buffers"

puts "eco: [llength $added] cells added, [dict size $touched] nets routed again"
set log [open $reports/eco_changes.txt w]
foreach inst $added { puts $log "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]" }
dict for {name net} $touched { puts $log "rerouted $name" }
close $log

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# CHECKS
# No cell of release 1.0 but fill has moved, changed or gone.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [string match FILLER* [lindex [dict get $before $name] 0]]} continue
    if {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "eco: $name moved or changed"
        incr moved
    }
}
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $state 0]]} {
        puts "eco: $name removed"
        incr moved
    }
}
if {$moved} { error "eco: $moved cells of release 1.0 moved, changed or removed" }
check_stall_copies $stall_reach
check_notch [notch_box]
check_supplies
check_legal

# FINAL LAYOUT
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v

extract_routed $results/eco_final
report_stage_timing eco_final
