// rst_n synchronizer into clk
module pre_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic synced;

  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    synced <= meta;
  end

  // Scan tests drive the reset straight from the port
  assign rst_n_out = test_mode ? rst_n_in : synced;

endmodule
