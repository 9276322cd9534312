include = ["signoff/mld_slice_compact.limits.toml", "signoff/mld_slice_common.toml"]
design = "build/bench/design.json"

# The compact derivative of release 6.0 with clk at 0.909 ns: release 5.0's netlist in the outline that the
# specification's rule gives it (section Compact outline), laid out by make OUTLINE=compact into
# build/flow_compact. The bench of record is the same as for the released macro. A trial layout is judged
# from its own build folder with -D flow=build/NAME.
[vars]
flow = "build/flow_compact"

[files]
synth = "build/flow/synth/mld_slice.v"
def = "$flow/final/mld_slice.def"
gds = "$flow/final/mld_slice.gds"

# GOALS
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
# The window is that of table [mld_slice_compact] in signoff/line_rate_window.toml, in which every level's
# output valid is high in every cycle (line rate). make line-rate-window-check holds the two equal, and
# make workload-power counts the whole workload run, from 20 ns to workload_end_ns.
from_ns = 1283.053
to_ns = 3995.509
# written by scripts/power_sources.py --pitch 40 --origin 11.5 12 --pad 20: 4 VDD and 4 VSS bumps
sources.VDD = [["M9", 6.080, 8.000], ["M9", 6.080, 12.000], ["M9", 6.080, 16.000], ["M9", 6.080, 88.000], ["M9", 6.080, 92.000], ["M9", 6.080, 96.000], ["M9", 14.180, 8.000], ["M9", 14.180, 12.000], ["M9", 14.180, 16.000], ["M9", 14.180, 88.000], ["M9", 14.180, 92.000], ["M9", 14.180, 96.000], ["M9", 46.580, 48.000], ["M9", 46.580, 52.000], ["M9", 46.580, 56.000], ["M9", 54.680, 48.000], ["M9", 54.680, 52.000], ["M9", 54.680, 56.000], ["M9", 87.080, 8.000], ["M9", 87.080, 12.000], ["M9", 87.080, 16.000], ["M9", 95.180, 8.000], ["M9", 95.180, 12.000], ["M9", 95.180, 16.000]]
sources.VSS = [["M9", 3.080, 48.000], ["M9", 3.080, 52.000], ["M9", 3.080, 56.000], ["M9", 11.180, 48.000], ["M9", 11.180, 52.000], ["M9", 11.180, 56.000], ["M9", 19.280, 48.000], ["M9", 19.280, 52.000], ["M9", 19.280, 56.000], ["M9", 43.580, 8.000], ["M9", 43.580, 12.000], ["M9", 43.580, 16.000], ["M9", 43.580, 88.000], ["M9", 43.580, 92.000], ["M9", 43.580, 96.000], ["M9", 51.680, 8.000], ["M9", 51.680, 12.000], ["M9", 51.680, 16.000], ["M9", 51.680, 88.000], ["M9", 51.680, 92.000], ["M9", 51.680, 96.000], ["M9", 59.780, 8.000], ["M9", 59.780, 12.000], ["M9", 59.780, 16.000], ["M9", 59.780, 88.000], ["M9", 59.780, 92.000], ["M9", 59.780, 96.000], ["M9", 124.580, 8.000], ["M9", 124.580, 12.000], ["M9", 124.580, 16.000], ["M9", 132.680, 8.000], ["M9", 132.680, 12.000], ["M9", 132.680, 16.000], ["M9", 140.780, 8.000], ["M9", 140.780, 12.000], ["M9", 140.780, 16.000]]

