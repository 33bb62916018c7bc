#!/bin/sh
# Directed self-check of pre_bank in Verilator; run from the project's root
set -e

out=${BANK_TB_DIR:-build/bank_rtl/bank_tb}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module bank_tb \
  -Mdir "$out" -f tests/bank/bank.f "$cells"
"$out/Vbank_tb"
