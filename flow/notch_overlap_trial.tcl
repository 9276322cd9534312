set design $::env(DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $::env(NOTCH_TECH_LEF)
set abstract $::env(NOTCH_LEF)
set out $::env(NOTCH_REPORT)
set work [file dirname $out]
file mkdir $work

set_thread_count 4

# LIBRARIES
read_lef $tech_lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $abstract

# LEF AS READ
set tech [[ord::get_db] getTech]
set overlap_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "OVERLAP"} { lappend overlap_layers [$layer getName] }
}
set slice_master [[ord::get_db] findMaster $design]
set overlap_boxes {}
foreach box [$slice_master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "OVERLAP"} {
        lappend overlap_boxes [format "(%g, %g)-(%g, %g)" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] \
            [$box yMax]] { expr {$value / double([$tech getDbUnitsPerMicron])} }]]
    }
}
set report [open $out w]
puts $report "notch overlap trial of $abstract with $tech_lef"
puts $report ""
puts $report "LEF"
puts $report "  overlap layers of the technology: [expr {[llength $overlap_layers] ? [join $overlap_layers {, }] : "none"}]"
puts $report "  OVERLAP obstructions of $design: [expr {[llength $overlap_boxes] ? [join $overlap_boxes {, }] : "none"}]"
puts $report ""
close $report

# TOP BLOCK
# The same block as the notch trial. The cells of the placement trials are added when they are used,
# so that check_placement sees none of them unplaced.
set slice [[ord::get_db] findMaster $design]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]
set notch_x 91.476
set notch_y 57.240
set die_width [expr {$slice_width + 11.448}]
set die_height [expr {$slice_height + 9.72}]

set layer_nets {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    foreach index {0 1} { lappend layer_nets ${layer}_$index }
}
set netlist $work/notch_overlap_top.v
set verilog [open $netlist w]
puts $verilog "module notch_top (llr1_data, llr1_valid, llr1_fs, dec1_bits, dec2_bits, [join [lmap name $layer_nets { string cat in_$name }] {, }]);"
puts $verilog "  output \[47:0\] llr1_data;\n  output llr1_valid;\n  output llr1_fs;"
puts $verilog "  input \[7:0\] dec1_bits;\n  input \[7:0\] dec2_bits;"
foreach name $layer_nets { puts $verilog "  input in_$name;" }
puts $verilog "  $design u_slice (.llr1_data(llr1_data), .llr1_valid(llr1_valid), .llr1_fs(llr1_fs),\
    .dec1_bits(dec1_bits), .dec2_bits(dec2_bits));"
foreach name $layer_nets { puts $verilog "  BUFx2_ASAP7_75t_L u_sink_$name (.A(in_$name));" }
puts $verilog "endmodule"
close $verilog

read_verilog $netlist
link_design notch_top
set block [ord::get_db_block]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M1-M7

place_inst -name u_slice -location {0 0} -status FIXED

# PORTS
# Each notch pin's port stands on the die edge in line with it, on the pin's own layer, so that its
# net runs straight through the notch. The east-edge pins are tied the same way over the margin.
proc bus {name width} {
    set bits {}
    for {set index 0} {$index < $width} {incr index} { lappend bits "$name\[$index\]" }
    return $bits
}

