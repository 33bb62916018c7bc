// Scan shift through every chain of a layout netlist
`timescale 1ns / 1ps

module scan_shift_tb;
  `include "chains.svh"

  localparam int EXTRA = 64;

  logic clk = 0;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  lancetfish_pre dut (
    .clk, .rst_n(1'b1), .pkt_valid(1'b0), .pkt_ready(), .pkt_addr('0), .pkt_len('0),
    .score_valid(), .score_p64(), .score_p56(), .score_p48(), .score_p32(),
    .hclk(clk), .hresetn(1'b1), .hsel(1'b0), .haddr('0), .htrans('0), .hwrite(1'b0), .hsize('0),
    .hwdata('0), .hready(1'b1), .hrdata(), .hreadyout(), .hresp(),
    .scan_en, .test_mode(1'b1), .scan_in, .scan_out
  );
`else
  pre_bank dut (
    .clk, .rst_n(1'b1), .scan_en, .cmd_data('0), .res_data(), .scan_in, .scan_out
  );
`endif

  // Both clocks shift at 10 ns
  always #5 clk = ~clk;

  int longest = 0;
  bit sent [CHAINS][$];
  int errors [CHAINS];
  int unknown [CHAINS];
  bit failed = 0;
  logic [31:0] lfsr = 32'hace1_2468;

  initial begin
    foreach (LENGTH[chain]) longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;

    // One new pseudo-random bit per chain before each rising edge, and after
    // edge k the chain's output holds the bit sent before edge k - LENGTH + 1
    for (int edge_count = 1; edge_count <= longest + EXTRA; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in[chain] = lfsr[0];
        sent[chain].push_back(lfsr[0]);
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= LENGTH[chain]) begin
          if ($isunknown(scan_out[chain])) unknown[chain]++;
          else if (scan_out[chain] !== (sent[chain][edge_count - LENGTH[chain]] ^ INVERTED[chain])) errors[chain]++;
        end
      end
      #3;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      failed |= errors[chain] != 0 || unknown[chain] != 0;
      if (errors[chain] == 0 && unknown[chain] == 0)
        $display("PASS chain %0d: the pattern arrives after %0d shifts%s", chain, LENGTH[chain],
                 INVERTED[chain] ? ", inverted" : "");
      else
        $display("FAIL chain %0d: %0d wrong and %0d unknown bits of %0d after %0d shifts", chain,
                 errors[chain], unknown[chain], longest + EXTRA - LENGTH[chain] + 1, LENGTH[chain]);
    end
    if (failed) $error("scan shift failed");
    $finish;
  end
endmodule
