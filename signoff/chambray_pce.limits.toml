# chambray-pce top level: the specification's limits for the block as a whole

kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[goal]]
figure = "bench_sustained_keys_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_latency_cycles"
max = 44

[[goal]]
figure = "strip_aspect_ratio"
value = "die_width_um / die_height_um"
min = 4.9
max = 5.1

# Outline at 48% tile utilization: eight tiles of 17,500 um2 in the shape that a
# 5:1 strip needs, seven 10 um channels, and the bands and ends of the top
[[goal]]
figure = "die_area_um2"
max = 230000
