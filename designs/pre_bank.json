{
 "top": "pre_bank",
 "files": [
  "rtl/pre_pkg.sv",
  "rtl/pre_bank.sv",
  "rtl/pre_bank_compare.sv",
  "rtl/pre_bank_decay.sv",
  "rtl/pre_bank_lowest.sv",
  "rtl/pre_bank_row.sv",
  "rtl/pre_sram.sv",
  "rtl/pre_clock_gate.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.119,
   "target_ns": 1.119
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "lancetfish_pre_tb",
  "files": [
   "rtl/pre_pkg.sv",
   "rtl/pre_ahb_slave.sv",
   "rtl/pre_cfg_clk.sv",
   "rtl/pre_engine_ctrl.sv",
   "rtl/pre_hash.sv",
   "rtl/pre_ingress.sv",
   "rtl/pre_level_ctrl.sv",
   "rtl/pre_merge.sv",
   "rtl/pre_reset_sync.sv",
   "rtl/pre_sync.sv",
   "rtl/lancetfish_pre.sv",
   "model/pre_model.sv",
   "tb/lancetfish_pre_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/workload_scores.txt"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "instance": "dut.u_bank_l0_w0",
  "plusargs": [
   "+test=workload",
   "+test=miss",
   "+test=stash",
   "+test=moves",
   "+test=ways",
   "+test=epoch",
   "+test=flush"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/pre_model.sv",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/pre_bank_func.sdc"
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