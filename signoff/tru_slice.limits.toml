# Texture residency unit slice (one sub-core's return slice, hardened, placed four times)
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram7_128x64 = 2.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 105.408 x 164.16 um, at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 17304
