set from_stage 7_place
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/checks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set passed 0
set failed 0
proc expect_failure {label script} {
    upvar #0 passed passed failed failed
    if {[catch {uplevel #0 $script} message]} {
        puts "PASS  $label: $message"
        incr passed
    } else {
        puts "FAIL  $label: no check failed"
        incr failed
    }
}

# CLEAN
check_constrained
check_macros
check_notch [notch_box]
check_supplies
check_legal

# DAMAGES
# Each damage must make its check fail; every one is undone before the next.
set bad_sdc [file join $reports selftest_bad.sdc]
set handle [open $bad_sdc w]
puts $handle "set_false_path -hold -to \[get_cells no_such_register\]"
close $handle
expect_failure "constraint on a missing cell" { read_checked_sdc $bad_sdc }

set port [get_ports llr1_valid]
unset_output_delay -clock [get_clocks clk] $port
expect_failure "output without a delay" { check_constrained }
set_output_delay -clock [get_clocks clk] -max 320 $port
set_output_delay -clock [get_clocks clk] -min 0 $port

# The controller's stall copy, whatever suffix synthesis gave its flip-flop
set register ""
foreach inst [$block getInsts] {
    if {[string match {u_ctrl.stall_copy_ctrl$*} [$inst getName]]} {
        set register $inst
        break
    }
}
if {$register eq ""} { error "selftest: no flip-flop u_ctrl.stall_copy_ctrl" }
set clock_pin [$register findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_pin disconnect
expect_failure "functional register without a clock" { check_constrained }
$clock_pin connect $clock_net

set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set first [lindex $srams 0]
set second [lindex $srams 1]
lassign [$first getLocation] x y
$first setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
expect_failure "SRAM on another SRAM" { check_macros }
$first setLocation $x $y
$first setPlacementStatus FIRM

foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_L [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        set victim $inst
        break
    }
}
set supply [$victim findITerm VDD]
set supply_net [$supply getNet]
$supply disconnect
expect_failure "cell off its supply" { check_supplies }
$supply connect $supply_net

lassign [$victim getLocation] x y
lassign [notch_box] nx ny
$victim setLocation [expr {$nx + 5000}] [expr {$ny + 5000}]
expect_failure "cell in the notch" { check_notch [notch_box] }
$victim setLocation [expr {$x + 7}] $y
expect_failure "cell off its site" { check_legal }
$victim setLocation $x $y

puts "place checks selftest: $passed passed, $failed failed"
if {$failed} { exit 1 }
