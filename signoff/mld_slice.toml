include = "signoff/mld_slice.limits.toml"
design = "build/bench/design.json"

# Release 3.0. The bench of record is release 2.2's, tb/ with eco/tb.patch and eco/2.2/tb.patch applied by make
# into build/bench. A trial layout is judged from its own build folder with -D flow=build/NAME.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/mld_slice.v"
def = "$flow/final/mld_slice.def"
gds = "$flow/final/mld_slice.gds"

# Release 3.0 is a new layout on release 2.2's abstract. make builds release 2.2's routed layout from its
# commit into build/release_2.2, without its sign-off run.
[frozen]
start = "build/release_2.2/build/eco22/final/mld_slice.def"
keep = ["ports", "pins", "pin_order", "outline"]

# GOALS OF RELEASE 3.0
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

# The status sequences of the runs ring, frames, resets and reset_sweep, repeated from other seeds, the two
# runs of the cases that release 2.0 lost (a short overlap of the resets with ring_clk at two clk edges, and
# clk stopped and then slower than ring_clk through a reset of both domains), and the three runs of the cases
# that release 2.1 lost: each reset alone at every edge of a shadow transfer at six clock ratios, and clk
# stopped across a ring reset.
[[extra_bench]]
top = "mld_slice_tb"
files = ["build/bench/tb/mld_model_pkg.sv", "build/bench/tb/mld_slice_tb.sv"]
plusargs = ["+test=ring +seed=31", "+test=frames +seed=32", "+test=resets +seed=33", "+test=reset_sweep +seed=34",
            "+test=short_overlap +seed=41", "+test=slow_start +seed=42", "+test=ring_reset_sweep +seed=51",
            "+test=core_reset_sweep +seed=52", "+test=clk_stop_sweep +seed=53"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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
# The window leaves out the bench's start-up and the status capture at the end of the workload run.
from_ns = 20
to_ns = "workload_end_ns"
# written by scripts/power_sources.py --pitch 40 --origin 11.5 12 --pad 20: 6 VDD and 6 VSS bumps
sources.VDD = [["M9", 5.680, 8.000], ["M9", 5.680, 12.000], ["M9", 5.680, 16.000], ["M9", 5.680, 88.000], ["M9", 5.680, 92.000], ["M9", 5.680, 96.000], ["M9", 16.480, 8.000], ["M9", 16.480, 12.000], ["M9", 16.480, 16.000], ["M9", 16.480, 88.000], ["M9", 16.480, 92.000], ["M9", 16.480, 96.000], ["M9", 48.880, 48.000], ["M9", 48.880, 52.000], ["M9", 48.880, 56.000], ["M9", 59.680, 48.000], ["M9", 59.680, 52.000], ["M9", 59.680, 56.000], ["M9", 92.080, 8.000], ["M9", 92.080, 12.000], ["M9", 92.080, 16.000], ["M9", 124.480, 48.000], ["M9", 124.480, 52.000], ["M9", 124.480, 56.000], ["M9", 135.280, 48.000], ["M9", 135.280, 52.000], ["M9", 135.280, 56.000], ["M9", 167.680, 8.000], ["M9", 167.680, 12.000], ["M9", 167.680, 16.000], ["M9", 178.480, 8.000], ["M9", 178.480, 12.000], ["M9", 178.480, 16.000]]
sources.VSS = [["M9", 3.080, 48.000], ["M9", 3.080, 52.000], ["M9", 3.080, 56.000], ["M9", 13.880, 48.000], ["M9", 13.880, 52.000], ["M9", 13.880, 56.000], ["M9", 46.280, 8.000], ["M9", 46.280, 12.000], ["M9", 46.280, 16.000], ["M9", 46.280, 88.000], ["M9", 46.280, 92.000], ["M9", 46.280, 96.000], ["M9", 57.080, 8.000], ["M9", 57.080, 12.000], ["M9", 57.080, 16.000], ["M9", 57.080, 88.000], ["M9", 57.080, 92.000], ["M9", 57.080, 96.000], ["M9", 89.480, 48.000], ["M9", 89.480, 52.000], ["M9", 89.480, 56.000], ["M9", 100.280, 48.000], ["M9", 100.280, 52.000], ["M9", 100.280, 56.000], ["M9", 121.880, 8.000], ["M9", 121.880, 12.000], ["M9", 121.880, 16.000], ["M9", 132.680, 8.000], ["M9", 132.680, 12.000], ["M9", 132.680, 16.000], ["M9", 165.080, 48.000], ["M9", 165.080, 52.000], ["M9", 165.080, 56.000], ["M9", 175.880, 48.000], ["M9", 175.880, 52.000], ["M9", 175.880, 56.000]]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_bias.live", "u_bias.pending_valid", "u_ctrl.fs_request", "u_ring.fs_acknowledge", "u_handshake.acknowledge", "u_handshake.request", "u_handshake.want"]
reason = "handshake, status request and acknowledge, and status levels between clk and ring_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_ring_sync.u_sync.stage1"]
modes = ["func"]
reason = "the core reset also clears the shadow's valid flag and the ring's status bit while the ring sees both resets, through its own synchronizer into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow_priors", "u_ring.shadow_d1", "u_ring.shadow_d2"]
to = ["u_bias.pending_priors", "u_bias.pending_d1", "u_bias.pending_d2"]
reason = "the shadow holds still from the request until the acknowledge is seen low again, and the core copies it only once the synchronized request is seen; neither reset touches the request or the acknowledge, so no reset of either domain lets the ring write the shadow while the core may copy it"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.fs_clear"]
to = ["u_ring.fs_close"]
reason = "the status request's data bit is loaded with the request and holds until the acknowledge is seen, and the ring reads it only at the arrival, two edges after its synchronizer first sees the request; the acknowledge follows the synchronized request alone, so it never rises for a request that the ring has not read"
