# Top level sign-off
include = ["signoff/ofb_top.limits.toml", "signoff/ofb_top.bumps.toml"]
design = "designs/ofb_top.json"
patience = 4

[files]
synth = "build/ofb_top/synth.v"
def = "build/ofb_top/final.def"
gds = "build/ofb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofb_top.shift.sdc"]

# Hardened bank partition, placed eight times
[[macro]]
name = "ofb_bank"
lef = "build/ofb_bank/abstract/ofb_bank.lef"
gds = "build/ofb_bank/final.gds"
lib = { slow = "build/ofb_bank/abstract/ofb_bank_slow.lib", typical = "build/ofb_bank/abstract/ofb_bank_typical.lib", fast = "build/ofb_bank/abstract/ofb_bank_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Port budgets in the modes that the specification leaves open
# The tester holds the scan ports in func and reads nothing from them, so they get a nominal
# 10 ps outside there. The functional ports keep their func budgets in shift.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.010]
output_ns = [0.0, 0.010]

[[timing.port]]
name = ["arr_a_*", "arr_b_*"]
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["drn_*"]
modes = ["shift"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# Register port handshake between clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_register_front.cross_req", "u_registers.cross_ack"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_front.cross_write", "u_register_front.cross_addr", "u_register_front.cross_wdata", "u_registers.cross_rdata"]
reason = "held stable while the request or acknowledge level is high, and captured only after the synchronized level is seen"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a reset synchronizer in its own domain"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Register port bits that no register uses
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]"]
reason = "Register addresses are word aligned, so the two byte-address bits are not decoded; write data bits 15 to 11 and 29 to 25 belong to no field of any register in the register map."
