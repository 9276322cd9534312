# Mutant 94 sits in the controller, so the mutant copy of the slice takes the mutated controller.
s/^module mld_slice #($/module mld_slice_mutant #(/
s/^  pipe_ctrl u_ctrl ($/  pipe_ctrl_mutant u_ctrl (/
