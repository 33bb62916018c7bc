// One 256x128 single-port SRAM of a bank
module pre_sram (
  input logic clk,
  input logic enable,
  input logic write_enable,
  input logic [pre_pkg::BUCKET_W-1:0] address,
  input logic [pre_pkg::SRAM_W-1:0] write_data,
  output logic [pre_pkg::SRAM_W-1:0] read_data
);

  fakeram_256x128 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
