# Mutant 92 sits in the stage-2 queue alone, so only that instance takes the mutated queue.
s/^module bias_unit ($/module bias_unit_mutant (/
/^  prior_queue #($/{
  N
  N
  s/^  prior_queue #(\(\n    .WIDTH(64)\n  ) u_queue2 (\)$/  prior_queue_mutant #(\1/
}
