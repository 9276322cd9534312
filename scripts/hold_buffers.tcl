set from_stage $::env(HOLD_STAGE)
set with_corners 1
source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/../flow/checks.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set out [open $::env(HOLD_REPORT) w]
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : $hold_margin}]

# CLOCK PATHS
# The chain of clock cells from a clock pin up to its port, nearest first.
proc clock_chain {iterm} {
    global chain_of_net
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set start [$net getName]
    if {[info exists chain_of_net($start)]} { return $chain_of_net($start) }
    set chain {}
    for {set depth 0} {$depth < 40} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            lappend chain port:[[lindex $bterms 0] getName]
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} { lappend chain undriven; break }
        set inst [$driver getInst]
        lappend chain [$inst getName]
        set master [[$inst getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} { lappend chain undriven; break }
    }
    set chain_of_net($start) $chain
    return $chain
}

proc clock_pin {inst} {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return ""
}

proc gated {cells} {
    foreach cell $cells {
        if {[string match *u_icg* $cell]} { return 1 }
    }
    return 0
}

# Where the launch and capture clocks part: one leaf net, behind different clock gates, at the root's own
# net, or lower on one ungated branch.
proc clock_relation {launch capture} {
    if {[string match port:* $launch]} { return "from port" }
    set capture_chain [clock_chain $capture]
    set launch_chain [clock_chain $launch]
    if {[lindex $launch_chain end] ne [lindex $capture_chain end]} { return "other clock" }
    if {[lindex $launch_chain 0] eq [lindex $capture_chain 0]} { return "same leaf" }
    set common ""
    set launch_below {}
    foreach cell $launch_chain {
        set index [lsearch -exact $capture_chain $cell]
        if {$index >= 0} {
            set common $cell
            set capture_below [lrange $capture_chain 0 [expr {$index - 1}]]
            break
        }
        lappend launch_below $cell
    }
    if {[gated $launch_below] || [gated $capture_below]} { return "across clock gates" }
    if {$common eq "clk_root"} { return "across root branches" }
    return "one branch"
}

proc endpoint_class {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master eq "fakeram_256x64"} { return "SRAM input" }
    set clock [clock_pin $inst]
    if {$clock ne "" && [lindex [clock_chain $clock] end] eq "port:ring_clk"} { return "ring" }
    if {[string match SDF* $master] && $pin eq "SI"} { return "scan SI" }
    if {[string match *DFF* $master] || [string match SDF* $master]} { return "functional D" }
    return "other $master/$pin"
}

# Worst hold path into an endpoint at the fast corner: its launch clock pin (or port) and its parts.
proc hold_path {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set paths [find_timing_paths -path_delay min -corner fast -to [get_pins $name] -group_path_count 1]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    set start [$path startpoint]
    set start_name [get_full_name $start]
    if {[sta::Pin_is_top_level_port $start]} {
        set launch port:$start_name
    } else {
        set start_inst [$::block findInst [file dirname $start_name]]
        if {$start_inst eq "NULL"} {
            regsub {/[^/]+$} $start_name {} inst_name
            set start_inst [$::block findInst $inst_name]
        }
        set launch [clock_pin $start_inst]
        if {$launch eq ""} { set launch port:$start_name }
    }
    list $launch [$path slack] [$path clk_skew] [$path data_arrival_time] [$path margin]
}

# Cells that end a path: flops, clock gates and SRAMs.
proc sequential {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master]
          || $master eq "fakeram_256x64"}
}

proc add {array key {value 1}} {
    upvar $array counts
    if {![info exists counts($key)]} { set counts($key) 0 }
    set counts($key) [expr {$counts($key) + $value}]
}

# HOLD BUFFERS
# Each buffer is counted at the endpoints that its chain of hold buffers ends on.
set buffers 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    incr buffers
    set frontier [list [[$inst findITerm Y] getNet]]
    set endpoints {}
    set seen {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {$net eq "NULL" || [lsearch -exact $seen [$net getName]] >= 0} continue
        lappend seen [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[sequential $sink]} {
                lappend endpoints $iterm
            } else {
                foreach output [$sink getITerms] {
                    if {[$output isOutputSignal]} { lappend frontier [$output getNet] }
                }
            }
        }
        if {[llength [$net getBTerms]]} { lappend endpoints port }
    }
    set endpoint [lindex $endpoints 0]
    if {$endpoint eq "port"} {
        set class "output port"
        set relation "to port"
    } else {
        set class [endpoint_class $endpoint]
        set path [hold_path $endpoint]
        set relation [expr {[llength $path] ? [clock_relation [lindex $path 0] [clock_pin [$endpoint getInst]]] : "unconstrained"}]
    }
    add buffer_count "$class|$relation"
    add class_count $class
    add relation_count $relation
    if {[llength $endpoints] > 1} { add shared_count $class }
}

puts $out "hold buffers: $buffers"
foreach key [lsort [array names class_count]] {
    puts $out [format "  class %-22s %5d" $key $class_count($key)]
}
foreach key [lsort [array names relation_count]] {
    puts $out [format "  relation %-22s %5d" $key $relation_count($key)]
}
foreach key [lsort [array names buffer_count]] {
    lassign [split $key |] class relation
    puts $out [format "  %-22s %-22s %5d" $class $relation $buffer_count($key)]
}
foreach key [lsort [array names shared_count]] {
    puts $out [format "  shared by several endpoints: %-22s %5d" $key $shared_count($key)]
}

# HOLD MISSES
# Endpoints under the repair's margin at the fast corner, with the mean skew, data arrival and hold time
# of their worst paths (ps).
set misses 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin] {
    set end_name [get_full_name [$path pin]]
    regsub {/[^/]+$} $end_name {} inst_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [file tail $end_name]]
    set class [endpoint_class $iterm]
    set start [$path startpoint]
    if {[sta::Pin_is_top_level_port $start]} {
        set launch port:[get_full_name $start]
    } else {
        regsub {/[^/]+$} [get_full_name $start] {} start_inst
        set launch [clock_pin [$block findInst $start_inst]]
    }
    set relation [clock_relation $launch [clock_pin $inst]]
    set key "$class|$relation"
    incr misses
    add miss_count $key
    add miss_slack $key [expr {[$path slack] * 1e12}]
    add miss_skew $key [expr {[$path clk_skew] * 1e12}]
    add miss_margin $key [expr {[$path margin] * 1e12}]
    set bin [expr {int(floor([$path slack] * 1e12 / 5.0)) * 5}]
    add miss_bins "$class|$relation|$bin"
}
puts $out "endpoints under the hold margin of $margin ps at the fast corner: $misses"
puts $out [format "  %-22s %-22s %5s %9s %9s %9s" class relation count slack skew hold]
foreach key [lsort [array names miss_count]] {
    lassign [split $key |] class relation
    set count $miss_count($key)
    puts $out [format "  %-22s %-22s %5d %9.1f %9.1f %9.1f" $class $relation $count \
        [expr {$miss_slack($key) / $count}] [expr {$miss_skew($key) / $count}] [expr {$miss_margin($key) / $count}]]
}
puts $out "slack bins of 5 ps (lower edge)"
foreach key [lsort -dictionary [array names miss_bins]] {
    lassign [split $key |] class relation bin
    puts $out [format "  %-22s %-22s %5d %5d" $class $relation $bin $miss_bins($key)]
}
close $out
