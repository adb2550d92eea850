include = ["signoff/tiree_frc.limits.toml", "signoff/tiree_frc.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/tiree_frc.v"
def = "build/flow/9_final.def"
gds = "build/flow/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement"

# PORT BUDGETS OUTSIDE THE LOCKED LIST

# rst_n leaves a chip register beside the tile and gets the ingress ring's share of the cycle.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.272]

# In shift mode every port is timed against scan_clk with half its period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Each port is driven by a neighbour's or the chip's BUFx4f and loaded by a neighbour's input and a short wire.
[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5
