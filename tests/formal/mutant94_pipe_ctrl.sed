# Mutant 94 of the sign-off draw: the core reset stuck at 0 in the sample accept (rtl/pipe_ctrl.sv:188).
s/^module pipe_ctrl ($/module pipe_ctrl_mutant (/
s/^  assign accept = ~core_reset;$/  assign accept = ~1'b0;/