set pin_nets {}
foreach pin [concat [bus llr1_data 48] llr1_valid llr1_fs [bus dec2_bits 8]] {
    set iterm [[$block findInst u_slice] findITerm $pin]
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $pin -layer M4 -location [list [expr {$die_width - 0.1}] $y] -pin_size {0.2 0.024}
    lappend pin_nets $pin
}
foreach pin [bus dec1_bits 8] {
    set box [[[$block findInst u_slice] findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $pin -layer M5 -location [list $x [expr {$die_height - 0.1}]] -pin_size {0.024 0.2}
    lappend pin_nets $pin
}

# CELLS IN THE NOTCH
# Each layer gets two nets from a port on it at the die edge to a cell in the far corner of the notch.
# Vertical layers come from the north edge and horizontal ones from the east edge.
proc row_orientation {y} {
    foreach row [$::block getRows] {
        if {[lindex [$row getOrigin] 1] == round($y * $::dbu)} { return [$row getOrient] }
    }
    error "no row at y = $y"
}

proc snap {value step} { expr {round($value / $step) * $step} }

set vertical 0
set horizontal 0
foreach name $layer_nets {
    set layer [lindex [split $name _] 0]
    if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "VERTICAL"} {
        set x [snap [expr {140.0 + 4.0 * $vertical}] 0.054]
        set y [snap [expr {$notch_y + 3.0}] 0.27]
        place_pin -pin_name in_$name -layer $layer -location [list [expr {$x + 0.3}] [expr {$die_height - 0.1}]] \
            -force_to_die_boundary
        incr vertical
    } else {
        set x [snap [expr {$notch_x + 3.0}] 0.054]
        set y [snap [expr {$notch_y + 6.0 + 4.0 * $horizontal}] 0.27]
        place_pin -pin_name in_$name -layer $layer -location [list [expr {$die_width - 0.1}] [expr {$y + 0.1}]] \
            -force_to_die_boundary
        incr horizontal
    }
    place_inst -name u_sink_$name -location [list $x $y] -orientation [row_orientation $y] -status FIXED
}

# ROUTING TRIAL
# First every net with all of M1 to M7 free to the routers. Then, for each layer, the routers get
# that layer and one of the other direction, so that the nets from that layer run on it through the
# notch.
set notch_area [list $notch_x $notch_y $slice_width $slice_height]
set south_arm [list 0 0 $slice_width $notch_y]
set west_arm [list 0 $notch_y $notch_x $slice_height]

# Length (um) of a box that lies inside an area.
proc overlap_length {x0 y0 x1 y1 area} {
    lassign $area ax0 ay0 ax1 ay1
    set ox0 [expr {max($x0, $ax0)}]
    set oy0 [expr {max($y0, $ay0)}]
    set ox1 [expr {min($x1, $ax1)}]
    set oy1 [expr {min($y1, $ay1)}]
    if {$ox0 >= $ox1 || $oy0 >= $oy1} { return 0.0 }
    expr {max($ox1 - $ox0, $oy1 - $oy0)}
}

proc tally {key x0 y0 x1 y1 layer} {
    upvar 1 tallies tallies
    set in_notch [overlap_length $x0 $y0 $x1 $y1 $::notch_area]
    set on_l [expr {[overlap_length $x0 $y0 $x1 $y1 $::south_arm] + [overlap_length $x0 $y0 $x1 $y1 $::west_arm]}]
    foreach {name length} [list "$key notch $layer" $in_notch "$key l" $on_l] {
        dict set tallies $name [expr {([dict exists $tallies $name] ? [dict get $tallies $name] : 0.0) + $length}]
    }
}

proc group_of {net_name} {
    if {[string match llr1_* $net_name]} { return "llr1 pins (M4)" }
    if {[string match dec1_* $net_name]} { return "dec1 pins (M5)" }
    if {[string match dec2_* $net_name]} { return "dec2 pins (M4, east)" }
    return "from [lindex [split [string range $net_name 3 end] _] 0]"
}

# Routes the nets and returns one line for each group of the nets given.
proc route_nets {pass nets bottom top} {
    global block dbu work
    set guide_path $work/notch_overlap_$pass.guide
    set drc_path $work/notch_overlap_$pass.drc
    file delete $guide_path $drc_path
    set lines {}
    if {[catch {global_route -guide_file $guide_path -critical_nets_percentage 0 -allow_congestion} message]} {
        lappend lines "  global route stopped: [lindex [split $message \n] 0]"
    }
    if {[catch {detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_path \
                    -droute_end_iter 16 -no_timing} message]} {
        lappend lines "  detailed route stopped: [lindex [split $message \n] 0]"
    }

    set guides {}
    if {[file exists $guide_path]} {
        set guide_file [open $guide_path]
        set net_name ""
        while {[gets $guide_file line] >= 0} {
            set words [split [string trim $line]]
            if {[llength $words] == 1 && $line ni {( )}} {
                set net_name [lindex $words 0]
            } elseif {[llength $words] == 5} {
                lassign $words x0 y0 x1 y1 layer
                dict lappend guides $net_name [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $layer]
            }
        }
        close $guide_file
    }

    set tallies {}
    set counts {}
    set groups {}
    set shape [odb::dbShape]
    foreach net_name $nets {
        set group [group_of $net_name]
        if {$group ni $groups} { lappend groups $group }
        dict incr counts "$group nets"
        dict incr counts "$group routed" 0
        foreach guide [expr {[dict exists $guides $net_name] ? [dict get $guides $net_name] : {}}] {
            tally "$group guide" {*}$guide
        }
        set wire [[$block findNet $net_name] getWire]
        if {$wire eq "NULL" || [$wire length] == 0} continue
        dict incr counts "$group routed"
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            tally "$group wire" [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
                [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}] \
                [[$shape getTechLayer] getName]
        }
    }

    foreach group $groups {
        set text {}
        foreach kind {guide wire} {
            set layers {}
            foreach layer {M1 M2 M3 M4 M5 M6 M7} {
                set key "$group $kind notch $layer"
                if {[dict exists $tallies $key] && [dict get $tallies $key] >= 0.05} {
                    lappend layers [format "%s %.1f" $layer [dict get $tallies $key]]
                }
            }
            set on_l [expr {[dict exists $tallies "$group $kind l"] ? [dict get $tallies "$group $kind l"] : 0.0}]
            lappend text [format "%s in the notch %s, on the L %.1f" $kind \
                [expr {[llength $layers] ? [join $layers {, }] : "none"}] $on_l]
        }
        lappend lines [format "  %-20s %2d nets, %2d routed. %s. %s." $group [dict get $counts "$group nets"] \
            [dict get $counts "$group routed"] {*}$text]
    }

    set violations 0
    if {[file exists $drc_path]} {
        set drc [open $drc_path]
        foreach line [split [read $drc] \n] { if {[string match "violation type:*" [string trim $line]]} { incr violations } }
        close $drc
        lappend lines "  detailed route violations: $violations"
    }
    return $lines
}

