{
 "top": "lancetfish_pre",
 "files": [
  "build/eco/src/rtl/pre_pkg.sv",
  "build/eco/src/rtl/pre_ahb_slave.sv",
  "build/eco/src/rtl/pre_bank.sv",
  "build/eco/src/rtl/pre_bank_compare.sv",
  "build/eco/src/rtl/pre_bank_decay.sv",
  "build/eco/src/rtl/pre_bank_lowest.sv",
  "build/eco/src/rtl/pre_bank_row.sv",
  "build/eco/src/rtl/pre_cfg_clk.sv",
  "build/eco/src/rtl/pre_clock_gate.sv",
  "build/eco/src/rtl/pre_engine_ctrl.sv",
  "build/eco/src/rtl/pre_hash.sv",
  "build/eco/src/rtl/pre_ingress.sv",
  "build/eco/src/rtl/pre_level_ctrl.sv",
  "build/eco/src/rtl/pre_merge.sv",
  "build/eco/src/rtl/pre_reset_sync.sv",
  "build/eco/src/rtl/pre_sram.sv",
  "build/eco/src/rtl/pre_sync.sv",
  "build/eco/src/rtl/lancetfish_pre.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.119,
   "target_ns": 1.119
  },
  {
   "port": "hclk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "lancetfish_pre_tb",
  "files": [
   "build/eco/src/model/pre_model.sv",
   "build/eco/src/tb/lancetfish_pre_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/workload_scores.txt"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+revision=eco +test=workload",
   "+revision=eco +test=floods",
   "+revision=eco +test=miss",
   "+revision=eco +test=stash",
   "+revision=eco +test=moves",
   "+revision=eco +test=ways",
   "+revision=eco +test=epoch",
   "+revision=eco +test=rst",
   "+revision=eco +test=hreset",
   "+revision=eco +test=flush +then=config",
   "+revision=eco +test=ahb",
   "+revision=eco +test=hold +then=hold_resets"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/eco/src/model/pre_model.sv",
 "macros": [
  "fakeram_256x128",
  "pre_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/lancetfish_pre_func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
