# A known value from the resets: the core's acknowledge held high while the core is in reset.
s/^    acknowledge <= request_seen;$/    acknowledge <= request_seen | core_reset;/
