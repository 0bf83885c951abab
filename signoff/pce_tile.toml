# pce_tile sign-off configuration
include = ["signoff/pce_tile.limits.toml", "signoff/pce_tile.power.toml"]
design = "designs/pce_tile.json"

[files]
synth = "build/pce_tile/1_synth.v"
odb = "build/pce_tile/final.odb"
gds = "build/pce_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pce_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Port budgets, derived in the tile budget guide so that one constraint set holds
# in all eight places of the strip
[[timing.port]]
name = "isect_*"
input_ns = [0.035, 0.56]
output_ns = [-0.05, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 22

[[timing.port]]
name = "color_*"
input_ns = [0.035, 0.56]
output_ns = [-0.05, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 22

[[timing.port]]
name = "walk_*"
input_ns = [0.01, 0.4]
output_ns = [-0.03, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "rst_n"
input_ns = [-0.025, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
input_ns = [-0.025, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.025, 5.0]
output_ns = [-0.03, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
input_ns = [-0.025, 0.2]
output_ns = [-0.03, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2
