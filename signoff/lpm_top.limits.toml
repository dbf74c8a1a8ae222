# Top level: ingress, root and result tables, clock tree, four tiles and the leaf
kind = "block"
kit = "asap7"
cells = 11000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Parser side, west edge
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Next-hop resolver side, east edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 2.5
macro_mw.fakeram7_2048x39 = 2.0

# One lookup per cycle, sustained
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

# Request to result without contention
[[goal]]
figure = "bench_latency_cycles"
max = 40

# Die from the partitions' outlines at 54% utilization and channels of 12 um
[[goal]]
figure = "die_area_um2"
max = 117800
