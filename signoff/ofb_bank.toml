# Bank partition sign-off
include = "signoff/ofb_bank.limits.toml"
design = "designs/ofb_bank.json"

[files]
synth = "build/ofb_bank/synth.v"
def = "build/ofb_bank/final.def"
gds = "build/ofb_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofb_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofb_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Port budgets, held in all eight placements
[[timing.port]]
name = "*"
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

# Write commands come from one register a port at the elbow, up to 450 um away.
[[timing.port]]
name = ["wa_*", "wb_*"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
