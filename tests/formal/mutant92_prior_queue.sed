# Mutant 92 of the sign-off draw: push inverted in the first-entry write of the stage-2 queue (rtl/prior_queue.sv:43).
s/^module prior_queue #($/module prior_queue_mutant #(/
s/^    write_first = (push & land_first) | (removed == 2'd1);$/    write_first = (~push \& land_first) | (removed == 2'd1);/
