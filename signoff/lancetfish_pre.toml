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
# (written by flow/power_sources.tcl, make power-sources)
[power]
sources.VDD = [["M9", 7.760, 27.151], ["M9", 7.760, 77.151], ["M9", 7.760, 127.151], ["M9", 58.160, 27.151], ["M9", 58.160, 77.151], ["M9", 58.160, 127.151], ["M9", 108.560, 27.151], ["M9", 108.560, 77.151], ["M9", 108.560, 127.151], ["M9", 158.960, 27.151], ["M9", 158.960, 77.151], ["M9", 158.960, 127.151], ["M9", 209.360, 27.151], ["M9", 209.360, 77.151], ["M9", 209.360, 127.151], ["M9", 259.760, 27.151], ["M9", 259.760, 77.151], ["M9", 259.760, 127.151], ["M9", 310.160, 27.151], ["M9", 310.160, 77.151], ["M9", 310.160, 127.151], ["M9", 360.560, 27.151], ["M9", 360.560, 77.151], ["M9", 360.560, 127.151], ["M9", 410.960, 27.151], ["M9", 410.960, 77.151], ["M9", 410.960, 127.151], ["M9", 461.360, 27.151], ["M9", 461.360, 77.151], ["M9", 461.360, 127.151], ["M9", 511.760, 27.151], ["M9", 511.760, 77.151], ["M9", 511.760, 127.151], ["M9", 562.160, 27.151], ["M9", 562.160, 77.151], ["M9", 562.160, 127.151], ["M9", 612.560, 27.151], ["M9", 612.560, 77.151], ["M9", 612.560, 127.151], ["M9", 662.960, 27.151], ["M9", 662.960, 77.151], ["M9", 662.960, 127.151], ["M9", 713.360, 27.151], ["M9", 713.360, 77.151], ["M9", 713.360, 127.151], ["M9", 763.760, 27.151], ["M9", 763.760, 77.151], ["M9", 763.760, 127.151], ["M9", 814.160, 27.151], ["M9", 814.160, 77.151], ["M9", 814.160, 127.151], ["M9", 864.560, 27.151], ["M9", 864.560, 77.151], ["M9", 864.560, 127.151], ["M9", 914.960, 27.151], ["M9", 914.960, 77.151], ["M9", 914.960, 127.151]]
sources.VSS = [["M9", 4.160, 27.151], ["M9", 4.160, 77.151], ["M9", 4.160, 127.151], ["M9", 54.560, 27.151], ["M9", 54.560, 77.151], ["M9", 54.560, 127.151], ["M9", 104.960, 27.151], ["M9", 104.960, 77.151], ["M9", 104.960, 127.151], ["M9", 155.360, 27.151], ["M9", 155.360, 77.151], ["M9", 155.360, 127.151], ["M9", 205.760, 27.151], ["M9", 205.760, 77.151], ["M9", 205.760, 127.151], ["M9", 256.160, 27.151], ["M9", 256.160, 77.151], ["M9", 256.160, 127.151], ["M9", 306.560, 27.151], ["M9", 306.560, 77.151], ["M9", 306.560, 127.151], ["M9", 356.960, 27.151], ["M9", 356.960, 77.151], ["M9", 356.960, 127.151], ["M9", 407.360, 27.151], ["M9", 407.360, 77.151], ["M9", 407.360, 127.151], ["M9", 457.760, 27.151], ["M9", 457.760, 77.151], ["M9", 457.760, 127.151], ["M9", 508.160, 27.151], ["M9", 508.160, 77.151], ["M9", 508.160, 127.151], ["M9", 558.560, 27.151], ["M9", 558.560, 77.151], ["M9", 558.560, 127.151], ["M9", 608.960, 27.151], ["M9", 608.960, 77.151], ["M9", 608.960, 127.151], ["M9", 659.360, 27.151], ["M9", 659.360, 77.151], ["M9", 659.360, 127.151], ["M9", 709.760, 27.151], ["M9", 709.760, 77.151], ["M9", 709.760, 127.151], ["M9", 760.160, 27.151], ["M9", 760.160, 77.151], ["M9", 760.160, 127.151], ["M9", 810.560, 27.151], ["M9", 810.560, 77.151], ["M9", 810.560, 127.151], ["M9", 860.960, 27.151], ["M9", 860.960, 77.151], ["M9", 860.960, 127.151], ["M9", 911.360, 27.151], ["M9", 911.360, 77.151], ["M9", 911.360, 127.151]]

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
