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

# Feed points 50 um apart on each rail's M9 straps, standing for the bump array
[power]
sources.VDD = [["M9", 7.360, 27.151], ["M9", 7.360, 77.151], ["M9", 7.360, 127.151], ["M9", 57.360, 27.151], ["M9", 57.360, 77.151], ["M9", 57.360, 127.151], ["M9", 107.360, 27.151], ["M9", 107.360, 77.151], ["M9", 107.360, 127.151], ["M9", 157.360, 27.151], ["M9", 157.360, 77.151], ["M9", 157.360, 127.151], ["M9", 207.360, 27.151], ["M9", 207.360, 77.151], ["M9", 207.360, 127.151], ["M9", 257.360, 27.151], ["M9", 257.360, 77.151], ["M9", 257.360, 127.151], ["M9", 307.360, 27.151], ["M9", 307.360, 77.151], ["M9", 307.360, 127.151], ["M9", 357.360, 27.151], ["M9", 357.360, 77.151], ["M9", 357.360, 127.151], ["M9", 407.360, 27.151], ["M9", 407.360, 77.151], ["M9", 407.360, 127.151], ["M9", 457.360, 27.151], ["M9", 457.360, 77.151], ["M9", 457.360, 127.151], ["M9", 507.360, 27.151], ["M9", 507.360, 77.151], ["M9", 507.360, 127.151], ["M9", 557.360, 27.151], ["M9", 557.360, 77.151], ["M9", 557.360, 127.151], ["M9", 607.360, 27.151], ["M9", 607.360, 77.151], ["M9", 607.360, 127.151], ["M9", 657.360, 27.151], ["M9", 657.360, 77.151], ["M9", 657.360, 127.151], ["M9", 707.360, 27.151], ["M9", 707.360, 77.151], ["M9", 707.360, 127.151], ["M9", 757.360, 27.151], ["M9", 757.360, 77.151], ["M9", 757.360, 127.151], ["M9", 807.360, 27.151], ["M9", 807.360, 77.151], ["M9", 807.360, 127.151], ["M9", 857.360, 27.151], ["M9", 857.360, 77.151], ["M9", 857.360, 127.151], ["M9", 907.360, 27.151], ["M9", 907.360, 77.151], ["M9", 907.360, 127.151]]
sources.VSS = [["M9", 4.160, 27.151], ["M9", 4.160, 77.151], ["M9", 4.160, 127.151], ["M9", 54.160, 27.151], ["M9", 54.160, 77.151], ["M9", 54.160, 127.151], ["M9", 104.160, 27.151], ["M9", 104.160, 77.151], ["M9", 104.160, 127.151], ["M9", 154.160, 27.151], ["M9", 154.160, 77.151], ["M9", 154.160, 127.151], ["M9", 204.160, 27.151], ["M9", 204.160, 77.151], ["M9", 204.160, 127.151], ["M9", 254.160, 27.151], ["M9", 254.160, 77.151], ["M9", 254.160, 127.151], ["M9", 304.160, 27.151], ["M9", 304.160, 77.151], ["M9", 304.160, 127.151], ["M9", 354.160, 27.151], ["M9", 354.160, 77.151], ["M9", 354.160, 127.151], ["M9", 404.160, 27.151], ["M9", 404.160, 77.151], ["M9", 404.160, 127.151], ["M9", 454.160, 27.151], ["M9", 454.160, 77.151], ["M9", 454.160, 127.151], ["M9", 504.160, 27.151], ["M9", 504.160, 77.151], ["M9", 504.160, 127.151], ["M9", 579.160, 27.151], ["M9", 579.160, 77.151], ["M9", 579.160, 127.151], ["M9", 629.160, 27.151], ["M9", 629.160, 77.151], ["M9", 629.160, 127.151], ["M9", 679.160, 27.151], ["M9", 679.160, 77.151], ["M9", 679.160, 127.151], ["M9", 729.160, 27.151], ["M9", 729.160, 77.151], ["M9", 729.160, 127.151], ["M9", 779.160, 27.151], ["M9", 779.160, 77.151], ["M9", 779.160, 127.151], ["M9", 829.160, 27.151], ["M9", 829.160, 77.151], ["M9", 829.160, 127.151], ["M9", 879.160, 27.151], ["M9", 879.160, 77.151], ["M9", 879.160, 127.151]]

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

[[coverage.exclude]]
module = "pre_ahb_slave"
text = ["default: begin"]
reason = "the state register is only ever written with the six listed codes, so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "pre_bank"
text = ["if (side_age[i] != '1) begin"]
reason = "a side row is released by age 10, so its 4-bit age never reaches the saturation value 15"

[[coverage.exclude]]
module = "pre_cfg_clk"
text = ["return sum[32] ? '1 : sum[31:0];"]
reason = "a 32-bit counter saturates only after 2^32 events, far beyond any simulation"

# Handshakes between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.config_request", "u_ahb_slave.snapshot_request", "u_cfg_clk.config_acknowledge", "u_cfg_clk.snapshot_acknowledge"]
modes = ["func"]
reason = "toggle request and acknowledge of the configuration and snapshot handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hreset_sync.meta"]
modes = ["func"]
reason = "the fabric reset is synchronous to hclk and reaches the clk side through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.config_word", "u_ahb_slave.config_index"]
modes = ["func"]
reason = "held configuration word and index, stable while the request is open; the clk side takes them when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.snapshot_address"]
modes = ["func"]
reason = "held snapshot address, stable while the snapshot request is open"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_clk.snapshot_word"]
modes = ["func"]
reason = "held snapshot word, stable until the next request; the slave takes it when the synchronized acknowledge toggles"

# Inputs that the function leaves unread
[[allow]]
what = "unread_input"
names = ["pkt_addr"]
reason = "the longest prefix is /64, so the low 64 address bits are never used"

[[allow]]
what = "unread_input"
names = ["pkt_len"]
reason = "the weight classes break at 128, 512 and 1024 bytes, so the low seven length bits are never used"

[[allow]]
what = "unread_input"
names = ["haddr", "htrans"]
reason = "every register is a word, so the byte-address bits and the BUSY bit of htrans are not decoded"