set report [open $out a]
puts $report "ROUTING, all nets, M1 to M7 free (um of guide and of wire by layer)"
puts $report [join [route_nets free [concat $pin_nets [lmap name $layer_nets { string cat in_$name }]] M1 M7] \n]

# The pairs give each layer its partner of the other direction. The detailed router keeps M1 for
# the cells' pins. The slice's pins are let go first, since most of them lie above the lower pairs.
foreach pin $pin_nets { [[$block findInst u_slice] findITerm $pin] disconnect }
set all_nets [concat $pin_nets [lmap name $layer_nets { string cat in_$name }]]
foreach {layer range} {M1 M1-M2 M2 M2-M3 M3 M3-M4 M4 M4-M5 M5 M5-M6 M6 M6-M7 M7 M6-M7} {
    foreach net_name $all_nets {
        set wire [[$block findNet $net_name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set_routing_layers -signal $range
    puts $report ""
    puts $report "ROUTING, nets from $layer, on $range alone"
    puts $report [join [route_nets $layer [list in_${layer}_0 in_${layer}_1] M1 [lindex [split $range -] 1]] \n]
}
close $report


# PLACEMENT TRIAL
# Loose cells are dropped into the notch and two into the east margin, off the site grid, and
# legalized. The memory then goes into the notch as a macro, and the feed cells are placed globally.
proc in_notch {inst} {
    set box [$inst getBBox]
    expr {[$box xMin] >= round($::notch_x * $::dbu) && [$box yMin] >= round($::notch_y * $::dbu)
          && [$box xMax] <= round($::slice_width * $::dbu) && [$box yMax] <= round($::slice_height * $::dbu)}
}

proc where {inst} {
    lassign [$inst getLocation] x y
    format "(%.3f, %.3f), %s" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] \
        [expr {[in_notch $inst] ? "in the notch" : "outside the notch"}]
}

proc count_in_notch {insts} {
    set count 0
    foreach inst $insts { incr count [in_notch $inst] }
    return $count
}

proc first_line {status message} {
    expr {$status ? "stopped: [lindex [split $message \n] 0]" : "done"}
}

# Runs check_placement and returns its result and the instances that it names, by category.
proc placement_check {name} {
    set path $::work/notch_overlap_$name.rpt
    file delete $path
    set status [catch {check_placement -verbose -report_file_name $path} message]
    set lines [list "  check_placement: [expr {$status ? "failed: [lindex [split $message \n] 0]" : "passed"}]"]
    if {[file exists $path]} {
        set faults [open $path]
        set category ""
        set found {}
        foreach line [split [read $faults] \n] {
            if {[regexp {"(\w+_failures)"} $line -> category_name]} { set category $category_name }
            foreach {-> inst_name} [regexp -all -inline {"name": "([^"]+)"} $line] { dict lappend found $category $inst_name }
        }
        close $faults
        dict for {category names} $found { lappend lines "    $category: [join [lsort -unique $names] {, }]" }
    }
    return $lines
}

# The sink cells of the routing trial stand fixed in the notch, so the first check sees only them and
# the slice.
set report [open $out a]
puts $report ""
puts $report "PLACEMENT, the slice and the sink cells fixed in the notch"
puts $report [join [placement_check fixed] \n]
close $report

set loose_places {{110.03 70.11} {120.03 80.11} {130.03 90.11} {135.03 100.11} {140.03 105.11} {160.03 110.11}
                  {185.03 20.11} {190.03 40.11}}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach place $loose_places {
    odb::dbInst_create $block $buffer u_loose_$index
    place_inst -name u_loose_$index -location $place -status PLACED
    incr index
}
set status [catch {detailed_placement} message]

set report [open $out a]
puts $report ""
puts $report "PLACEMENT, cells dropped into the notch"
puts $report "  detailed_placement: [first_line $status $message]"
set index 0
foreach place $loose_places {
    puts $report [format "  u_loose_%d from (%.2f, %.2f) to %s" $index {*}$place [where [$block findInst u_loose_$index]]]
    incr index
}
puts $report [join [placement_check cells] \n]

odb::dbInst_create $block [[ord::get_db] findMaster fakeram_256x64] u_decoder_ram
set status [catch {place_macro -macro_name u_decoder_ram -location {120 62} -orientation R0} message]
puts $report ""
puts $report "PLACEMENT, memory in the notch"
puts $report "  place_macro in the notch: [expr {$status ? "refused: [lindex [split $message \n] 0]" : "done"}]"
if {$status} {
    set status [catch {place_macro -macro_name u_decoder_ram -location {120 62} -orientation R0 -allow_overlap} message]
    puts $report "  place_macro -allow_overlap: [expr {$status ? "refused: [lindex [split $message \n] 0]" : "done"}]"
}
set ram [$block findInst u_decoder_ram]
puts $report "  u_decoder_ram at [where $ram], [$ram getPlacementStatus]"
puts $report [join [placement_check memory] \n]
close $report

# GLOBAL PLACEMENT TRIAL
# Each feed cell goes between a notch pin and its port, which stands in line with the pin on the
# far die edge, so that most of the shortest wire lies over the notch. The memory and loose cells
# leave the notch first, so that only the slice bounds the feed cells.
odb::dbInst_destroy $ram
for {set index 0} {$index < 8} {incr index} { odb::dbInst_destroy [$block findInst u_loose_$index] }
set feeds {}
for {set index 0} {$index < 8} {incr index} {
    foreach {bus input output} {llr1 A Y dec1 Y A} {
        set pin [expr {$bus eq "llr1" ? "llr1_data\[$index\]" : "dec1_bits\[$index\]"}]
        set feed [odb::dbInst_create $block $buffer u_feed_${bus}_$index]
        set slice_iterm [[$block findInst u_slice] findITerm $pin]
        $slice_iterm disconnect
        set inner [odb::dbNet_create $block feed_${bus}_$index]
        $slice_iterm connect $inner
        [$feed findITerm $input] connect $inner
        [$feed findITerm $output] connect [$block findNet $pin]
        lappend feeds $feed
    }
}
set status [catch {global_placement -skip_io} message]

set report [open $out a]
puts $report ""
puts $report "GLOBAL PLACEMENT, 16 feed cells between notch pins and ports"
puts $report "  global_placement: [first_line $status $message]"
puts $report "  feed cells in the notch after global placement: [count_in_notch $feeds] of [llength $feeds]"
foreach feed $feeds { puts $report "  [$feed getName] at [where $feed]" }
set status [catch {detailed_placement} message]
puts $report "  detailed_placement: [first_line $status $message]"
puts $report "  feed cells in the notch after detailed placement: [count_in_notch $feeds] of [llength $feeds]"
puts $report [join [placement_check feeds] \n]
close $report

write_def $work/notch_overlap_trial.def
