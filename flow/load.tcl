set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
file mkdir $reports
source [file dirname [info script]]/config.tcl

# A trial changes settings from a file of its own, and runs in a build folder of its own.
if {[info exists ::env(FLOW_TRIAL)]} { source $::env(FLOW_TRIAL) }

set_thread_count 8

# Options that only the layout tool knows, such as the tree's skew and slew bounds, come from its
# binding in tools/ and are added where a stage asks for them.
proc tool_options {command} {
    global tool_options
    if {[info exists tool_options($command)]} { return $tool_options($command) }
    return {}
}
if {[info exists ::env(LAYOUT_OPTIONS)]} { source $::env(LAYOUT_OPTIONS) }

# LIBRARIES
# Stages from the clock tree on time and repair the slow and the fast corner together. The SRAM has
# one view, which serves both.
proc read_corner_libraries {process args} {
    global nldm
    foreach vt {LVT SLVT} {
        foreach group {INVBUF_${vt}_${process}_nldm_220122.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz
                       AO_${vt}_${process}_nldm_211120.lib.gz OA_${vt}_${process}_nldm_211120.lib.gz
                       SEQ_${vt}_${process}_nldm_220123.lib} {
            read_liberty {*}$args $nldm/asap7sc7p5t_[subst $group]
        }
    }
    read_liberty {*}$args $nldm/fakeram_256x64.lib
}

if {[info exists with_corners]} {
    define_corners slow fast
    read_corner_libraries SS -corner slow
    read_corner_libraries FF -corner fast
} else {
    read_corner_libraries SS
}

# CELL CHOICE
# As in synthesis: no cells under x1 drive (they crowd the pins), no flops without a scan twin, no
# inferred clock gates, no falling-edge scan flops, and flops stay LVT. The repairs may take a scan flop
# up to x2 only: an x3 or x4 draws 1.7 times an x1's power from the clock (run r35).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*
    *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL SDFHx3_* SDFHx4_*}

# DESIGN
if {[info exists from_stage]} {
    read_db $results/$from_stage.odb
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeram_256x64.lef
    read_verilog $::env(NETLIST)
    link_design $design
}

# CONSTRAINTS
# An SDC object that matches nothing is only a warning in the timer, so the stage stops on it here.
proc read_checked_sdc {file} {
    with_output_to_variable sdc_log { read_sdc $file }
    puts -nonewline $sdc_log
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]* not found[^\n]*} $sdc_log line]} {
        error "constraints name an object that does not exist: $line"
    }
}

if {![info exists without_constraints]} {
    if {![info exists ::sdc_mode]} { set ::sdc_mode flow }
    read_checked_sdc $::env(SDC_FILE)
    source $platform/setRC.tcl
}

# Synchronizer flops keep their plain cells and stay off the scan chains.
proc is_synchronizer {inst} {
    regexp {(^|\.)stage[12](\$|\[|$)} [$inst getName]
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}
