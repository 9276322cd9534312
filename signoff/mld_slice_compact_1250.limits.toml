kind = "block"
kit = "asap7"
cells = 96000                  # twice the planned 48,000 placed cells, as in the frozen outline

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.85    # 2.5 mW at 1.1 GHz, scaled to 1.25 GHz

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORT BUDGETS, FUNCTIONAL
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = ["llr1_*"]
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["dec1_*"]
modes = ["func"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["llr2_*", "llr3_*"]
modes = ["func"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["dec2_*", "stall"]
modes = ["func"]
input_ns = [0.0, 0.455]

# PORT BUDGETS, RING CLOCK
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# PORT BUDGETS, OTHER PORTS
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# TARGETS FROM THE BENCH
[[goal]]
figure = "bench_min_throughput_pct"
min = 100

[[goal]]
figure = "bench_max_latency_l1_cycles"
max = 8

[[goal]]
figure = "bench_max_latency_l2_cycles"
max = 7

[[goal]]
figure = "bench_max_latency_l3_cycles"
max = 7

# POWER OF THE GRADE
# The chip's demapper budget is 64 slices at 45.0 mW, 2.88 W, with a symbol in every cycle. At 1.25 GHz the
# chip needs 57 slices, so a slice may draw 50.5 mW at line rate.
[[goal]]
figure = "power_mw"
max = 50.5

# OUTLINE OF THE COMPACT DERIVATIVE
# The specification's rule (a 1.6:1 L with its north-east quarter notched, 53% utilization) applied to
# release 5.0's netlist gives a bounding rectangle of about 17,120 um2. The band leaves room for the row
# grid and the width trim. The shape and the notch are held by the project's own floorplan check.
[[goal]]
figure = "die_area_um2"
min = 16900.0
max = 17300.0
