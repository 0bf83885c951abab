# chambray-pce tile: the specification's limits for the hardened tile level

kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x64 = 1.5
fakeram7_64x256 = 1.5
fakeram_256x128 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at 48% utilization: nine SRAMs (10,438 um2) and the routed cell area of
# the first full pass (3,049 um2) at 48%, with the core margin
[[goal]]
figure = "die_area_um2"
max = 17500
