# Planted difference for the self-test of mutant 109: the core reset no longer clears the acknowledge.
s/^      acknowledge <= 1'b0;$/      acknowledge <= request_seen;/
