set design $::env(DESIGN)
set handoff $::env(HANDOFF_DIR)
set view $::env(HANDOFF_NAME)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $handoff

set_thread_count 4
read_db $::env(FINAL_DIR)/$design.odb

# ABSTRACT
# The writer blocks the bounding box on every layer, notch included. Its file is only the source of
# the pins and size, and the hand-off abstract gets its obstructions from the die's polygon.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)

# NETLIST
# Fillers, decaps and taps carry no logic and have no timing or simulation model, so the netlist leaves
# them out. The spare cells stay in it.
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $handoff/$view.v

# PARASITICS
# setRC.tcl is not sourced here. Its layer values would take the place of the rules' resistance, and
# the extraction would then read less than half the resistance that sign-off reads.
set spef_prefix $handoff/$view
source [file dirname [info script]]/extract.tcl
