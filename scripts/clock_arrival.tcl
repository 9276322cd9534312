set design $::env(DESIGN)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]

set_thread_count 4

# LIBRARIES
foreach vt {LVT SLVT} {
    foreach group [list INVBUF_${vt}_${process}_nldm_220122.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                       AO_${vt}_${process}_nldm_211120.lib.gz OA_${vt}_${process}_nldm_211120.lib.gz \
                       SEQ_${vt}_${process}_nldm_220123.lib] {
        read_liberty $nldm/asap7sc7p5t_$group
    }
}
read_liberty $nldm/fakeram_256x64.lib

read_db $::env(FINAL_DIR)/$design.odb

# CONSTRAINTS
# The project's constraints without their driving cell, as the timing views see the clock ports.
set ::clock_tree_built 1
set ::sdc_mode $mode
with_output_to_variable sdc_log { read_sdc $::env(HANDOFF_SDC) }
puts -nonewline $sdc_log
if {[regexp {\[WARNING STA-[0-9]+\][^\n]* not found[^\n]*} $sdc_log line]} {
    error "constraints name an object that does not exist: $line"
}
read_spef $::env(HANDOFF_SPEF)

# MEAN ARRIVALS
# The helper's mean over the registers that it takes as the tree's sinks, and the early and late
# arrival at its reference pin, the register nearest that mean, in ps.
set out [open $::env(ARRIVAL_OUT) w]
foreach clock {clk ring_clk} {
    set mean [mean_clock_arrival $clock]
    set pin [lindex [at_mean_arrival $clock] end]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$mean <= 0 || $early eq "" || $late eq "" || $early > $late} {
        error "no clock arrival measured for $clock"
    }
    puts $out [format "%s %.1f %.1f %.1f %s" $clock $mean $early $late [get_full_name $pin]]
}
close $out
