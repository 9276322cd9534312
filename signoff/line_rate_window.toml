# Written by scripts/line_rate_window.py (make line-rate-window). Each window is the widest span of
# the RTL's test=workload500 run in which llr1_valid, llr2_valid and llr3_valid are all high, less 4 cycles
# at each end, from clock edge to clock edge.

[mld_slice]
period_ns = 0.909
from_ns = 1283.053
to_ns = 3995.509
cycles = 2984
all_high_from_ns = 1279.417
all_high_to_ns = 3999.145
workload_end_ns = 4955.868

[mld_slice_1250]
period_ns = 0.8
from_ns = 1171.600
to_ns = 3558.800
cycles = 2984
all_high_from_ns = 1168.400
all_high_to_ns = 3562.000
workload_end_ns = 4404.000

[mld_slice_compact]
period_ns = 0.909
from_ns = 1283.053
to_ns = 3995.509
cycles = 2984
all_high_from_ns = 1279.417
all_high_to_ns = 3999.145
workload_end_ns = 4955.868

[mld_slice_compact_1250]
period_ns = 0.8
from_ns = 1171.600
to_ns = 3558.800
cycles = 2984
all_high_from_ns = 1168.400
all_high_to_ns = 3562.000
workload_end_ns = 4404.000
