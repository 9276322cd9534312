# EXTRACTION
# Cuts take sign-off's resistance per via. The final database holds setRC.tcl's values for V1 to V8,
# but none for V9, and a database read from DEF holds none at all, which the extraction then guesses
# from each cut's size (12.2 MOhm on the layout of r11 against 9.2 MOhm in sign-off's file).
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X

# With the default context of five layers, metal two and more layers away is taken as ground, and the
# wire capacitance of r11's layout came out 10.8% over sign-off's. One layer of context and a coupling
# reach of three tracks bring it to 0.7% over, with the median net within 0.2% (run r14).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -context_depth 1 -cc_model 3

# The rules hold one model, so the slow and the fast file carry the same parasitics.
foreach spef_corner {slow fast} {
    write_spef ${spef_prefix}_$spef_corner.spef
}
