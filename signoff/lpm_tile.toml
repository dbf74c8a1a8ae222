# Stage tile sign-off
include = "signoff/lpm_tile.limits.toml"
design = "designs/lpm_tile.json"

[files]
synth = "build/lpm_tile/1_synth.v"
odb = "build/lpm_tile/6_final.odb"
gds = "build/lpm_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpm_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpm_tile_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# the top's memories, which its bench instantiates around this block
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x256"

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

# The floorplan check must fail on a memory turned the wrong way.
[[fault]]
name = "rotated_macro"
build = "openroad -no_init -no_splash -exit tests/cases/floorplan_rotated_macro.tcl"
command = "env LEVEL=lpm_tile ODB=build/lpm_tile/4_1_gpl.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL macro_orientation"
needs = ["build/lpm_tile/4_1_gpl.odb"]
