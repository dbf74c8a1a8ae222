# Leaf partition sign-off
include = "signoff/lpm_leaf.limits.toml"
design = "designs/lpm_leaf.json"

[files]
synth = "build/lpm_leaf/1_synth.v"
odb = "build/lpm_leaf/6_final.odb"
gds = "build/lpm_leaf/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_leaf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_leaf_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# the top's memories, which its bench instantiates around this block
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x256"

# The leaf has 256 lines, so it ignores bit 8 of the line number on the hop
[[allow]]
what = "unread_input"
names = ["in_node[8]"]
reason = "the leaf memory has 256 lines and the interface specifies that bit 8 of the tile's line number is ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and the chain is stitched by location after placement"

# Port budgets, derived in doc/constraints.rst
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["in_*", "rst_n", "scan_en", "test_mode"]
input_ns = [-0.035, 0.55]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["out_*"]
output_ns = [-0.02, 0.78]
load_ff = 10

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [-0.035, 0.55]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [-0.02, 0.78]
load_ff = 10

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [-0.035, 5.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [-0.02, 5.0]
load_ff = 10

[power]
workload = "test=workload"
