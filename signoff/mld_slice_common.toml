# The status sequences of the runs ring, frames, resets and reset_sweep, repeated from other seeds, the two
# runs of the cases that release 2.0 lost (a short overlap of the resets with ring_clk at two clk edges, and
# clk stopped and then slower than ring_clk through a reset of both domains), and the three runs of the cases
# that release 2.1 lost: each reset alone at every edge of a shadow transfer at six clock ratios, and clk
# stopped across a ring reset.
[[extra_bench]]
top = "mld_slice_tb"
files = ["build/bench/tb/mld_model_pkg.sv", "build/bench/tb/mld_slice_tb.sv"]
plusargs = ["+test=ring +seed=31", "+test=frames +seed=32", "+test=resets +seed=33",
            "+test=reset_sweep +seed=34", "+test=short_overlap +seed=41", "+test=slow_start +seed=42",
            "+test=ring_reset_sweep +seed=51", "+test=core_reset_sweep +seed=52",
            "+test=clk_stop_sweep +seed=53"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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
