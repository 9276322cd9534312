set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sdc_file $::env(SDC_CHECK_FILE)

proc fail {message} {
    puts "sdc grade check: FAIL: $message"
    exit 1
}

# LIBRARIES AND NETLIST
foreach vt {LVT SLVT} {
    foreach group [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                       AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                       SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $nldm/asap7sc7p5t_$group
    }
}
read_liberty $nldm/fakeram_256x64.lib
read_verilog $::env(SDC_CHECK_NETLIST)
link_design mld_slice

# CONSTRAINTS
if {[info exists ::env(SDC_CHECK_MODE)]} { set ::sdc_mode $::env(SDC_CHECK_MODE) }
set grade_source [expr {[info exists ::env(SDC_GRADE)] ? "SDC_GRADE=$::env(SDC_GRADE)" : "no SDC_GRADE"}]
set failed [catch { read_sdc $sdc_file } message]

# A READ THAT MUST STOP
if {[info exists ::env(SDC_CHECK_ERROR)]} {
    if {!$failed} { fail "$sdc_file read to its end with $grade_source" }
    if {[string first $::env(SDC_CHECK_ERROR) $message] < 0} {
        fail "$sdc_file stopped for another reason: $message"
    }
    if {[llength [all_clocks]]} { fail "$sdc_file created clocks before it stopped" }
    puts "sdc grade check: PASS: $sdc_file with $grade_source stops: $message"
    exit 0
}
if {$failed} { fail "$sdc_file did not read with $grade_source: $message" }

# PERIOD AND CROSSING BOUND
# The bounds are read back as the timer holds them. The reset port's bound is one ring_clk period in every
# mode, so it is counted apart.
set period [get_property [get_clocks clk] period]
set written $::env(SDC_CHECK_DIR)/[file rootname [file tail $sdc_file]]_written.sdc
write_sdc -no_timestamp $written
set handle [open $written]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set bounds {}
set reset_bounds {}
foreach line [split $text "\n"] {
    if {![regexp {^set_max_delay .* (\S+)$} $line -> bound]} { continue }
    if {[string first "-from \[get_ports {rst_n}\]" $line] >= 0} {
        lappend reset_bounds $bound
    } else {
        lappend bounds $bound
    }
}
if {[llength $bounds] != 4 || [llength $reset_bounds] != 1} {
    fail "$written holds [llength $bounds] crossing bounds and [llength $reset_bounds] reset bounds, not 4 and 1"
}

set want_period $::env(SDC_CHECK_PERIOD)
set want_bound $::env(SDC_CHECK_BOUND)
if {abs($period - $want_period) > 0.01} { fail "$sdc_file gives clk $period ps, not $want_period ps" }
foreach bound $bounds {
    if {abs($bound - $want_bound) > 0.01} { fail "$sdc_file bounds a crossing at $bound ps, not $want_bound ps" }
}
puts [format "sdc grade check: PASS: %s with %s gives clk %.1f ps and crossing bounds of %.1f ps" \
    $sdc_file $grade_source $period [lindex $bounds 0]]
