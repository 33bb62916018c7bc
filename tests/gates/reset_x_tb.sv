// Control outputs of the top netlist after reset, in four states from an unknown start
`timescale 1ns / 1ps

module reset_x_tb;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 400;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  wire pkt_ready, score_valid, hreadyout, hresp;

  lancetfish_pre dut (
    .clk, .rst_n, .pkt_valid(1'b0), .pkt_ready, .pkt_addr('0), .pkt_len('0),
    .score_valid, .score_p64(), .score_p56(), .score_p48(), .score_p32(),
    .hclk, .hresetn, .hsel(1'b0), .haddr('0), .htrans('0), .hwrite(1'b0), .hsize('0),
    .hwdata('0), .hready(1'b1), .hrdata(), .hreadyout, .hresp,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out()
  );

  always #0.5595 clk = ~clk;
  always #1.0 hclk = ~hclk;

  int unknown_clk = 0;
  int unknown_hclk = 0;
  bit released = 0;

  always @(negedge clk) if (released && $isunknown({pkt_ready, score_valid})) begin
    if (unknown_clk++ == 0) $display("first unknown at %t: pkt_ready %b score_valid %b", $realtime, pkt_ready, score_valid);
  end
  always @(negedge hclk) if (released && $isunknown({hreadyout, hresp})) begin
    if (unknown_hclk++ == 0) $display("first unknown at %t: hreadyout %b hresp %b", $realtime, hreadyout, hresp);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge hclk) hresetn = 1;
    @(negedge clk) rst_n = 1;
    released = 1;
    repeat (RUN_CYCLES) @(posedge clk);

    if (unknown_clk == 0 && unknown_hclk == 0) begin
      $display("PASS pkt_ready, score_valid, hreadyout and hresp known in every cycle of %0d after reset", RUN_CYCLES);
    end else begin
      $display("FAIL control outputs unknown in %0d clk and %0d hclk cycles after reset", unknown_clk, unknown_hclk);
      $error("control outputs unknown after reset");
    end
    $finish;
  end
endmodule
