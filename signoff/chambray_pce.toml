# chambray_pce sign-off configuration
include = ["signoff/chambray_pce.limits.toml", "signoff/chambray_pce.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/chambray_pce/1_synth.v"
odb = "build/chambray_pce/final.odb"
gds = "build/chambray_pce/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chambray_pce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chambray_pce.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/sram/fakeram_256x128.sv"]

[[macro]]
name = "pce_tile"
lef = "build/pce_tile/views/pce_tile.lef"
gds = "build/pce_tile/final.gds"
lib = { slow = "build/pce_tile/views/pce_tile_ss.lib", typical = "build/pce_tile/views/pce_tile_tt.lib", fast = "build/pce_tile/views/pce_tile_ff.lib" }

# Crossings, named by their registers so that buffers added by repair leave them valid
[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
to = ["*_reset_sync.*_stage_n_reg", "g_tile_reset[*].u_sync.*_stage_n_reg"]
reason = "each reset asserts at once and is released through a two-flop reset synchronizer in each domain that it reaches"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.request_q_reg", "u_mgmt.core_ack_q_reg"]
to = ["u_mgmt.u_request_sync.first_stage*", "u_mgmt.u_ack_sync.first_stage*"]
reason = "four-phase register handshake, with the request and the acknowledge each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt.request_write_q_reg", "u_mgmt.request_addr_q[*]_reg", "u_mgmt.request_wdata_q[*]_reg"]
to = ["u_mgmt.core_write_q_reg", "u_mgmt.core_addr_q[*]_reg", "u_mgmt.core_wdata_q[*]_reg"]
reason = "request fields, held by the management side while its request is high and captured through a clock gate enabled from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt.core_rdata_q[*]_reg"]
to = ["reg_rdata[*]_reg"]
reason = "read data, held by the core while its acknowledge is high and captured through a clock gate enabled from the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Drivers and loads of every port, and the scan ports' budgets by mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2
