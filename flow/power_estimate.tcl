set stage $::env(POWER_STAGE)
set out $::env(POWER_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
source [file dirname [info script]]/config.tcl
set_thread_count 4

# LIBRARIES
# The typical corner of all three threshold flavours, as at sign-off.
foreach vt {RVT LVT SLVT} {
    foreach group [list INVBUF_${vt}_TT_nldm_220122.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                       AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty $nldm/asap7sc7p5t_$group
    }
}
read_liberty $nldm/fakeram_256x64.lib

# DESIGN AND CONSTRAINTS
# Clocks are propagated once the stage holds a clock tree, as in the stages after it.
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set ::clock_tree_built [expr {[scan $stage %d] >= 8}]
read_sdc $::env(SDC_FILE)

# PARASITICS
set_routing_layers -signal M2-M7 -clock M4-M7
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set parasitics $::env(POWER_PARASITICS)
if {$parasitics eq "global_route"} {
    set routed 0
    foreach net [$block getNets] {
        if {[llength [$net getGuides]] > 0} { set routed 1; break }
    }
    if {!$routed} {
        set_global_routing_layer_adjustment M2-M7 $route_adjustment
        global_route -congestion_iterations 100 -allow_congestion
    }
    puts "power estimate: global routes [expr {$routed ? {of the database} : {routed in this session}}]"
    estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    error "POWER_PARASITICS is $parasitics, not global_route or placement"
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# A pin on the ungated clock tree takes its activity from the clock of the constraints, whatever the
# file says. The bench runs clk at that period, so these pins count as annotated.
set pins 0
set clock_pins 0
set missed {}
set gate_misses 0
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical] || [$inst liberty_cell] eq "NULL"} continue
    set cell [get_property $inst ref_name]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        if {$origin eq "clock"} {
            incr clock_pins
        } elseif {$origin ne "saif"} {
            lappend missed "[get_full_name $pin] $origin"
            if {[string match ICG* $cell]} { incr gate_misses }
        }
    }
}
set file [open $out/unannotated.txt w]
puts -nonewline $file [join $missed \n]
close $file
set share [expr {$pins ? 100.0 * ($pins - [llength $missed]) / $pins : 0.0}]
puts [format "power estimate: %d of %d pins annotated (%.2f%%), %d of them by the clock, %d clock gate pins not" \
    [expr {$pins - [llength $missed]}] $pins $share $clock_pins $gate_misses]

# POWER
report_power > $out/report_power.rpt
report_power

set table [open $out/instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach inst [get_cells *] {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

# The estimate stands only with the activity of nearly every pin and of every clock gate, since the
# tool gives a pin without activity a default one, and a gated clock's default is far too high.
if {$share < 95.0 || $gate_misses > 0} {
    puts "power estimate: FAIL, the activity file misses too many pins"
    exit 1
}
puts "power estimate: PASS"
