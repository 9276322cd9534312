set design $::env(DESIGN)
set handoff $::env(HANDOFF_DIR)
set view $::env(HANDOFF_NAME)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]

set_thread_count 4

# LIBRARIES
# Only this corner is read, so that the view can take no delay from the other one.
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
# The plain constraints of the mode, without a driving cell, because the model would count it into
# every arc from an input. The top level brings its own drivers.
set ::sdc_corner $process
with_output_to_variable sdc_log { read_sdc $::env(HANDOFF_SDC) }
puts -nonewline $sdc_log
if {[regexp {\[WARNING STA-[0-9]+\][^\n]* not found[^\n]*} $sdc_log line]} {
    error "constraints name an object that does not exist: $line"
}
read_spef $handoff/${view}_$corner.spef

file mkdir $::env(REPORTS_DIR)
set out $::env(REPORTS_DIR)/handoff_${mode}_${corner}_timing.rpt
report_worst_slack -max -digits 1 > $out
report_worst_slack -min -digits 1 >> $out
report_checks -path_delay max -group_path_count 5 -format end >> $out
report_checks -path_delay min -group_path_count 5 -format end >> $out

# TIMING VIEW
set library [expr {$mode eq "func" ? "${view}_$corner" : "${view}_${mode}_$corner"}]
write_timing_model -library_name $library $::env(HANDOFF_LIB)
