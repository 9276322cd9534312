set design $::env(DESIGN)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set spef $::env(BUDGET_SPEF)
set out_file $::env(BUDGET_OUT)

set_thread_count 4

# LIBRARIES
# The slow corner alone, as sign-off times setup.
foreach vt {LVT SLVT} {
    foreach group [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                       AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                       SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $nldm/asap7sc7p5t_$group
    }
}
read_liberty $nldm/fakeram_256x64.lib

read_db $::env(FINAL_DIR)/$design.odb
read_spef $spef

# CONSTRAINTS
# The port budgets count from clock arrivals on the wires, so the parasitics are read again after them.
set ::clock_tree_built 1
with_output_to_variable sdc_log { read_sdc $::env(BUDGET_SDC) }
puts -nonewline $sdc_log
if {[regexp {\[WARNING STA-[0-9]+\][^\n]* not found[^\n]*} $sdc_log line]} {
    error "constraints name an object that does not exist: $line"
}
read_spef $spef

# ENDPOINT CLASSES
# A path is classed by its start and end, in the order below; the first match wins.
proc path_class {start end} {
    set start_lane [regexp {^g_lane\[\d+\]\.u_level(\d)\.} $start -> start_level]
    set end_lane [regexp {^g_lane\[\d+\]\.u_level(\d)\.} $end -> end_level]
    if {[regexp {^stall$} $start]} { return "stall, port to copies" }
    if {[regexp {stall_copy} $start]} { return "stall, copies to enables" }
    if {[regexp {\.u_macro$} $start]} { return "SRAM read" }
    if {[regexp {\.u_macro/} $end]} { return "SRAM write" }
    if {[regexp {^u_bias\.} $start] && $end_lane} { return "bias table broadcast" }
    if {[regexp {^decision1_} $start] && $end_lane && $end_level == 2} { return "level-1 decision return" }
    if {[regexp {/(ENA|SE)$} $end] || [regexp {_gate\.} $end]} { return "clock-gate enables" }
    if {[regexp {^transport_} $start] || ([regexp {^transport_} $end] && !$start_lane)} {
        return "transport to level 3"
    }
    if {[regexp {^llr[23]_} $end]} { return "level 2 and 3 to the east pins" }
    if {[regexp {^llr1_} $end]} { return "level 1 to the notch pins" }
    if {[regexp {^(smp_|dec1_|dec2_|rst_n|scan_|test_mode)} $start]} { return "input ports" }
    if {$start_lane && $end_lane && $start_level == $end_level} { return "level-$start_level lane arithmetic" }
    if {$end_lane} { return "into level-$end_level lanes" }
    if {$start_lane} { return "out of level-$start_level lanes" }
    if {[regexp {^u_stage\d\.} $start] || [regexp {^u_stage\d\.} $end]} { return "delay stage logic" }
    if {[regexp {^u_(ctrl|bias|ring|handshake)\.} $end]} { return "controller, bias unit and ring" }
    return "other"
}

proc pin_owner {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} { return $name }
    return [regsub {/[^/]+$} $name ""]
}

# ENDPOINTS BY CLASS
# Every endpoint's worst path, so that a class that passes still shows its margin.
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 10000.0]
array set count {}
array set failing {}
array set worst {}
array set example {}
set rows {}
foreach path $paths {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    if {![get_property $start_pin is_port]} { set start [pin_owner $start_pin] }
    set class [path_class $start $end]
    set slack [get_property $path slack]
    if {![info exists count($class)]} {
        set count($class) 0
        set failing($class) 0
        set worst($class) 1e9
    }
    incr count($class)
    if {$slack < 0} {
        incr failing($class)
        lappend rows [list $class $slack $start $end]
    }
    if {$slack < $worst($class)} {
        set worst($class) $slack
        set example($class) "$start -> $end"
    }
}
if {![llength $paths]} { error "grade budget: no timed endpoint" }

set out [open $out_file w]
puts $out [format "clk %.1f ps from %s" [get_property [get_clocks clk] period] $::env(BUDGET_SDC)]
puts $out [format "failing endpoints: %d of %d, worst setup slack %.1f ps, total %.1f ps" [llength $rows] \
    [llength $paths] [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $out [format "%-34s %9s %9s %9s  %s" class endpoints failing worst "worst path"]
foreach class [lsort [array names count]] {
    puts $out [format "%-34s %9d %9d %9.1f  %s" $class $count($class) $failing($class) $worst($class) $example($class)]
}
close $out

set detail [open $out_file.tsv w]
puts $detail "class\tslack_ps\tstart\tend"
foreach row [lsort -real -index 1 $rows] {
    puts $detail [join [list [lindex $row 0] [format %.1f [lindex $row 1]] [lindex $row 2] [lindex $row 3]] "\t"]
}
close $detail

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out_file.paths
