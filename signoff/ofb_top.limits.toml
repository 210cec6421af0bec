# Top level: the specification's limits
kind = "block"
kit = "asap7"
# Planned size corrected from the first synthesis to 57,000 cells (register count); ceiling at twice that
cells = 114000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.914
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Fabric arrival ports, west edge
[[timing.port]]
name = ["arr_a_*", "arr_b_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# Drain port to the DMA write engine, inner edges of the notch
[[timing.port]]
name = ["drn_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# Fault resolve from the translation unit, south edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

# Register port on clk_reg, south edge
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Scan ports in shift mode
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and drain latency from the testbench
[[goal]]
figure = "bench_park_rate"
min = 2.0

[[goal]]
figure = "bench_drain_rate"
min = 1.0

[[goal]]
figure = "bench_drain_latency_max"
max = 8

[[goal]]
figure = "bench_drain_latency_spread"
max = 0

# Outline fixed at RTL freeze: 543.024 x 354.240 um bounding box of the L, never to grow
[[goal]]
figure = "die_area_um2"
max = 192361
