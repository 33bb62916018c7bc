// One kept row of a bank, one clock gate for each SRAM-wide chunk
module pre_bank_row
  import pre_pkg::*;
(
  input logic clk,
  input logic scan_en,
  input logic capture,
  input logic [BANK_SRAMS-1:0][SRAM_W-1:0] capture_data,
  input logic [BANK_SRAMS-1:0] merge_enable,
  input logic [BANK_SRAMS-1:0][SRAM_W-1:0] merge_data,
  input logic [BANK_SRAMS-1:0] load_enable,
  input logic [BANK_SRAMS-1:0][SRAM_W-1:0] load_data,
  output logic [BANK_SRAMS-1:0][SRAM_W-1:0] row_data
);

  for (genvar c = 0; c < BANK_SRAMS; c++) begin : g_chunk
    logic chunk_clk;
    logic [SRAM_W-1:0] chunk_q;

    pre_clock_gate u_gate (
      .clk(clk),
      .enable(capture | merge_enable[c] | load_enable[c]),
      .test_enable(scan_en),
      .gated_clk(chunk_clk)
    );

    // No reset: a row is read only after its capture
    always_ff @(posedge chunk_clk) begin
      if (capture) begin
        chunk_q <= capture_data[c];
      end else if (merge_enable[c]) begin
        chunk_q <= merge_data[c];
      end else begin
        chunk_q <= load_data[c];
      end
    end

    // Bits that hold no slot stay unread, so synthesis keeps no register for them
    assign row_data[c] = chunk_q & column_mask(c);
  end

endmodule
