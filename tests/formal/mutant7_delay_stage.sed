# Mutant 7 of the sign-off draw: the core reset stuck at 0 in the stage-1 output control (rtl/delay_stage.sv:201).
s/^module delay_stage #($/module delay_stage_mutant #(/
s/^    if (reset | mask) begin$/    if (1'b0 | mask) begin/
