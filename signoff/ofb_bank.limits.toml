# Bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x128 = 6.0
fakeram7_256x32 = 2.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.914
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at the specification's 53% starting utilization, fixed at RTL freeze: 82.104 x 146.880 um
[[goal]]
figure = "die_area_um2"
max = 12060
