set top        $env(SYNTH_TOP)
set sources    $env(SYNTH_FILES)
set sdc        $env(SYNTH_SDC)
set out_dir    $env(SYNTH_OUT)
set lanes      [expr {[info exists env(SYNTH_LANES)] ? $env(SYNTH_LANES) : 8}]
set threads    [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]
set platform   $env(FLOW_HOME)/platforms/asap7
set nldm       $platform/lib/NLDM

set_thread_count $threads

# LIBRARIES
# LVT is read first, so it sets the units and is preferred; SLVT twins carry a leakage price.
foreach vt {LVT SLVT} {
    read_liberty [list \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $nldm/fakeram_256x64.lib
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# CELL CHOICE
# Flops without a scan twin are barred, so every register maps to DFFHQN and can be swapped for SDFH.
# Flops stay LVT.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* *DFF*_ASAP7_75t_SL]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# REGISTERS
# Registers keep their names and stay, also where constant or equal, so the outline frozen
# from this netlist holds what the layout will hold.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Only the slice has the parameter LANES. A lane is synthesized alone for its equivalence check.
set parameters [expr {$top eq "mld_slice" ? [list -parameter LANES=$lanes] : {}}]
read_rtl -top $top {*}$parameters $sources
set sdc_mode func
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort $env(SYNTH_EFFORT)

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_self_check > $out_dir/self_check.rpt
write_register_record $out_dir/registers.txt
write_netlist $out_dir/$top.v
