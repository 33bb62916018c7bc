# Top level: implementation side of the sign-off configuration
include = "signoff/lancetfish_pre.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/lancetfish_pre/synth/lancetfish_pre.v"
def = "build/flow/lancetfish_pre/final.def"
gds = "build/flow/lancetfish_pre/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lancetfish_pre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lancetfish_pre_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "pre_bank"
lef = "build/flow/pre_bank/pre_bank.lef"
gds = "build/flow/pre_bank/final.gds"
lib = { slow = "build/flow/pre_bank/pre_bank_ss.lib", typical = "build/flow/pre_bank/pre_bank_tt.lib", fast = "build/flow/pre_bank/pre_bank_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous engine reset, taken through a two-flop synchronizer"
