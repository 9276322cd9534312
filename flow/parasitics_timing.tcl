set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set corner $::env(PARASITICS_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
file mkdir $results

set_thread_count 4

# LIBRARIES
# One corner a session, as sign-off times the layout.
foreach vt {LVT SLVT} {
    foreach group [list INVBUF_${vt}_${process}_nldm_220122.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                       AO_${vt}_${process}_nldm_211120.lib.gz OA_${vt}_${process}_nldm_211120.lib.gz \
                       SEQ_${vt}_${process}_nldm_220123.lib] {
        read_liberty $nldm/asap7sc7p5t_$group
    }
}
read_liberty $nldm/fakeram_256x64.lib

read_db $::env(FINAL_DIR)/$design.odb

# PARASITICS
# The slow session extracts, and the fast one reads the file that it wrote.
set spef_prefix $results/$design
if {$corner eq "slow"} {
    source [file dirname [info script]]/extract.tcl
}
set spef ${spef_prefix}_$corner.spef
read_spef $spef

# CONSTRAINTS
# Functional mode, as in sign-off's timing of the layout. The port budgets count from clock arrivals
# on the wires, so the file is read again after the constraints, as sign-off does.
set ::clock_tree_built 1
with_output_to_variable sdc_log { read_sdc $::env(PARASITICS_SDC) }
puts -nonewline $sdc_log
if {[regexp {\[WARNING STA-[0-9]+\][^\n]* not found[^\n]*} $sdc_log line]} {
    error "constraints name an object that does not exist: $line"
}
read_spef $spef

# WORST SLACK
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "parasitics: no count of unannotated drivers"
}
set out [open $results/timing_$corner.txt w]
puts $out "setup_$process [format %.3f [sta::worst_slack -max]]"
puts $out "hold_$process [format %.3f [sta::worst_slack -min]]"
puts $out "unannotated_$process $unannotated"
close $out
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 2 > $results/setup_$corner.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 2 > $results/hold_$corner.rpt
