# Mutant 109 of the sign-off draw: the valid bit stuck at 1 in the data gate of stage 2 (rtl/delay_stage.sv:191).
s/^module delay_stage #($/module delay_stage_mutant #(/
s/^    \.enable   (~read_stall & selected_half\[0\]),$/    .enable   (~read_stall \& 1'b1),/
