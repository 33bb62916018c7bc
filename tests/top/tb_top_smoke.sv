// Directed smoke test of lancetfish_pre: first scores and AHB read-back
`timescale 1ps / 1ps
module tb_top_smoke;
  import pre_pkg::*;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #560 clk = !clk;
  always #1000 hclk = !hclk;

  logic pkt_valid = 1'b0;
  logic pkt_ready;
  logic [127:0] pkt_addr = '0;
  logic [15:0] pkt_len = '0;
  logic score_valid;
  logic [15:0] score_p64, score_p56, score_p48, score_p32;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [SCAN_CHAINS-1:0] scan_out;

  lancetfish_pre dut (
    .clk, .rst_n, .pkt_valid, .pkt_ready, .pkt_addr, .pkt_len,
    .score_valid, .score_p64, .score_p56, .score_p48, .score_p32,
    .hclk, .hresetn, .hsel, .haddr, .htrans, .hwrite, .hsize, .hwdata,
    .hready(hreadyout), .hrdata, .hreadyout, .hresp,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out
  );

  int errors = 0;
  int checked = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Expected scores, in acceptance order
  typedef struct {
    longint accepted;
    logic [3:0][15:0] score;
  } expect_t;
  expect_t expected [$];

  always @(posedge clk) begin
    if (score_valid) begin
      if (expected.size() == 0) begin
        $error("score_valid with no packet outstanding");
        errors++;
      end else begin
        expect_t e;
        e = expected.pop_front();
        if (cycle - e.accepted != 10) begin
          $error("score sampled %0d cycles after acceptance, expected 10", cycle - e.accepted);
          errors++;
        end
        if ({score_p32, score_p48, score_p56, score_p64} != e.score) begin
          $error("scores %0d %0d %0d %0d, expected %0d %0d %0d %0d",
                 score_p64, score_p56, score_p48, score_p32,
                 e.score[0], e.score[1], e.score[2], e.score[3]);
          errors++;
        end else begin
          $display("packet accepted at %0d: scores %0d %0d %0d %0d", e.accepted,
                   score_p64, score_p56, score_p48, score_p32);
        end
        checked++;
      end
    end else if ({score_p64, score_p56, score_p48, score_p32} != '0) begin
      $error("scores not zero while score_valid is low");
      errors++;
    end
  end

  // AHB-Lite master, one transfer at a time
  task automatic ahb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    @(posedge hclk);
    while (!hreadyout) @(posedge hclk);
    read_data = hrdata;
    error = hresp;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb(1'b1, address, data, unused, error);
    if (error) begin
      $error("write to %h ended with ERROR", address);
      errors++;
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] value,
                                input logic [31:0] mask = '1);
    logic [31:0] data;
    logic error;
    ahb(1'b0, address, '0, data, error);
    if (error) begin
      $error("read of %h ended with ERROR", address);
      errors++;
    end else if ((data & mask) != value) begin
      $error("read of %h gave %h, expected %h", address, data & mask, value);
      errors++;
    end else begin
      $display("register %h reads %h", address, data);
    end
  endtask

  task automatic check_error(input logic [11:0] address);
    logic [31:0] data;
    logic error;
    ahb(1'b0, address, '0, data, error);
    if (!error) begin
      $error("read of %h should end with ERROR", address);
      errors++;
    end
  endtask

  // One packet, offered until the engine takes it
  task automatic send(input logic [127:0] address, input logic [15:0] length,
                      input logic [3:0][15:0] score);
    expect_t e;
    @(negedge clk);
    pkt_valid = 1'b1;
    pkt_addr = address;
    pkt_len = length;
    @(posedge clk);
    while (!pkt_ready) @(posedge clk);
    e.accepted = cycle;
    e.score = score;
    expected.push_back(e);
    @(negedge clk);
    pkt_valid = 1'b0;
  endtask

  localparam logic [127:0] ADDRESS_A = 128'h2001_0db8_1234_5678_0000_0000_0000_0001;
  localparam logic [127:0] ADDRESS_B = 128'h2001_0db8_1234_5699_0000_0000_0000_0002;
  localparam logic [127:0] ADDRESS_C = 128'h3fff_0001_0000_0000_0000_0000_0000_0003;

  initial begin
    repeat (5) @(posedge hclk);
    hresetn = 1'b1;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;

    // Configuration and read-back
    write_register(12'h014, 32'd5);
    check_register(12'h014, 32'd5);
    check_register(12'h010, 32'd1);
    check_register(12'h008, 32'd1_000_000);
    write_register(12'h044, 32'h1234_5678);
    check_register(12'h044, 32'h1234_5678);
    write_register(12'h000, 32'd1);
    check_register(12'h000, 32'd1);
    check_error(12'h020);

    // Wait for the clear after the seed write
    fork
      begin
        @(posedge pkt_ready);
      end
      begin
        repeat (2000) @(posedge clk);
        $error("pkt_ready never rose");
        $finish;
      end
    join_any
    disable fork;

    // A miss gives the weight, a repeat adds it again
    send(ADDRESS_A, 16'd64, {16'd1, 16'd1, 16'd1, 16'd1});
    send(ADDRESS_A, 16'd200, {16'd6, 16'd6, 16'd6, 16'd6});
    send(ADDRESS_B, 16'd64, {16'd7, 16'd7, 16'd7, 16'd1});
    send(ADDRESS_C, 16'd64, {16'd1, 16'd1, 16'd1, 16'd1});
    send(ADDRESS_A, 16'd64, {16'd8, 16'd8, 16'd8, 16'd7});
    repeat (6) @(posedge clk);
    send(ADDRESS_B, 16'd2000, {16'd24, 16'd24, 16'd24, 16'd17});
    repeat (40) @(posedge clk);

    // Counters and status through the snapshot
    check_register(12'h100, 32'd6);
    check_register(12'h180, 32'd3);
    check_register(12'h188, 32'd3);
    check_register(12'h1E0, 32'd4);
    check_register(12'h004, 32'h0000_0001, 32'h0000_00F3);
    check_register(12'h00C, 32'd0);

    // CLEAR_COUNTERS zeroes the counters and reads back as 0
    write_register(12'h000, 32'd5);
    check_register(12'h000, 32'd1);
    check_register(12'h100, 32'd0);
    check_register(12'h1E0, 32'd0);

    if (expected.size() != 0) begin
      $error("%0d packets got no score", expected.size());
      errors++;
    end
    if (errors == 0 && checked == 6) begin
      $display("PASS: %0d packets scored, registers read back", checked);
    end else begin
      $error("FAIL: %0d errors, %0d packets checked", errors, checked);
    end
    $finish;
  end

endmodule
