// Directed test of lancetfish_pre: a full bucket pair, a victim found in its
// relocation register, flush, seed write and both resets
`timescale 1ps / 1ps
module tb_top_table;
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
    logic [15:0] ceiling;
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
        checked++;
        if (cycle - e.accepted != 10 || {score_p32, score_p48, score_p56} != e.score[3:1]
            || (e.ceiling == 0 ? score_p64 != e.score[0]
                               : (score_p64 < e.score[0] || score_p64 > e.ceiling))) begin
          $error("packet accepted at %0d: scores %0d %0d %0d %0d after %0d cycles, expected %0d %0d %0d %0d",
                 e.accepted, score_p64, score_p56, score_p48, score_p32, cycle - e.accepted,
                 e.score[0], e.score[1], e.score[2], e.score[3]);
          errors++;
        end
      end
    end
  end

  // pkt_ready and score_valid never high while rst_n is low, and pkt_ready at most one cycle in three
  int ready_gap = 3;
  always @(posedge clk) begin
    if (!rst_n && (pkt_ready || score_valid)) begin
      $error("pkt_ready or score_valid high during rst_n");
      errors++;
    end
    if (pkt_ready && ready_gap < 3) begin
      $error("pkt_ready high twice within three cycles");
      errors++;
    end
    ready_gap <= pkt_ready ? 1 : ready_gap + 1;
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

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb(1'b0, address, '0, data, error);
    if (error) begin
      $error("read of %h ended with ERROR", address);
      errors++;
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    read_register(address, data);
    if (data != value) begin
      $error("read of %h gave %0d, expected %0d", address, data, value);
      errors++;
    end
  endtask

  task automatic send(input logic [127:0] address, input logic [15:0] length,
                      input logic [15:0] score);
    expect_t e;
    @(negedge clk);
    pkt_valid = 1'b1;
    pkt_addr = address;
    pkt_len = length;
    @(posedge clk);
    while (!pkt_ready) @(posedge clk);
    e.accepted = cycle;
    e.score = {4{score}};
    e.ceiling = '0;
    expected.push_back(e);
    @(negedge clk);
    pkt_valid = 1'b0;
  endtask

  // The /64 score of a key that may have been dropped lies between one weight and all of its weights
  task automatic send_bounded(input logic [127:0] address, input logic [15:0] score);
    expect_t e;
    @(negedge clk);
    pkt_valid = 1'b1;
    pkt_addr = address;
    pkt_len = 16'd64;
    @(posedge clk);
    while (!pkt_ready) @(posedge clk);
    e.accepted = cycle;
    e.score = {{3{score}}, 16'd1};
    e.ceiling = score;
    expected.push_back(e);
    @(negedge clk);
    pkt_valid = 1'b0;
  endtask

  // A packet whose scores follow from the last write of its prefixes and the epoch of its acceptance
  task automatic send_decayed(input logic [127:0] address, input logic [15:0] weight, input longint first_edge,
                              inout logic [15:0] score, inout int last_epoch);
    expect_t e;
    int epoch;
    int age;
    logic [16:0] sum;
    @(negedge clk);
    pkt_valid = 1'b1;
    pkt_addr = address;
    pkt_len = 16'd1500;
    @(posedge clk);
    while (!pkt_ready) @(posedge clk);
    e.accepted = cycle;
    epoch = (first_edge < 0) ? 0 : int'((cycle - first_edge) / 16);
    age = epoch - last_epoch;
    sum = {1'b0, (age >= 16) ? 16'd0 : score >> age} + {1'b0, weight};
    score = sum[16] ? 16'hffff : sum[15:0];
    last_epoch = epoch;
    e.score = {4{score}};
    e.ceiling = '0;
    expected.push_back(e);
    @(negedge clk);
    pkt_valid = 1'b0;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!pkt_ready && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (!pkt_ready) begin
      $error("pkt_ready did not rise");
      errors++;
    end
  endtask

  // Bucket hash of the specification, for choosing colliding keys
  function automatic logic [7:0] bucket(input logic [63:0] key, input int way);
    logic [3:0] table_out [16] = '{4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
                                   4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2};
    logic [63:0] y;
    logic [7:0] index;
    for (int n = 0; n < 16; n++) y[4*n +: 4] = table_out[key[4*n +: 4]];
    index = '0;
    for (int k = 0; k < 8; k++) begin
      logic [7:0] b;
      b = y[8*k +: 8];
      if (way == 1) b = (b << k) | (b >> (8 - k));
      index ^= b;
    end
    if (way == 1) index ^= y[63:56] >> 1;
    return index;
  endfunction

  localparam int KEYS = 2 * SLOTS + 1;
  logic [127:0] address [KEYS];

  initial begin
    logic [63:0] candidate;
    logic [7:0] bucket0;
    logic [7:0] bucket1;
    int found;

    // Prefixes whose /64 keys share both buckets at seed zero
    address[0] = {64'h2001_0db8_aa00_0000, 64'h1};
    bucket0 = bucket(address[0][127:64], 0);
    bucket1 = bucket(address[0][127:64], 1);
    found = 1;
    while (found < KEYS) begin
      candidate = {$urandom(), $urandom()};
      if (bucket(candidate, 0) == bucket0 && bucket(candidate, 1) == bucket1) begin
        address[found] = {candidate, 64'h1};
        found++;
      end
    end

    repeat (5) @(posedge hclk);
    hresetn = 1'b1;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    write_register(12'h000, 32'd1);
    wait_ready();

    // Both buckets fill, then the last key evicts the lowest entry
    for (int i = 0; i < KEYS; i++) begin
      send(address[i], 16'd64, 16'd1);
    end
    // The victim (way 0, slot 0, the first key) is still in its relocation register
    send(address[0], 16'd64, 16'd2);
    repeat (60) @(posedge clk);
    check_register(12'h100, KEYS + 1);
    check_register(12'h184, 32'd1);
    check_register(12'h188, KEYS);
    check_register(12'h18C, 32'd2);

    // A repeat of an established key, one frame apart
    send(address[5], 16'd600, 16'd9);
    repeat (3) @(posedge clk);
    send(address[5], 16'd600, 16'd17);
    repeat (40) @(posedge clk);

    // Flood of the colliding keys: victims, moves, the stash and retries. The
    // shorter prefixes never collide, so their scores count every packet.
    begin
      int sent [KEYS];
      int total;
      logic [31:0] value;
      for (int i = 0; i < KEYS; i++) sent[i] = (i == 0) ? 2 : (i == 5) ? 3 : 1;
      sent[5] = 1 + 8 + 8;
      for (int n = 0; n < 300; n++) begin
        int i;
        i = $urandom_range(KEYS - 1);
        sent[i] += 1;
        send_bounded(address[i], 16'(sent[i]));
      end
      repeat (60) @(posedge clk);
      total = 0;
      for (int c = 0; c < 3; c++) begin
        read_register(12'h180 + 12'(4 * c), value);
        total += int'(value);
      end
      if (total != KEYS + 1 + 2 + 300) begin
        $error("hits, stash hits and inserts of level 0 add up to %0d", total);
        errors++;
      end
      read_register(12'h004, value);
      if (value[18:16] > 3'd4 || value[7:4] != 4'd0) begin
        $error("STATUS %h", value);
        errors++;
      end
      for (int c = 0; c < 8; c++) begin
        read_register(12'h180 + 12'(4 * c), value);
        $display("level 0 counter %0d: %0d", c, value);
      end
    end

    // Flush: every prefix misses afterwards
    write_register(12'h000, 32'd3);
    wait_ready();
    send(address[5], 16'd64, 16'd1);
    repeat (40) @(posedge clk);

    // A victim whose move is abandoned by a lookup write, then written by a retry
    begin
      logic [127:0] filler [SLOTS];
      logic [127:0] twin [SLOTS + 1];
      logic [127:0] blocker;
      logic [31:0] before_value [8];
      logic [31:0] value;
      int count;
      count = 0;
      while (count < SLOTS) begin
        candidate = {$urandom(), $urandom()};
        if (bucket(candidate, 0) == bucket0 && bucket(candidate, 1) != bucket1) begin
          filler[count] = {candidate, 64'h2};
          count++;
        end
      end
      count = 0;
      while (count < SLOTS + 1) begin
        candidate = {$urandom(), $urandom()};
        if (bucket(candidate, 0) == bucket0 && bucket(candidate, 1) == bucket1) begin
          twin[count] = {candidate, 64'h3};
          count++;
        end
      end
      count = 0;
      while (count < 1) begin
        candidate = {$urandom(), $urandom()};
        if (bucket(candidate, 0) == bucket0 && bucket(candidate, 1) == bucket(filler[0][127:64], 1)) begin
          blocker = {candidate, 64'h4};
          count++;
        end
      end
      write_register(12'h000, 32'd3);
      wait_ready();
      for (int c = 0; c < 8; c++) read_register(12'h180 + 12'(4 * c), before_value[c]);

      // Way 0 fills with the fillers and way 1 with the twins, the last twin evicts filler 0
      for (int i = 0; i < SLOTS; i++) send(filler[i], 16'd64, 16'd1);
      for (int i = 0; i <= SLOTS; i++) send(twin[i], 16'd64, 16'd1);
      // The blocker takes the empty slot that the move has chosen in filler 0's way-1 bucket
      send(blocker, 16'd64, 16'd1);
      repeat (90) @(posedge clk);
      send(filler[0], 16'd64, 16'd2);
      repeat (40) @(posedge clk);

      for (int c = 0; c < 8; c++) begin
        read_register(12'h180 + 12'(4 * c), value);
        $display("level 0 counter %0d grew by %0d", c, value - before_value[c]);
      end
      read_register(12'h18C, value);
      if (value - before_value[3] != 1) begin
        $error("%0d victims, expected 1", value - before_value[3]);
        errors++;
      end
      read_register(12'h194, value);
      if (value - before_value[5] != 1) begin
        $error("%0d moves abandoned, expected 1", value - before_value[5]);
        errors++;
      end
      read_register(12'h190, value);
      if (value - before_value[4] != 1) begin
        $error("%0d moves written, expected 1", value - before_value[4]);
        errors++;
      end
    end

    // Seed write: again a clear
    write_register(12'h040, 32'hdead_beef);
    wait_ready();
    send(address[5], 16'd64, 16'd1);
    send(address[5], 16'd64, 16'd2);
    repeat (40) @(posedge clk);

    // Decay: the shortest epoch, counted from the first acceptance after a flush
    begin
      longint first_edge;
      logic [15:0] score;
      int last_epoch;
      write_register(12'h008, 32'd5);
      write_register(12'h000, 32'd3);
      score = 16'd0;
      last_epoch = 0;
      send_decayed(address[7], 16'd16, -1, score, last_epoch);
      first_edge = expected[$].accepted;
      repeat (20) @(posedge clk);
      send_decayed(address[7], 16'd16, first_edge, score, last_epoch);
      repeat (37) @(posedge clk);
      send_decayed(address[7], 16'd16, first_edge, score, last_epoch);
      send_decayed(address[7], 16'd16, first_edge, score, last_epoch);
      repeat (300) @(posedge clk);
      send_decayed(address[7], 16'd16, first_edge, score, last_epoch);
      repeat (40) @(posedge clk);
      begin
        longint before_read;
        logic [31:0] value;
        before_read = (cycle - first_edge) / 16;
        read_register(12'h00C, value);
        if (value < before_read || value > (cycle - first_edge) / 16) begin
          $error("EPOCH reads %0d, expected %0d to %0d", value, before_read, (cycle - first_edge) / 16);
          errors++;
        end
      end
      write_register(12'h008, 32'd1_000_000);
    end

    // rst_n: counter reads end in ERROR while it is held, configuration survives
    @(negedge clk);
    rst_n = 1'b0;
    begin
      logic [31:0] data;
      logic error;
      repeat (20) @(posedge clk);
      ahb(1'b0, 12'h100, '0, data, error);
      if (!error) begin
        $error("counter read during rst_n did not end in ERROR");
        errors++;
      end
      ahb(1'b0, 12'h040, '0, data, error);
      if (error || data != 32'hdead_beef) begin
        $error("seed read during rst_n gave %h", data);
        errors++;
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    check_register(12'h100, 32'd0);
    send(address[5], 16'd64, 16'd1);
    repeat (40) @(posedge clk);
    check_register(12'h100, 32'd1);

    // hresetn: ENABLE clears and the counters are kept
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    hresetn = 1'b1;
    check_register(12'h000, 32'd0);
    repeat (400) @(posedge clk);
    if (pkt_ready) begin
      $error("pkt_ready high after hresetn cleared ENABLE");
      errors++;
    end
    check_register(12'h100, 32'd1);
    check_register(12'h040, 32'd0);

    if (expected.size() != 0) begin
      $error("%0d packets got no score", expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: %0d packets scored", checked);
    end else begin
      $display("FAIL: %0d errors, %0d packets checked", errors, checked);
    end
    $finish;
  end

endmodule
