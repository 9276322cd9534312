# MODE
# The mode comes from the Tcl variable sdc_mode (set by each mode's file and by the flow), else from
# SIGNOFF_MODE, else func. The flow's own mode is func with scan_en left free, so that scan paths are
# timed and repaired during placement.
if {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift flow}} {
    error "mld_slice.sdc: unknown mode $mode"
}

# CLOCKS
# Times are in ps and loads in fF, the units of the kit's libraries. The speed grade sets the functional
# period of clk, here alone, and with it the crossing bound of every mode. It comes from the Tcl variable
# sdc_grade, which each mode's file sets, else from SDC_GRADE, which the flow sets. A read that names no
# grade stops, because the layout is signed off at both grades and a default would time it at one of them
# unnoticed.
if {[info exists ::sdc_grade]} {
    set grade $::sdc_grade
} elseif {[info exists ::env(SDC_GRADE)]} {
    set grade $::env(SDC_GRADE)
} else {
    error "mld_slice.sdc: no speed grade given. Set the Tcl variable sdc_grade or the environment variable\
        SDC_GRADE to 1100 or 1250, or read a mode file such as mld_slice_1250_func.sdc."
}
set grade_periods {1100 909.0 1250 800.0}
if {![dict exists $grade_periods $grade]} {
    error "mld_slice.sdc: unknown speed grade $grade. Set sdc_grade or SDC_GRADE to 1100 or 1250."
}
set func_period [dict get $grade_periods $grade]
set clk_period [expr {$mode eq "shift" ? 10000.0 : $func_period}]
set ring_period 10000.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CASE ANALYSIS
if {$mode eq "shift"} {
    # Shift mode: scan enable and test mode held high.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: reset synchronizers bypassed.
    set_case_analysis 1 [get_ports test_mode]
} else {
    if {$mode eq "func"} {
        # Functional mode: scan enable held low.
        set_case_analysis 0 [get_ports scan_en]
    }
    # Functional mode: reset synchronizers in use.
    set_case_analysis 0 [get_ports test_mode]
}

# LOADS AND DRIVERS
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has only a typical view, so its delays carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_rst_n ring_in[*] ring_shift ring_update ring_capture}]
set ring_outputs [get_ports {ring_out[*]}]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# The ninth scan chain holds the ring's flops, so its ports are timed on ring_clk.
set ring_scan_budget [expr {$mode eq "shift" ? 4000 : 455}]
set_input_delay {*}$ring_clock -max $ring_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clock -max $ring_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[8]}]

set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

if {$mode eq "shift"} {
    set core_inputs [concat [get_ports {rst_n stall smp_* dec1_bits[*] dec2_bits[*] scan_en test_mode}] \
        $core_scan_inputs]
    set core_outputs [concat [get_ports {llr1_* llr2_* llr3_*}] $core_scan_outputs]
    set_input_delay {*}$core_clock -max 4000 $core_inputs
    set_input_delay {*}$core_clock -min 0 $core_inputs
    set_output_delay {*}$core_clock -max 4000 $core_outputs
    set_output_delay {*}$core_clock -min 0 $core_outputs
} else {
    set sample_inputs [get_ports smp_*]
    set_input_delay {*}$core_clock -max 410 $sample_inputs
    set_input_delay {*}$core_clock -min 0 $sample_inputs

    set_input_delay {*}$core_clock -max 320 [get_ports {dec1_bits[*]}]
    set_input_delay {*}$core_clock -min 0 [get_ports {dec1_bits[*]}]

    set other_inputs [concat [get_ports {rst_n stall dec2_bits[*] scan_en test_mode}] $core_scan_inputs]
    set_input_delay {*}$core_clock -max 455 $other_inputs
    set_input_delay {*}$core_clock -min 0 $other_inputs

    set_output_delay {*}$core_clock -max 320 [get_ports llr1_*]
    set_output_delay {*}$core_clock -min 0 [get_ports llr1_*]

    set other_outputs [concat [get_ports {llr2_* llr3_*}] $core_scan_outputs]
    set_output_delay {*}$core_clock -max 455 $other_outputs
    set_output_delay {*}$core_clock -min 0 $other_outputs
}

# FLOW MODE
if {$mode eq "flow"} {
    # Flow mode only: scan_en is timed on clk, but it also reaches the SE pins of the ring chain. In both
    # sign-off modes it is a constant, so this path from clk to ring_clk exists in the flow alone.
    set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
    # Flow mode only: scan_en also gates the scan outputs. Both port budgets together exceed the core
    # period, and the path is live only in shift mode, where it is timed against 10 ns.
    set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
}

# CROSSINGS
# Every path between clk and ring_clk enters a sync_2ff first stage or leaves the ring's shadow set,
# but for the reset ports'. Each is bounded without clock latency, the levels and the shadow set to one
# core period, and its hold check is dropped, because the two clocks have no phase relation.
set crossing_bound $func_period
set core_levels [get_cells {u_handshake.u_request_sync.stage1* u_ctrl.u_fs_acknowledge_sync.stage1*}]
set ring_levels [get_cells {u_handshake.u_acknowledge_sync.stage1* u_handshake.u_want_sync.stage1*
    u_ring.u_fs_close_sync.stage1* u_ring.u_live_sync.stage1* u_ring.u_pending_sync.stage1*}]
set shadow [get_cells {u_ring.shadow_priors* u_ring.shadow_d1* u_ring.shadow_d2*}]
set status_data [get_cells {u_ctrl.fs_clear*}]

# Request and status acknowledge levels into the core's synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $core_levels
# No hold check on the request level, the clocks being unrelated.
set_false_path -hold -from [get_clocks ring_clk] -to $core_levels

# Acknowledge, want and core status levels into the ring's synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $ring_levels
# No hold check on these levels, the clocks being unrelated.
set_false_path -hold -from [get_clocks clk] -to $ring_levels

# Shadow set into the core's pending registers: it is stable while the request is up, and the copy
# is enabled only two core edges after the request, so one core period bounds the skew of its bits.
set_max_delay $crossing_bound -ignore_clock_latency -from $shadow -to [get_clocks clk]
# No hold check on the shadow set, which holds still while the core copies it.
set_false_path -hold -from $shadow -to [get_clocks clk]

# Status request's data bit into the ring's sticky bit: it is loaded with the request and holds until the
# acknowledge is seen, and the ring reads it two edges after the synchronizer first sees the request.
set_max_delay $crossing_bound -ignore_clock_latency -from $status_data -to [get_clocks ring_clk]
# No hold check on the data bit, which holds still while the ring reads it.
set_false_path -hold -from $status_data -to [get_clocks ring_clk]

# The core reset port also resets the ring side: through its synchronizer, and in shift mode through
# the test-mode bypass. The port is timed against clk, so its ring_clk paths are crossings. Their bound
# is one ring_clk period, since the port's own budget takes up to 4 ns of it in shift mode.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]
# No hold check on the reset crossing, the clocks being unrelated.
set_false_path -hold -from [get_ports rst_n] -to [get_clocks ring_clk]
