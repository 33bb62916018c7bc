rtl/pre_pkg.sv
rtl/pre_sram.sv
rtl/pre_clock_gate.sv
rtl/pre_bank_decay.sv
rtl/pre_bank_compare.sv
rtl/pre_bank_lowest.sv
rtl/pre_bank_row.sv
rtl/pre_bank.sv
tb/models/fakeram_256x128.sv
tests/bank/bank_tb.sv
