# Top level, ECO revision (insert hold): the base top's routed database rewired by
# the metal-only ECO script, against the patched RTL synthesized again
include = "signoff/lancetfish_pre.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/lancetfish_pre.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# Budget of the ECO at the top. The change is made of spare cells, so both figures
# must read 0; the spares it takes are held to the same 150 by the ECO script.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 400

# A metal-only change removes and resizes no cell: a spare tie whose loads the ECO
# claimed keeps its output net, with that one pin on it
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[frozen]
start = "build/flow/lancetfish_pre/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "a metal-only ECO on the spare pool: every cell, fill included, keeps its master and place, and the spare flops were clock sinks from the base's tree"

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

# Feed points standing for the bump array: a 16 um pad every 50 um for each rail, VSS
# offset by half a pitch, with points on each M9 strap of its rail under a pad
# (written by flow/power_sources.tcl, make power-sources, for the die of the five-slot floorplan)
[power]
sources.VDD = [["M9", 22.160, 20.470], ["M9", 22.160, 23.670], ["M9", 22.160, 26.870], ["M9", 22.160, 30.070], ["M9", 22.160, 33.270], ["M9", 14.960, 20.470], ["M9", 14.960, 23.670], ["M9", 14.960, 26.870], ["M9", 14.960, 30.070], ["M9", 14.960, 33.270], ["M9", 22.160, 70.470], ["M9", 22.160, 73.670], ["M9", 22.160, 76.870], ["M9", 22.160, 80.070], ["M9", 22.160, 83.270], ["M9", 14.960, 70.470], ["M9", 14.960, 73.670], ["M9", 14.960, 76.870], ["M9", 14.960, 80.070], ["M9", 14.960, 83.270], ["M9", 22.160, 120.470], ["M9", 22.160, 123.670], ["M9", 22.160, 126.870], ["M9", 22.160, 130.070], ["M9", 22.160, 133.270], ["M9", 14.960, 120.470], ["M9", 14.960, 123.670], ["M9", 14.960, 126.870], ["M9", 14.960, 130.070], ["M9", 14.960, 133.270], ["M9", 72.560, 20.470], ["M9", 72.560, 23.670], ["M9", 72.560, 26.870], ["M9", 72.560, 30.070], ["M9", 72.560, 33.270], ["M9", 65.360, 20.470], ["M9", 65.360, 23.670], ["M9", 65.360, 26.870], ["M9", 65.360, 30.070], ["M9", 65.360, 33.270], ["M9", 72.560, 70.470], ["M9", 72.560, 73.670], ["M9", 72.560, 76.870], ["M9", 72.560, 80.070], ["M9", 72.560, 83.270], ["M9", 65.360, 70.470], ["M9", 65.360, 73.670], ["M9", 65.360, 76.870], ["M9", 65.360, 80.070], ["M9", 65.360, 83.270], ["M9", 72.560, 120.470], ["M9", 72.560, 123.670], ["M9", 72.560, 126.870], ["M9", 72.560, 130.070], ["M9", 72.560, 133.270], ["M9", 65.360, 120.470], ["M9", 65.360, 123.670], ["M9", 65.360, 126.870], ["M9", 65.360, 130.070], ["M9", 65.360, 133.270], ["M9", 122.960, 20.470], ["M9", 122.960, 23.670], ["M9", 122.960, 26.870], ["M9", 122.960, 30.070], ["M9", 122.960, 33.270], ["M9", 115.760, 20.470], ["M9", 115.760, 23.670], ["M9", 115.760, 26.870], ["M9", 115.760, 30.070], ["M9", 115.760, 33.270], ["M9", 122.960, 70.470], ["M9", 122.960, 73.670], ["M9", 122.960, 76.870], ["M9", 122.960, 80.070], ["M9", 122.960, 83.270], ["M9", 115.760, 70.470], ["M9", 115.760, 73.670], ["M9", 115.760, 76.870], ["M9", 115.760, 80.070], ["M9", 115.760, 83.270], ["M9", 122.960, 120.470], ["M9", 122.960, 123.670], ["M9", 122.960, 126.870], ["M9", 122.960, 130.070], ["M9", 122.960, 133.270], ["M9", 115.760, 120.470], ["M9", 115.760, 123.670], ["M9", 115.760, 126.870], ["M9", 115.760, 130.070], ["M9", 115.760, 133.270], ["M9", 173.360, 20.470], ["M9", 173.360, 23.670], ["M9", 173.360, 26.870], ["M9", 173.360, 30.070], ["M9", 173.360, 33.270], ["M9", 166.160, 20.470], ["M9", 166.160, 23.670], ["M9", 166.160, 26.870], ["M9", 166.160, 30.070], ["M9", 166.160, 33.270], ["M9", 173.360, 70.470], ["M9", 173.360, 73.670], ["M9", 173.360, 76.870], ["M9", 173.360, 80.070], ["M9", 173.360, 83.270], ["M9", 166.160, 70.470], ["M9", 166.160, 73.670], ["M9", 166.160, 76.870], ["M9", 166.160, 80.070], ["M9", 166.160, 83.270], ["M9", 173.360, 120.470], ["M9", 173.360, 123.670], ["M9", 173.360, 126.870], ["M9", 173.360, 130.070], ["M9", 173.360, 133.270], ["M9", 166.160, 120.470], ["M9", 166.160, 123.670], ["M9", 166.160, 126.870], ["M9", 166.160, 130.070], ["M9", 166.160, 133.270], ["M9", 223.760, 20.470], ["M9", 223.760, 23.670], ["M9", 223.760, 26.870], ["M9", 223.760, 30.070], ["M9", 223.760, 33.270], ["M9", 216.560, 20.470], ["M9", 216.560, 23.670], ["M9", 216.560, 26.870], ["M9", 216.560, 30.070], ["M9", 216.560, 33.270], ["M9", 223.760, 70.470], ["M9", 223.760, 73.670], ["M9", 223.760, 76.870], ["M9", 223.760, 80.070], ["M9", 223.760, 83.270], ["M9", 216.560, 70.470], ["M9", 216.560, 73.670], ["M9", 216.560, 76.870], ["M9", 216.560, 80.070], ["M9", 216.560, 83.270], ["M9", 223.760, 120.470], ["M9", 223.760, 123.670], ["M9", 223.760, 126.870], ["M9", 223.760, 130.070], ["M9", 223.760, 133.270], ["M9", 216.560, 120.470], ["M9", 216.560, 123.670], ["M9", 216.560, 126.870], ["M9", 216.560, 130.070], ["M9", 216.560, 133.270], ["M9", 274.160, 20.470], ["M9", 274.160, 23.670], ["M9", 274.160, 26.870], ["M9", 274.160, 30.070], ["M9", 274.160, 33.270], ["M9", 266.960, 20.470], ["M9", 266.960, 23.670], ["M9", 266.960, 26.870], ["M9", 266.960, 30.070], ["M9", 266.960, 33.270], ["M9", 274.160, 70.470], ["M9", 274.160, 73.670], ["M9", 274.160, 76.870], ["M9", 274.160, 80.070], ["M9", 274.160, 83.270], ["M9", 266.960, 70.470], ["M9", 266.960, 73.670], ["M9", 266.960, 76.870], ["M9", 266.960, 80.070], ["M9", 266.960, 83.270], ["M9", 274.160, 120.470], ["M9", 274.160, 123.670], ["M9", 274.160, 126.870], ["M9", 274.160, 130.070], ["M9", 274.160, 133.270], ["M9", 266.960, 120.470], ["M9", 266.960, 123.670], ["M9", 266.960, 126.870], ["M9", 266.960, 130.070], ["M9", 266.960, 133.270], ["M9", 324.560, 20.470], ["M9", 324.560, 23.670], ["M9", 324.560, 26.870], ["M9", 324.560, 30.070], ["M9", 324.560, 33.270], ["M9", 317.360, 20.470], ["M9", 317.360, 23.670], ["M9", 317.360, 26.870], ["M9", 317.360, 30.070], ["M9", 317.360, 33.270], ["M9", 324.560, 70.470], ["M9", 324.560, 73.670], ["M9", 324.560, 76.870], ["M9", 324.560, 80.070], ["M9", 324.560, 83.270], ["M9", 317.360, 70.470], ["M9", 317.360, 73.670], ["M9", 317.360, 76.870], ["M9", 317.360, 80.070], ["M9", 317.360, 83.270], ["M9", 324.560, 120.470], ["M9", 324.560, 123.670], ["M9", 324.560, 126.870], ["M9", 324.560, 130.070], ["M9", 324.560, 133.270], ["M9", 317.360, 120.470], ["M9", 317.360, 123.670], ["M9", 317.360, 126.870], ["M9", 317.360, 130.070], ["M9", 317.360, 133.270], ["M9", 374.960, 20.470], ["M9", 374.960, 23.670], ["M9", 374.960, 26.870], ["M9", 374.960, 30.070], ["M9", 374.960, 33.270], ["M9", 367.760, 20.470], ["M9", 367.760, 23.670], ["M9", 367.760, 26.870], ["M9", 367.760, 30.070], ["M9", 367.760, 33.270], ["M9", 374.960, 70.470], ["M9", 374.960, 73.670], ["M9", 374.960, 76.870], ["M9", 374.960, 80.070], ["M9", 374.960, 83.270], ["M9", 367.760, 70.470], ["M9", 367.760, 73.670], ["M9", 367.760, 76.870], ["M9", 367.760, 80.070], ["M9", 367.760, 83.270], ["M9", 374.960, 120.470], ["M9", 374.960, 123.670], ["M9", 374.960, 126.870], ["M9", 374.960, 130.070], ["M9", 374.960, 133.270], ["M9", 367.760, 120.470], ["M9", 367.760, 123.670], ["M9", 367.760, 126.870], ["M9", 367.760, 130.070], ["M9", 367.760, 133.270], ["M9", 425.360, 20.470], ["M9", 425.360, 23.670], ["M9", 425.360, 26.870], ["M9", 425.360, 30.070], ["M9", 425.360, 33.270], ["M9", 418.160, 20.470], ["M9", 418.160, 23.670], ["M9", 418.160, 26.870], ["M9", 418.160, 30.070], ["M9", 418.160, 33.270], ["M9", 425.360, 70.470], ["M9", 425.360, 73.670], ["M9", 425.360, 76.870], ["M9", 425.360, 80.070], ["M9", 425.360, 83.270], ["M9", 418.160, 70.470], ["M9", 418.160, 73.670], ["M9", 418.160, 76.870], ["M9", 418.160, 80.070], ["M9", 418.160, 83.270], ["M9", 425.360, 120.470], ["M9", 425.360, 123.670], ["M9", 425.360, 126.870], ["M9", 425.360, 130.070], ["M9", 425.360, 133.270], ["M9", 418.160, 120.470], ["M9", 418.160, 123.670], ["M9", 418.160, 126.870], ["M9", 418.160, 130.070], ["M9", 418.160, 133.270], ["M9", 475.760, 20.470], ["M9", 475.760, 23.670], ["M9", 475.760, 26.870], ["M9", 475.760, 30.070], ["M9", 475.760, 33.270], ["M9", 468.560, 20.470], ["M9", 468.560, 23.670], ["M9", 468.560, 26.870], ["M9", 468.560, 30.070], ["M9", 468.560, 33.270], ["M9", 461.360, 20.470], ["M9", 461.360, 23.670], ["M9", 461.360, 26.870], ["M9", 461.360, 30.070], ["M9", 461.360, 33.270], ["M9", 475.760, 70.470], ["M9", 475.760, 73.670], ["M9", 475.760, 76.870], ["M9", 475.760, 80.070], ["M9", 475.760, 83.270], ["M9", 468.560, 70.470], ["M9", 468.560, 73.670], ["M9", 468.560, 76.870], ["M9", 468.560, 80.070], ["M9", 468.560, 83.270], ["M9", 461.360, 70.470], ["M9", 461.360, 73.670], ["M9", 461.360, 76.870], ["M9", 461.360, 80.070], ["M9", 461.360, 83.270], ["M9", 475.760, 120.470], ["M9", 475.760, 123.670], ["M9", 475.760, 126.870], ["M9", 475.760, 130.070], ["M9", 475.760, 133.270], ["M9", 468.560, 120.470], ["M9", 468.560, 123.670], ["M9", 468.560, 126.870], ["M9", 468.560, 130.070], ["M9", 468.560, 133.270], ["M9", 461.360, 120.470], ["M9", 461.360, 123.670], ["M9", 461.360, 126.870], ["M9", 461.360, 130.070], ["M9", 461.360, 133.270], ["M9", 526.160, 20.470], ["M9", 526.160, 23.670], ["M9", 526.160, 26.870], ["M9", 526.160, 30.070], ["M9", 526.160, 33.270], ["M9", 518.960, 20.470], ["M9", 518.960, 23.670], ["M9", 518.960, 26.870], ["M9", 518.960, 30.070], ["M9", 518.960, 33.270], ["M9", 511.760, 20.470], ["M9", 511.760, 23.670], ["M9", 511.760, 26.870], ["M9", 511.760, 30.070], ["M9", 511.760, 33.270], ["M9", 526.160, 70.470], ["M9", 526.160, 73.670], ["M9", 526.160, 76.870], ["M9", 526.160, 80.070], ["M9", 526.160, 83.270], ["M9", 518.960, 70.470], ["M9", 518.960, 73.670], ["M9", 518.960, 76.870], ["M9", 518.960, 80.070], ["M9", 518.960, 83.270], ["M9", 511.760, 70.470], ["M9", 511.760, 73.670], ["M9", 511.760, 76.870], ["M9", 511.760, 80.070], ["M9", 511.760, 83.270], ["M9", 526.160, 120.470], ["M9", 526.160, 123.670], ["M9", 526.160, 126.870], ["M9", 526.160, 130.070], ["M9", 526.160, 133.270], ["M9", 518.960, 120.470], ["M9", 518.960, 123.670], ["M9", 518.960, 126.870], ["M9", 518.960, 130.070], ["M9", 518.960, 133.270], ["M9", 511.760, 120.470], ["M9", 511.760, 123.670], ["M9", 511.760, 126.870], ["M9", 511.760, 130.070], ["M9", 511.760, 133.270], ["M9", 576.560, 20.470], ["M9", 576.560, 23.670], ["M9", 576.560, 26.870], ["M9", 576.560, 30.070], ["M9", 576.560, 33.270], ["M9", 569.360, 20.470], ["M9", 569.360, 23.670], ["M9", 569.360, 26.870], ["M9", 569.360, 30.070], ["M9", 569.360, 33.270], ["M9", 562.160, 20.470], ["M9", 562.160, 23.670], ["M9", 562.160, 26.870], ["M9", 562.160, 30.070], ["M9", 562.160, 33.270], ["M9", 576.560, 70.470], ["M9", 576.560, 73.670], ["M9", 576.560, 76.870], ["M9", 576.560, 80.070], ["M9", 576.560, 83.270], ["M9", 569.360, 70.470], ["M9", 569.360, 73.670], ["M9", 569.360, 76.870], ["M9", 569.360, 80.070], ["M9", 569.360, 83.270], ["M9", 562.160, 70.470], ["M9", 562.160, 73.670], ["M9", 562.160, 76.870], ["M9", 562.160, 80.070], ["M9", 562.160, 83.270], ["M9", 576.560, 120.470], ["M9", 576.560, 123.670], ["M9", 576.560, 126.870], ["M9", 576.560, 130.070], ["M9", 576.560, 133.270], ["M9", 569.360, 120.470], ["M9", 569.360, 123.670], ["M9", 569.360, 126.870], ["M9", 569.360, 130.070], ["M9", 569.360, 133.270], ["M9", 562.160, 120.470], ["M9", 562.160, 123.670], ["M9", 562.160, 126.870], ["M9", 562.160, 130.070], ["M9", 562.160, 133.270], ["M9", 626.960, 20.470], ["M9", 626.960, 23.670], ["M9", 626.960, 26.870], ["M9", 626.960, 30.070], ["M9", 626.960, 33.270], ["M9", 619.760, 20.470], ["M9", 619.760, 23.670], ["M9", 619.760, 26.870], ["M9", 619.760, 30.070], ["M9", 619.760, 33.270], ["M9", 612.560, 20.470], ["M9", 612.560, 23.670], ["M9", 612.560, 26.870], ["M9", 612.560, 30.070], ["M9", 612.560, 33.270], ["M9", 626.960, 70.470], ["M9", 626.960, 73.670], ["M9", 626.960, 76.870], ["M9", 626.960, 80.070], ["M9", 626.960, 83.270], ["M9", 619.760, 70.470], ["M9", 619.760, 73.670], ["M9", 619.760, 76.870], ["M9", 619.760, 80.070], ["M9", 619.760, 83.270], ["M9", 612.560, 70.470], ["M9", 612.560, 73.670], ["M9", 612.560, 76.870], ["M9", 612.560, 80.070], ["M9", 612.560, 83.270], ["M9", 626.960, 120.470], ["M9", 626.960, 123.670], ["M9", 626.960, 126.870], ["M9", 626.960, 130.070], ["M9", 626.960, 133.270], ["M9", 619.760, 120.470], ["M9", 619.760, 123.670], ["M9", 619.760, 126.870], ["M9", 619.760, 130.070], ["M9", 619.760, 133.270], ["M9", 612.560, 120.470], ["M9", 612.560, 123.670], ["M9", 612.560, 126.870], ["M9", 612.560, 130.070], ["M9", 612.560, 133.270], ["M9", 670.160, 20.470], ["M9", 670.160, 23.670], ["M9", 670.160, 26.870], ["M9", 670.160, 30.070], ["M9", 670.160, 33.270], ["M9", 662.960, 20.470], ["M9", 662.960, 23.670], ["M9", 662.960, 26.870], ["M9", 662.960, 30.070], ["M9", 662.960, 33.270], ["M9", 670.160, 70.470], ["M9", 670.160, 73.670], ["M9", 670.160, 76.870], ["M9", 670.160, 80.070], ["M9", 670.160, 83.270], ["M9", 662.960, 70.470], ["M9", 662.960, 73.670], ["M9", 662.960, 76.870], ["M9", 662.960, 80.070], ["M9", 662.960, 83.270], ["M9", 670.160, 120.470], ["M9", 670.160, 123.670], ["M9", 670.160, 126.870], ["M9", 670.160, 130.070], ["M9", 670.160, 133.270], ["M9", 662.960, 120.470], ["M9", 662.960, 123.670], ["M9", 662.960, 126.870], ["M9", 662.960, 130.070], ["M9", 662.960, 133.270], ["M9", 720.560, 20.470], ["M9", 720.560, 23.670], ["M9", 720.560, 26.870], ["M9", 720.560, 30.070], ["M9", 720.560, 33.270], ["M9", 713.360, 20.470], ["M9", 713.360, 23.670], ["M9", 713.360, 26.870], ["M9", 713.360, 30.070], ["M9", 713.360, 33.270], ["M9", 720.560, 70.470], ["M9", 720.560, 73.670], ["M9", 720.560, 76.870], ["M9", 720.560, 80.070], ["M9", 720.560, 83.270], ["M9", 713.360, 70.470], ["M9", 713.360, 73.670], ["M9", 713.360, 76.870], ["M9", 713.360, 80.070], ["M9", 713.360, 83.270], ["M9", 720.560, 120.470], ["M9", 720.560, 123.670], ["M9", 720.560, 126.870], ["M9", 720.560, 130.070], ["M9", 720.560, 133.270], ["M9", 713.360, 120.470], ["M9", 713.360, 123.670], ["M9", 713.360, 126.870], ["M9", 713.360, 130.070], ["M9", 713.360, 133.270], ["M9", 770.960, 20.470], ["M9", 770.960, 23.670], ["M9", 770.960, 26.870], ["M9", 770.960, 30.070], ["M9", 770.960, 33.270], ["M9", 763.760, 20.470], ["M9", 763.760, 23.670], ["M9", 763.760, 26.870], ["M9", 763.760, 30.070], ["M9", 763.760, 33.270], ["M9", 770.960, 70.470], ["M9", 770.960, 73.670], ["M9", 770.960, 76.870], ["M9", 770.960, 80.070], ["M9", 770.960, 83.270], ["M9", 763.760, 70.470], ["M9", 763.760, 73.670], ["M9", 763.760, 76.870], ["M9", 763.760, 80.070], ["M9", 763.760, 83.270], ["M9", 770.960, 120.470], ["M9", 770.960, 123.670], ["M9", 770.960, 126.870], ["M9", 770.960, 130.070], ["M9", 770.960, 133.270], ["M9", 763.760, 120.470], ["M9", 763.760, 123.670], ["M9", 763.760, 126.870], ["M9", 763.760, 130.070], ["M9", 763.760, 133.270], ["M9", 821.360, 20.470], ["M9", 821.360, 23.670], ["M9", 821.360, 26.870], ["M9", 821.360, 30.070], ["M9", 821.360, 33.270], ["M9", 814.160, 20.470], ["M9", 814.160, 23.670], ["M9", 814.160, 26.870], ["M9", 814.160, 30.070], ["M9", 814.160, 33.270], ["M9", 821.360, 70.470], ["M9", 821.360, 73.670], ["M9", 821.360, 76.870], ["M9", 821.360, 80.070], ["M9", 821.360, 83.270], ["M9", 814.160, 70.470], ["M9", 814.160, 73.670], ["M9", 814.160, 76.870], ["M9", 814.160, 80.070], ["M9", 814.160, 83.270], ["M9", 821.360, 120.470], ["M9", 821.360, 123.670], ["M9", 821.360, 126.870], ["M9", 821.360, 130.070], ["M9", 821.360, 133.270], ["M9", 814.160, 120.470], ["M9", 814.160, 123.670], ["M9", 814.160, 126.870], ["M9", 814.160, 130.070], ["M9", 814.160, 133.270], ["M9", 871.760, 20.470], ["M9", 871.760, 23.670], ["M9", 871.760, 26.870], ["M9", 871.760, 30.070], ["M9", 871.760, 33.270], ["M9", 864.560, 20.470], ["M9", 864.560, 23.670], ["M9", 864.560, 26.870], ["M9", 864.560, 30.070], ["M9", 864.560, 33.270], ["M9", 871.760, 70.470], ["M9", 871.760, 73.670], ["M9", 871.760, 76.870], ["M9", 871.760, 80.070], ["M9", 871.760, 83.270], ["M9", 864.560, 70.470], ["M9", 864.560, 73.670], ["M9", 864.560, 76.870], ["M9", 864.560, 80.070], ["M9", 864.560, 83.270], ["M9", 871.760, 120.470], ["M9", 871.760, 123.670], ["M9", 871.760, 126.870], ["M9", 871.760, 130.070], ["M9", 871.760, 133.270], ["M9", 864.560, 120.470], ["M9", 864.560, 123.670], ["M9", 864.560, 126.870], ["M9", 864.560, 130.070], ["M9", 864.560, 133.270], ["M9", 922.160, 20.470], ["M9", 922.160, 23.670], ["M9", 922.160, 26.870], ["M9", 922.160, 30.070], ["M9", 922.160, 33.270], ["M9", 914.960, 20.470], ["M9", 914.960, 23.670], ["M9", 914.960, 26.870], ["M9", 914.960, 30.070], ["M9", 914.960, 33.270], ["M9", 922.160, 70.470], ["M9", 922.160, 73.670], ["M9", 922.160, 76.870], ["M9", 922.160, 80.070], ["M9", 922.160, 83.270], ["M9", 914.960, 70.470], ["M9", 914.960, 73.670], ["M9", 914.960, 76.870], ["M9", 914.960, 80.070], ["M9", 914.960, 83.270], ["M9", 922.160, 120.470], ["M9", 922.160, 123.670], ["M9", 922.160, 126.870], ["M9", 922.160, 130.070], ["M9", 922.160, 133.270], ["M9", 914.960, 120.470], ["M9", 914.960, 123.670], ["M9", 914.960, 126.870], ["M9", 914.960, 130.070], ["M9", 914.960, 133.270], ["M9", 972.560, 20.470], ["M9", 972.560, 23.670], ["M9", 972.560, 26.870], ["M9", 972.560, 30.070], ["M9", 972.560, 33.270], ["M9", 965.360, 20.470], ["M9", 965.360, 23.670], ["M9", 965.360, 26.870], ["M9", 965.360, 30.070], ["M9", 965.360, 33.270], ["M9", 972.560, 70.470], ["M9", 972.560, 73.670], ["M9", 972.560, 76.870], ["M9", 972.560, 80.070], ["M9", 972.560, 83.270], ["M9", 965.360, 70.470], ["M9", 965.360, 73.670], ["M9", 965.360, 76.870], ["M9", 965.360, 80.070], ["M9", 965.360, 83.270], ["M9", 972.560, 120.470], ["M9", 972.560, 123.670], ["M9", 972.560, 126.870], ["M9", 972.560, 130.070], ["M9", 972.560, 133.270], ["M9", 965.360, 120.470], ["M9", 965.360, 123.670], ["M9", 965.360, 126.870], ["M9", 965.360, 130.070], ["M9", 965.360, 133.270], ["M9", 1022.960, 20.470], ["M9", 1022.960, 23.670], ["M9", 1022.960, 26.870], ["M9", 1022.960, 30.070], ["M9", 1022.960, 33.270], ["M9", 1015.760, 20.470], ["M9", 1015.760, 23.670], ["M9", 1015.760, 26.870], ["M9", 1015.760, 30.070], ["M9", 1015.760, 33.270], ["M9", 1022.960, 70.470], ["M9", 1022.960, 73.670], ["M9", 1022.960, 76.870], ["M9", 1022.960, 80.070], ["M9", 1022.960, 83.270], ["M9", 1015.760, 70.470], ["M9", 1015.760, 73.670], ["M9", 1015.760, 76.870], ["M9", 1015.760, 80.070], ["M9", 1015.760, 83.270], ["M9", 1022.960, 120.470], ["M9", 1022.960, 123.670], ["M9", 1022.960, 126.870], ["M9", 1022.960, 130.070], ["M9", 1022.960, 133.270], ["M9", 1015.760, 120.470], ["M9", 1015.760, 123.670], ["M9", 1015.760, 126.870], ["M9", 1015.760, 130.070], ["M9", 1015.760, 133.270], ["M9", 1073.360, 20.470], ["M9", 1073.360, 23.670], ["M9", 1073.360, 26.870], ["M9", 1073.360, 30.070], ["M9", 1073.360, 33.270], ["M9", 1066.160, 20.470], ["M9", 1066.160, 23.670], ["M9", 1066.160, 26.870], ["M9", 1066.160, 30.070], ["M9", 1066.160, 33.270], ["M9", 1073.360, 70.470], ["M9", 1073.360, 73.670], ["M9", 1073.360, 76.870], ["M9", 1073.360, 80.070], ["M9", 1073.360, 83.270], ["M9", 1066.160, 70.470], ["M9", 1066.160, 73.670], ["M9", 1066.160, 76.870], ["M9", 1066.160, 80.070], ["M9", 1066.160, 83.270], ["M9", 1073.360, 120.470], ["M9", 1073.360, 123.670], ["M9", 1073.360, 126.870], ["M9", 1073.360, 130.070], ["M9", 1073.360, 133.270], ["M9", 1066.160, 120.470], ["M9", 1066.160, 123.670], ["M9", 1066.160, 126.870], ["M9", 1066.160, 130.070], ["M9", 1066.160, 133.270]]
sources.VSS = [["M9", 47.360, 32.970], ["M9", 47.360, 36.170], ["M9", 47.360, 39.370], ["M9", 47.360, 42.570], ["M9", 47.360, 45.770], ["M9", 40.160, 32.970], ["M9", 40.160, 36.170], ["M9", 40.160, 39.370], ["M9", 40.160, 42.570], ["M9", 40.160, 45.770], ["M9", 47.360, 82.970], ["M9", 47.360, 86.170], ["M9", 47.360, 89.370], ["M9", 47.360, 92.570], ["M9", 47.360, 95.770], ["M9", 40.160, 82.970], ["M9", 40.160, 86.170], ["M9", 40.160, 89.370], ["M9", 40.160, 92.570], ["M9", 40.160, 95.770], ["M9", 47.360, 132.970], ["M9", 47.360, 136.170], ["M9", 47.360, 139.370], ["M9", 47.360, 142.570], ["M9", 47.360, 145.770], ["M9", 40.160, 132.970], ["M9", 40.160, 136.170], ["M9", 40.160, 139.370], ["M9", 40.160, 142.570], ["M9", 40.160, 145.770], ["M9", 97.760, 32.970], ["M9", 97.760, 36.170], ["M9", 97.760, 39.370], ["M9", 97.760, 42.570], ["M9", 97.760, 45.770], ["M9", 90.560, 32.970], ["M9", 90.560, 36.170], ["M9", 90.560, 39.370], ["M9", 90.560, 42.570], ["M9", 90.560, 45.770], ["M9", 97.760, 82.970], ["M9", 97.760, 86.170], ["M9", 97.760, 89.370], ["M9", 97.760, 92.570], ["M9", 97.760, 95.770], ["M9", 90.560, 82.970], ["M9", 90.560, 86.170], ["M9", 90.560, 89.370], ["M9", 90.560, 92.570], ["M9", 90.560, 95.770], ["M9", 97.760, 132.970], ["M9", 97.760, 136.170], ["M9", 97.760, 139.370], ["M9", 97.760, 142.570], ["M9", 97.760, 145.770], ["M9", 90.560, 132.970], ["M9", 90.560, 136.170], ["M9", 90.560, 139.370], ["M9", 90.560, 142.570], ["M9", 90.560, 145.770], ["M9", 148.160, 32.970], ["M9", 148.160, 36.170], ["M9", 148.160, 39.370], ["M9", 148.160, 42.570], ["M9", 148.160, 45.770], ["M9", 140.960, 32.970], ["M9", 140.960, 36.170], ["M9", 140.960, 39.370], ["M9", 140.960, 42.570], ["M9", 140.960, 45.770], ["M9", 148.160, 82.970], ["M9", 148.160, 86.170], ["M9", 148.160, 89.370], ["M9", 148.160, 92.570], ["M9", 148.160, 95.770], ["M9", 140.960, 82.970], ["M9", 140.960, 86.170], ["M9", 140.960, 89.370], ["M9", 140.960, 92.570], ["M9", 140.960, 95.770], ["M9", 148.160, 132.970], ["M9", 148.160, 136.170], ["M9", 148.160, 139.370], ["M9", 148.160, 142.570], ["M9", 148.160, 145.770], ["M9", 140.960, 132.970], ["M9", 140.960, 136.170], ["M9", 140.960, 139.370], ["M9", 140.960, 142.570], ["M9", 140.960, 145.770], ["M9", 198.560, 32.970], ["M9", 198.560, 36.170], ["M9", 198.560, 39.370], ["M9", 198.560, 42.570], ["M9", 198.560, 45.770], ["M9", 191.360, 32.970], ["M9", 191.360, 36.170], ["M9", 191.360, 39.370], ["M9", 191.360, 42.570], ["M9", 191.360, 45.770], ["M9", 198.560, 82.970], ["M9", 198.560, 86.170], ["M9", 198.560, 89.370], ["M9", 198.560, 92.570], ["M9", 198.560, 95.770], ["M9", 191.360, 82.970], ["M9", 191.360, 86.170], ["M9", 191.360, 89.370], ["M9", 191.360, 92.570], ["M9", 191.360, 95.770], ["M9", 198.560, 132.970], ["M9", 198.560, 136.170], ["M9", 198.560, 139.370], ["M9", 198.560, 142.570], ["M9", 198.560, 145.770], ["M9", 191.360, 132.970], ["M9", 191.360, 136.170], ["M9", 191.360, 139.370], ["M9", 191.360, 142.570], ["M9", 191.360, 145.770], ["M9", 248.960, 32.970], ["M9", 248.960, 36.170], ["M9", 248.960, 39.370], ["M9", 248.960, 42.570], ["M9", 248.960, 45.770], ["M9", 241.760, 32.970], ["M9", 241.760, 36.170], ["M9", 241.760, 39.370], ["M9", 241.760, 42.570], ["M9", 241.760, 45.770], ["M9", 248.960, 82.970], ["M9", 248.960, 86.170], ["M9", 248.960, 89.370], ["M9", 248.960, 92.570], ["M9", 248.960, 95.770], ["M9", 241.760, 82.970], ["M9", 241.760, 86.170], ["M9", 241.760, 89.370], ["M9", 241.760, 92.570], ["M9", 241.760, 95.770], ["M9", 248.960, 132.970], ["M9", 248.960, 136.170], ["M9", 248.960, 139.370], ["M9", 248.960, 142.570], ["M9", 248.960, 145.770], ["M9", 241.760, 132.970], ["M9", 241.760, 136.170], ["M9", 241.760, 139.370], ["M9", 241.760, 142.570], ["M9", 241.760, 145.770], ["M9", 299.360, 32.970], ["M9", 299.360, 36.170], ["M9", 299.360, 39.370], ["M9", 299.360, 42.570], ["M9", 299.360, 45.770], ["M9", 292.160, 32.970], ["M9", 292.160, 36.170], ["M9", 292.160, 39.370], ["M9", 292.160, 42.570], ["M9", 292.160, 45.770], ["M9", 299.360, 82.970], ["M9", 299.360, 86.170], ["M9", 299.360, 89.370], ["M9", 299.360, 92.570], ["M9", 299.360, 95.770], ["M9", 292.160, 82.970], ["M9", 292.160, 86.170], ["M9", 292.160, 89.370], ["M9", 292.160, 92.570], ["M9", 292.160, 95.770], ["M9", 299.360, 132.970], ["M9", 299.360, 136.170], ["M9", 299.360, 139.370], ["M9", 299.360, 142.570], ["M9", 299.360, 145.770], ["M9", 292.160, 132.970], ["M9", 292.160, 136.170], ["M9", 292.160, 139.370], ["M9", 292.160, 142.570], ["M9", 292.160, 145.770], ["M9", 349.760, 32.970], ["M9", 349.760, 36.170], ["M9", 349.760, 39.370], ["M9", 349.760, 42.570], ["M9", 349.760, 45.770], ["M9", 342.560, 32.970], ["M9", 342.560, 36.170], ["M9", 342.560, 39.370], ["M9", 342.560, 42.570], ["M9", 342.560, 45.770], ["M9", 349.760, 82.970], ["M9", 349.760, 86.170], ["M9", 349.760, 89.370], ["M9", 349.760, 92.570], ["M9", 349.760, 95.770], ["M9", 342.560, 82.970], ["M9", 342.560, 86.170], ["M9", 342.560, 89.370], ["M9", 342.560, 92.570], ["M9", 342.560, 95.770], ["M9", 349.760, 132.970], ["M9", 349.760, 136.170], ["M9", 349.760, 139.370], ["M9", 349.760, 142.570], ["M9", 349.760, 145.770], ["M9", 342.560, 132.970], ["M9", 342.560, 136.170], ["M9", 342.560, 139.370], ["M9", 342.560, 142.570], ["M9", 342.560, 145.770], ["M9", 400.160, 32.970], ["M9", 400.160, 36.170], ["M9", 400.160, 39.370], ["M9", 400.160, 42.570], ["M9", 400.160, 45.770], ["M9", 392.960, 32.970], ["M9", 392.960, 36.170], ["M9", 392.960, 39.370], ["M9", 392.960, 42.570], ["M9", 392.960, 45.770], ["M9", 400.160, 82.970], ["M9", 400.160, 86.170], ["M9", 400.160, 89.370], ["M9", 400.160, 92.570], ["M9", 400.160, 95.770], ["M9", 392.960, 82.970], ["M9", 392.960, 86.170], ["M9", 392.960, 89.370], ["M9", 392.960, 92.570], ["M9", 392.960, 95.770], ["M9", 400.160, 132.970], ["M9", 400.160, 136.170], ["M9", 400.160, 139.370], ["M9", 400.160, 142.570], ["M9", 400.160, 145.770], ["M9", 392.960, 132.970], ["M9", 392.960, 136.170], ["M9", 392.960, 139.370], ["M9", 392.960, 142.570], ["M9", 392.960, 145.770], ["M9", 450.560, 32.970], ["M9", 450.560, 36.170], ["M9", 450.560, 39.370], ["M9", 450.560, 42.570], ["M9", 450.560, 45.770], ["M9", 443.360, 32.970], ["M9", 443.360, 36.170], ["M9", 443.360, 39.370], ["M9", 443.360, 42.570], ["M9", 443.360, 45.770], ["M9", 450.560, 82.970], ["M9", 450.560, 86.170], ["M9", 450.560, 89.370], ["M9", 450.560, 92.570], ["M9", 450.560, 95.770], ["M9", 443.360, 82.970], ["M9", 443.360, 86.170], ["M9", 443.360, 89.370], ["M9", 443.360, 92.570], ["M9", 443.360, 95.770], ["M9", 450.560, 132.970], ["M9", 450.560, 136.170], ["M9", 450.560, 139.370], ["M9", 450.560, 142.570], ["M9", 450.560, 145.770], ["M9", 443.360, 132.970], ["M9", 443.360, 136.170], ["M9", 443.360, 139.370], ["M9", 443.360, 142.570], ["M9", 443.360, 145.770], ["M9", 500.960, 32.970], ["M9", 500.960, 36.170], ["M9", 500.960, 39.370], ["M9", 500.960, 42.570], ["M9", 500.960, 45.770], ["M9", 493.760, 32.970], ["M9", 493.760, 36.170], ["M9", 493.760, 39.370], ["M9", 493.760, 42.570], ["M9", 493.760, 45.770], ["M9", 486.560, 32.970], ["M9", 486.560, 36.170], ["M9", 486.560, 39.370], ["M9", 486.560, 42.570], ["M9", 486.560, 45.770], ["M9", 500.960, 82.970], ["M9", 500.960, 86.170], ["M9", 500.960, 89.370], ["M9", 500.960, 92.570], ["M9", 500.960, 95.770], ["M9", 493.760, 82.970], ["M9", 493.760, 86.170], ["M9", 493.760, 89.370], ["M9", 493.760, 92.570], ["M9", 493.760, 95.770], ["M9", 486.560, 82.970], ["M9", 486.560, 86.170], ["M9", 486.560, 89.370], ["M9", 486.560, 92.570], ["M9", 486.560, 95.770], ["M9", 500.960, 132.970], ["M9", 500.960, 136.170], ["M9", 500.960, 139.370], ["M9", 500.960, 142.570], ["M9", 500.960, 145.770], ["M9", 493.760, 132.970], ["M9", 493.760, 136.170], ["M9", 493.760, 139.370], ["M9", 493.760, 142.570], ["M9", 493.760, 145.770], ["M9", 486.560, 132.970], ["M9", 486.560, 136.170], ["M9", 486.560, 139.370], ["M9", 486.560, 142.570], ["M9", 486.560, 145.770], ["M9", 551.360, 32.970], ["M9", 551.360, 36.170], ["M9", 551.360, 39.370], ["M9", 551.360, 42.570], ["M9", 551.360, 45.770], ["M9", 544.160, 32.970], ["M9", 544.160, 36.170], ["M9", 544.160, 39.370], ["M9", 544.160, 42.570], ["M9", 544.160, 45.770], ["M9", 536.960, 32.970], ["M9", 536.960, 36.170], ["M9", 536.960, 39.370], ["M9", 536.960, 42.570], ["M9", 536.960, 45.770], ["M9", 551.360, 82.970], ["M9", 551.360, 86.170], ["M9", 551.360, 89.370], ["M9", 551.360, 92.570], ["M9", 551.360, 95.770], ["M9", 544.160, 82.970], ["M9", 544.160, 86.170], ["M9", 544.160, 89.370], ["M9", 544.160, 92.570], ["M9", 544.160, 95.770], ["M9", 536.960, 82.970], ["M9", 536.960, 86.170], ["M9", 536.960, 89.370], ["M9", 536.960, 92.570], ["M9", 536.960, 95.770], ["M9", 551.360, 132.970], ["M9", 551.360, 136.170], ["M9", 551.360, 139.370], ["M9", 551.360, 142.570], ["M9", 551.360, 145.770], ["M9", 544.160, 132.970], ["M9", 544.160, 136.170], ["M9", 544.160, 139.370], ["M9", 544.160, 142.570], ["M9", 544.160, 145.770], ["M9", 536.960, 132.970], ["M9", 536.960, 136.170], ["M9", 536.960, 139.370], ["M9", 536.960, 142.570], ["M9", 536.960, 145.770], ["M9", 601.760, 32.970], ["M9", 601.760, 36.170], ["M9", 601.760, 39.370], ["M9", 601.760, 42.570], ["M9", 601.760, 45.770], ["M9", 594.560, 32.970], ["M9", 594.560, 36.170], ["M9", 594.560, 39.370], ["M9", 594.560, 42.570], ["M9", 594.560, 45.770], ["M9", 587.360, 32.970], ["M9", 587.360, 36.170], ["M9", 587.360, 39.370], ["M9", 587.360, 42.570], ["M9", 587.360, 45.770], ["M9", 601.760, 82.970], ["M9", 601.760, 86.170], ["M9", 601.760, 89.370], ["M9", 601.760, 92.570], ["M9", 601.760, 95.770], ["M9", 594.560, 82.970], ["M9", 594.560, 86.170], ["M9", 594.560, 89.370], ["M9", 594.560, 92.570], ["M9", 594.560, 95.770], ["M9", 587.360, 82.970], ["M9", 587.360, 86.170], ["M9", 587.360, 89.370], ["M9", 587.360, 92.570], ["M9", 587.360, 95.770], ["M9", 601.760, 132.970], ["M9", 601.760, 136.170], ["M9", 601.760, 139.370], ["M9", 601.760, 142.570], ["M9", 601.760, 145.770], ["M9", 594.560, 132.970], ["M9", 594.560, 136.170], ["M9", 594.560, 139.370], ["M9", 594.560, 142.570], ["M9", 594.560, 145.770], ["M9", 587.360, 132.970], ["M9", 587.360, 136.170], ["M9", 587.360, 139.370], ["M9", 587.360, 142.570], ["M9", 587.360, 145.770], ["M9", 652.160, 32.970], ["M9", 652.160, 36.170], ["M9", 652.160, 39.370], ["M9", 652.160, 42.570], ["M9", 652.160, 45.770], ["M9", 644.960, 32.970], ["M9", 644.960, 36.170], ["M9", 644.960, 39.370], ["M9", 644.960, 42.570], ["M9", 644.960, 45.770], ["M9", 637.760, 32.970], ["M9", 637.760, 36.170], ["M9", 637.760, 39.370], ["M9", 637.760, 42.570], ["M9", 637.760, 45.770], ["M9", 652.160, 82.970], ["M9", 652.160, 86.170], ["M9", 652.160, 89.370], ["M9", 652.160, 92.570], ["M9", 652.160, 95.770], ["M9", 644.960, 82.970], ["M9", 644.960, 86.170], ["M9", 644.960, 89.370], ["M9", 644.960, 92.570], ["M9", 644.960, 95.770], ["M9", 637.760, 82.970], ["M9", 637.760, 86.170], ["M9", 637.760, 89.370], ["M9", 637.760, 92.570], ["M9", 637.760, 95.770], ["M9", 652.160, 132.970], ["M9", 652.160, 136.170], ["M9", 652.160, 139.370], ["M9", 652.160, 142.570], ["M9", 652.160, 145.770], ["M9", 644.960, 132.970], ["M9", 644.960, 136.170], ["M9", 644.960, 139.370], ["M9", 644.960, 142.570], ["M9", 644.960, 145.770], ["M9", 637.760, 132.970], ["M9", 637.760, 136.170], ["M9", 637.760, 139.370], ["M9", 637.760, 142.570], ["M9", 637.760, 145.770], ["M9", 695.360, 32.970], ["M9", 695.360, 36.170], ["M9", 695.360, 39.370], ["M9", 695.360, 42.570], ["M9", 695.360, 45.770], ["M9", 688.160, 32.970], ["M9", 688.160, 36.170], ["M9", 688.160, 39.370], ["M9", 688.160, 42.570], ["M9", 688.160, 45.770], ["M9", 695.360, 82.970], ["M9", 695.360, 86.170], ["M9", 695.360, 89.370], ["M9", 695.360, 92.570], ["M9", 695.360, 95.770], ["M9", 688.160, 82.970], ["M9", 688.160, 86.170], ["M9", 688.160, 89.370], ["M9", 688.160, 92.570], ["M9", 688.160, 95.770], ["M9", 695.360, 132.970], ["M9", 695.360, 136.170], ["M9", 695.360, 139.370], ["M9", 695.360, 142.570], ["M9", 695.360, 145.770], ["M9", 688.160, 132.970], ["M9", 688.160, 136.170], ["M9", 688.160, 139.370], ["M9", 688.160, 142.570], ["M9", 688.160, 145.770], ["M9", 745.760, 32.970], ["M9", 745.760, 36.170], ["M9", 745.760, 39.370], ["M9", 745.760, 42.570], ["M9", 745.760, 45.770], ["M9", 738.560, 32.970], ["M9", 738.560, 36.170], ["M9", 738.560, 39.370], ["M9", 738.560, 42.570], ["M9", 738.560, 45.770], ["M9", 745.760, 82.970], ["M9", 745.760, 86.170], ["M9", 745.760, 89.370], ["M9", 745.760, 92.570], ["M9", 745.760, 95.770], ["M9", 738.560, 82.970], ["M9", 738.560, 86.170], ["M9", 738.560, 89.370], ["M9", 738.560, 92.570], ["M9", 738.560, 95.770], ["M9", 745.760, 132.970], ["M9", 745.760, 136.170], ["M9", 745.760, 139.370], ["M9", 745.760, 142.570], ["M9", 745.760, 145.770], ["M9", 738.560, 132.970], ["M9", 738.560, 136.170], ["M9", 738.560, 139.370], ["M9", 738.560, 142.570], ["M9", 738.560, 145.770], ["M9", 796.160, 32.970], ["M9", 796.160, 36.170], ["M9", 796.160, 39.370], ["M9", 796.160, 42.570], ["M9", 796.160, 45.770], ["M9", 788.960, 32.970], ["M9", 788.960, 36.170], ["M9", 788.960, 39.370], ["M9", 788.960, 42.570], ["M9", 788.960, 45.770], ["M9", 796.160, 82.970], ["M9", 796.160, 86.170], ["M9", 796.160, 89.370], ["M9", 796.160, 92.570], ["M9", 796.160, 95.770], ["M9", 788.960, 82.970], ["M9", 788.960, 86.170], ["M9", 788.960, 89.370], ["M9", 788.960, 92.570], ["M9", 788.960, 95.770], ["M9", 796.160, 132.970], ["M9", 796.160, 136.170], ["M9", 796.160, 139.370], ["M9", 796.160, 142.570], ["M9", 796.160, 145.770], ["M9", 788.960, 132.970], ["M9", 788.960, 136.170], ["M9", 788.960, 139.370], ["M9", 788.960, 142.570], ["M9", 788.960, 145.770], ["M9", 846.560, 32.970], ["M9", 846.560, 36.170], ["M9", 846.560, 39.370], ["M9", 846.560, 42.570], ["M9", 846.560, 45.770], ["M9", 839.360, 32.970], ["M9", 839.360, 36.170], ["M9", 839.360, 39.370], ["M9", 839.360, 42.570], ["M9", 839.360, 45.770], ["M9", 846.560, 82.970], ["M9", 846.560, 86.170], ["M9", 846.560, 89.370], ["M9", 846.560, 92.570], ["M9", 846.560, 95.770], ["M9", 839.360, 82.970], ["M9", 839.360, 86.170], ["M9", 839.360, 89.370], ["M9", 839.360, 92.570], ["M9", 839.360, 95.770], ["M9", 846.560, 132.970], ["M9", 846.560, 136.170], ["M9", 846.560, 139.370], ["M9", 846.560, 142.570], ["M9", 846.560, 145.770], ["M9", 839.360, 132.970], ["M9", 839.360, 136.170], ["M9", 839.360, 139.370], ["M9", 839.360, 142.570], ["M9", 839.360, 145.770], ["M9", 896.960, 32.970], ["M9", 896.960, 36.170], ["M9", 896.960, 39.370], ["M9", 896.960, 42.570], ["M9", 896.960, 45.770], ["M9", 889.760, 32.970], ["M9", 889.760, 36.170], ["M9", 889.760, 39.370], ["M9", 889.760, 42.570], ["M9", 889.760, 45.770], ["M9", 896.960, 82.970], ["M9", 896.960, 86.170], ["M9", 896.960, 89.370], ["M9", 896.960, 92.570], ["M9", 896.960, 95.770], ["M9", 889.760, 82.970], ["M9", 889.760, 86.170], ["M9", 889.760, 89.370], ["M9", 889.760, 92.570], ["M9", 889.760, 95.770], ["M9", 896.960, 132.970], ["M9", 896.960, 136.170], ["M9", 896.960, 139.370], ["M9", 896.960, 142.570], ["M9", 896.960, 145.770], ["M9", 889.760, 132.970], ["M9", 889.760, 136.170], ["M9", 889.760, 139.370], ["M9", 889.760, 142.570], ["M9", 889.760, 145.770], ["M9", 947.360, 32.970], ["M9", 947.360, 36.170], ["M9", 947.360, 39.370], ["M9", 947.360, 42.570], ["M9", 947.360, 45.770], ["M9", 940.160, 32.970], ["M9", 940.160, 36.170], ["M9", 940.160, 39.370], ["M9", 940.160, 42.570], ["M9", 940.160, 45.770], ["M9", 947.360, 82.970], ["M9", 947.360, 86.170], ["M9", 947.360, 89.370], ["M9", 947.360, 92.570], ["M9", 947.360, 95.770], ["M9", 940.160, 82.970], ["M9", 940.160, 86.170], ["M9", 940.160, 89.370], ["M9", 940.160, 92.570], ["M9", 940.160, 95.770], ["M9", 947.360, 132.970], ["M9", 947.360, 136.170], ["M9", 947.360, 139.370], ["M9", 947.360, 142.570], ["M9", 947.360, 145.770], ["M9", 940.160, 132.970], ["M9", 940.160, 136.170], ["M9", 940.160, 139.370], ["M9", 940.160, 142.570], ["M9", 940.160, 145.770], ["M9", 997.760, 32.970], ["M9", 997.760, 36.170], ["M9", 997.760, 39.370], ["M9", 997.760, 42.570], ["M9", 997.760, 45.770], ["M9", 990.560, 32.970], ["M9", 990.560, 36.170], ["M9", 990.560, 39.370], ["M9", 990.560, 42.570], ["M9", 990.560, 45.770], ["M9", 997.760, 82.970], ["M9", 997.760, 86.170], ["M9", 997.760, 89.370], ["M9", 997.760, 92.570], ["M9", 997.760, 95.770], ["M9", 990.560, 82.970], ["M9", 990.560, 86.170], ["M9", 990.560, 89.370], ["M9", 990.560, 92.570], ["M9", 990.560, 95.770], ["M9", 997.760, 132.970], ["M9", 997.760, 136.170], ["M9", 997.760, 139.370], ["M9", 997.760, 142.570], ["M9", 997.760, 145.770], ["M9", 990.560, 132.970], ["M9", 990.560, 136.170], ["M9", 990.560, 139.370], ["M9", 990.560, 142.570], ["M9", 990.560, 145.770], ["M9", 1048.160, 32.970], ["M9", 1048.160, 36.170], ["M9", 1048.160, 39.370], ["M9", 1048.160, 42.570], ["M9", 1048.160, 45.770], ["M9", 1040.960, 32.970], ["M9", 1040.960, 36.170], ["M9", 1040.960, 39.370], ["M9", 1040.960, 42.570], ["M9", 1040.960, 45.770], ["M9", 1048.160, 82.970], ["M9", 1048.160, 86.170], ["M9", 1048.160, 89.370], ["M9", 1048.160, 92.570], ["M9", 1048.160, 95.770], ["M9", 1040.960, 82.970], ["M9", 1040.960, 86.170], ["M9", 1040.960, 89.370], ["M9", 1040.960, 92.570], ["M9", 1040.960, 95.770], ["M9", 1048.160, 132.970], ["M9", 1048.160, 136.170], ["M9", 1048.160, 139.370], ["M9", 1048.160, 142.570], ["M9", 1048.160, 145.770], ["M9", 1040.960, 132.970], ["M9", 1040.960, 136.170], ["M9", 1040.960, 139.370], ["M9", 1040.960, 142.570], ["M9", 1040.960, 145.770]]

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
names = [
    "pkt_addr[0]", "pkt_addr[1]", "pkt_addr[2]", "pkt_addr[3]", "pkt_addr[4]", "pkt_addr[5]", "pkt_addr[6]", "pkt_addr[7]",
    "pkt_addr[8]", "pkt_addr[9]", "pkt_addr[10]", "pkt_addr[11]", "pkt_addr[12]", "pkt_addr[13]", "pkt_addr[14]", "pkt_addr[15]",
    "pkt_addr[16]", "pkt_addr[17]", "pkt_addr[18]", "pkt_addr[19]", "pkt_addr[20]", "pkt_addr[21]", "pkt_addr[22]", "pkt_addr[23]",
    "pkt_addr[24]", "pkt_addr[25]", "pkt_addr[26]", "pkt_addr[27]", "pkt_addr[28]", "pkt_addr[29]", "pkt_addr[30]", "pkt_addr[31]",
    "pkt_addr[32]", "pkt_addr[33]", "pkt_addr[34]", "pkt_addr[35]", "pkt_addr[36]", "pkt_addr[37]", "pkt_addr[38]", "pkt_addr[39]",
    "pkt_addr[40]", "pkt_addr[41]", "pkt_addr[42]", "pkt_addr[43]", "pkt_addr[44]", "pkt_addr[45]", "pkt_addr[46]", "pkt_addr[47]",
    "pkt_addr[48]", "pkt_addr[49]", "pkt_addr[50]", "pkt_addr[51]", "pkt_addr[52]", "pkt_addr[53]", "pkt_addr[54]", "pkt_addr[55]",
    "pkt_addr[56]", "pkt_addr[57]", "pkt_addr[58]", "pkt_addr[59]", "pkt_addr[60]", "pkt_addr[61]", "pkt_addr[62]", "pkt_addr[63]",
]
reason = "the longest prefix is /64, so the low 64 address bits are never used"

[[allow]]
what = "unread_input"
names = ["pkt_len[0]", "pkt_len[1]", "pkt_len[2]", "pkt_len[3]", "pkt_len[4]", "pkt_len[5]", "pkt_len[6]"]
reason = "the weight classes break at 128, 512 and 1024 bytes, so the low seven length bits are never used"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "every register is a word, so the byte-address bits and the BUSY bit of htrans are not decoded"
