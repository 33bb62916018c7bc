# Bank partition: implementation side of the sign-off configuration
include = "signoff/pre_bank.limits.toml"
design = "designs/pre_bank.json"
patience = 3

[files]
synth = "build/flow/pre_bank/synth/pre_bank.v"
def = "build/flow/pre_bank/final.def"
gds = "build/flow/pre_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pre_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pre_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Partition ports, from the hub registers about 550 um away
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "scan enable is held for a whole shift"

[[coverage.exclude]]
module = "pre_bank"
text = ["if (side_age[i] != '1) begin"]
reason = "a side row is released by age 10, so its 4-bit age never reaches the saturation value 15"
