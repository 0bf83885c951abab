# pce_tile sign-off configuration
include = "signoff/pce_tile.limits.toml"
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
