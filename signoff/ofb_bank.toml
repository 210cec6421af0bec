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

# Port budgets, held in all eight placements, as the bank's constraints set them
# Every entry that names a port applies to it, so the first gives no input budget.
[[timing.port]]
name = "*"
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = ["rd_*", "fr_*", "al_take*", "ij_*"]
input_ns = [0.025, 0.620]

[[timing.port]]
name = ["rt_*", "cr_retire", "al_valid*", "al_row_*", "al_free*", "st_*"]
output_ns = [0.0, 0.640]

# Write commands come from one register a port at the elbow.
[[timing.port]]
name = ["wa_*", "wb_*"]
input_ns = [0.010, 0.700]

# The core reset drives synchronous resets inside without a port register.
[[timing.port]]
name = ["rst_core_n"]
input_ns = [0.025, 0.350]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.520]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.520]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
