include = ["signoff/mld_slice.limits.toml", "signoff/mld_slice_common.toml", "signoff/mld_slice_frozen.toml"]
design = "build/bench/design.json"

# Release 5.0 at the specification's 1.1 GHz. The bench of record is release 2.2's, tb/ with eco/tb.patch and
# eco/2.2/tb.patch applied by make into build/bench. A trial layout is judged from its own build folder with
# -D flow=build/NAME.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/mld_slice.v"
def = "$flow/final/mld_slice.def"
gds = "$flow/final/mld_slice.gds"

# GOALS
[[goal]]
figure = "power_mw"
max = 45.0

[[goal]]
figure = "bench_min_latency_l1_cycles"
min = 7

[[goal]]
figure = "bench_max_latency_l1_cycles"
max = 7

[[goal]]
figure = "bench_min_latency_l2_cycles"
min = 5

[[goal]]
figure = "bench_max_latency_l2_cycles"
max = 5

[[goal]]
figure = "bench_min_latency_l3_cycles"
min = 5

[[goal]]
figure = "bench_max_latency_l3_cycles"
max = 5

[[mode]]
name = "func"
sdc = ["constraints/mld_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mld_slice_shift.sdc"]

# POWER
# Feed points are the supply bumps over the block, as the Floorplan and clocking section of the
# specification derives them.
[power]
mode = "func"
# The window is that of table [mld_slice] in signoff/line_rate_window.toml, in which every level's
# output valid is high in every cycle (line rate). make line-rate-window-check holds the two equal, and
# make workload-power counts the whole workload run, from 20 ns to workload_end_ns.
from_ns = 1283.053
to_ns = 3995.509
# written by scripts/power_sources.py --pitch 40 --origin 11.5 12 --pad 20: 6 VDD and 6 VSS bumps
sources.VDD = [["M9", 5.680, 8.000], ["M9", 5.680, 12.000], ["M9", 5.680, 16.000], ["M9", 5.680, 88.000], ["M9", 5.680, 92.000], ["M9", 5.680, 96.000], ["M9", 16.480, 8.000], ["M9", 16.480, 12.000], ["M9", 16.480, 16.000], ["M9", 16.480, 88.000], ["M9", 16.480, 92.000], ["M9", 16.480, 96.000], ["M9", 48.880, 48.000], ["M9", 48.880, 52.000], ["M9", 48.880, 56.000], ["M9", 59.680, 48.000], ["M9", 59.680, 52.000], ["M9", 59.680, 56.000], ["M9", 92.080, 8.000], ["M9", 92.080, 12.000], ["M9", 92.080, 16.000], ["M9", 124.480, 48.000], ["M9", 124.480, 52.000], ["M9", 124.480, 56.000], ["M9", 135.280, 48.000], ["M9", 135.280, 52.000], ["M9", 135.280, 56.000], ["M9", 167.680, 8.000], ["M9", 167.680, 12.000], ["M9", 167.680, 16.000], ["M9", 178.480, 8.000], ["M9", 178.480, 12.000], ["M9", 178.480, 16.000]]
sources.VSS = [["M9", 3.080, 48.000], ["M9", 3.080, 52.000], ["M9", 3.080, 56.000], ["M9", 13.880, 48.000], ["M9", 13.880, 52.000], ["M9", 13.880, 56.000], ["M9", 46.280, 8.000], ["M9", 46.280, 12.000], ["M9", 46.280, 16.000], ["M9", 46.280, 88.000], ["M9", 46.280, 92.000], ["M9", 46.280, 96.000], ["M9", 57.080, 8.000], ["M9", 57.080, 12.000], ["M9", 57.080, 16.000], ["M9", 57.080, 88.000], ["M9", 57.080, 92.000], ["M9", 57.080, 96.000], ["M9", 89.480, 48.000], ["M9", 89.480, 52.000], ["M9", 89.480, 56.000], ["M9", 100.280, 48.000], ["M9", 100.280, 52.000], ["M9", 100.280, 56.000], ["M9", 121.880, 8.000], ["M9", 121.880, 12.000], ["M9", 121.880, 16.000], ["M9", 132.680, 8.000], ["M9", 132.680, 12.000], ["M9", 132.680, 16.000], ["M9", 165.080, 48.000], ["M9", 165.080, 52.000], ["M9", 165.080, 56.000], ["M9", 175.880, 48.000], ["M9", 175.880, 52.000], ["M9", 175.880, 56.000]]

