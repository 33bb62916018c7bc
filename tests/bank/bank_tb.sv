// Directed self-check of the bank partition: lookups, inserts, relocations and a scrub
module bank_tb;
  import pre_pkg::*;

  localparam int BASE = 300;
  localparam int EPOCH_EDGE = BASE + 270;
  localparam int LAST_EDGE = BASE + 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  cmd_t cmd;
  res_t res;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  pre_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_data(cmd),
    .res_data(res),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #5 clk = !clk;

  // Command captured at each edge, and the result expected after it
  cmd_t schedule [int];
  res_t expected [int];
  int errors = 0;
  int checked = 0;

  function automatic logic [EPOCH_W-1:0] epoch_at(int edge_number);
    return (edge_number >= EPOCH_EDGE) ? EPOCH_W'(3) : '0;
  endfunction

  function automatic cmd_t idle(int edge_number);
    cmd_t c;
    c = '0;
    c.access = 2'((edge_number + 1) % 3);
    c.epoch = epoch_at(edge_number);
    return c;
  endfunction

  function automatic cmd_t command_at(int edge_number);
    if (schedule.exists(edge_number)) begin
      return schedule[edge_number];
    end
    return idle(edge_number);
  endfunction

  function automatic candidate_t entry(logic [SLOT_IDX_W-1:0] slot, logic [SCORE_W-1:0] score,
                                      logic [KEY_W-1:0] key);
    candidate_t e;
    e.valid = 1'b1;
    e.slot = slot;
    e.score = score;
    e.key = key;
    return e;
  endfunction

  // Packet accepted at edge a: lookup read at a+3, result at a+5, write at a+10
  function automatic void lookup(int a, logic [BUCKET_W-1:0] bucket, logic [KEY_W-1:0] key);
    cmd_t c;
    c = idle(a + 2);
    c.valid = 1'b1;
    c.bucket = bucket;
    c.key = key;
    schedule[a + 2] = c;
  endfunction

  function automatic void write(int a, logic [BUCKET_W-1:0] bucket, logic [SLOT_IDX_W-1:0] slot,
                                logic write_key, logic [KEY_W-1:0] key, logic [SCORE_W-1:0] score);
    cmd_t c;
    c = command_at(a + 9);
    c.valid = 1'b1;
    c.bucket = bucket;
    c.slot = slot;
    c.write_key = write_key;
    c.key = key;
    c.score = score;
    c.stamp = epoch_at(a + 2);
    schedule[a + 9] = c;
  endfunction

  function automatic void expect_lookup(int a, logic hit, logic [SLOT_IDX_W-1:0] hit_slot,
                                        logic [SCORE_W-1:0] hit_score, logic [SLOTS-1:0] empty,
                                        candidate_t lowest, candidate_t second);
    res_t r;
    r = '0;
    r.kind = RES_LOOKUP;
    r.hit = hit;
    r.hit_slot = hit_slot;
    r.hit_score = hit_score;
    r.empty = empty;
    r.lowest = lowest;
    r.second = second;
    expected[a + 5] = r;
  endfunction

  // Relocation read at edge r, report at r+10
  function automatic void relocate(int r, logic [ID_W-1:0] id, logic retry, logic [BUCKET_W-1:0] bucket,
                                   logic [KEY_W-1:0] key, logic [SCORE_W-1:0] score);
    cmd_t c;
    c = idle(r - 1);
    c.valid = 1'b1;
    c.id = id;
    c.retry = retry;
    c.bucket = bucket;
    c.key = key;
    c.score = score;
    c.stamp = '0;
    schedule[r - 1] = c;
  endfunction

  function automatic void cancel(int edge_number, logic [ID_W-1:0] id);
    cmd_t c;
    c = command_at(edge_number);
    c.cancel = 1'b1;
    c.cancel_id = id;
    schedule[edge_number] = c;
  endfunction

  function automatic void expect_report(int r, logic [ID_W-1:0] id, logic [2:0] outcome);
    res_t e;
    e = '0;
    e.kind = RES_REPORT;
    e.report_id = id;
    e.outcome = outcome;
    expected[r + 10] = e;
  endfunction

  localparam logic [KEY_W-1:0] K1 = 64'h2001_0db8_0000_0001;
  localparam logic [KEY_W-1:0] K2 = 64'h2001_0db8_0000_0002;
  localparam logic [KEY_W-1:0] K3 = 64'h2001_0db8_0000_0003;
  localparam logic [KEY_W-1:0] KV = 64'h2a02_0000_0000_0100;
  localparam logic [KEY_W-1:0] KV2 = 64'h2a02_0000_0000_0200;
  localparam logic [KEY_W-1:0] KV3 = 64'h2a02_0000_0000_0300;
  localparam logic [KEY_W-1:0] KV4 = 64'h2a02_0000_0000_0400;
  localparam logic [KEY_W-1:0] K12 = 64'hfe80_0000_0000_0012;
  localparam logic [KEY_W-1:0] KS0 = 64'h3fff_0000_0000_0000;
  localparam logic [KEY_W-1:0] KS1 = 64'h3fff_0000_0001_0000;

  function automatic logic [KEY_W-1:0] fill_key(int i);
    return 64'hf000_0000_0000_0000 | KEY_W'(i);
  endfunction

  initial begin
    candidate_t none;
    none = '0;

    // Clear after reset: L command at edge 11, rows written at 12 to 267
    schedule[11] = idle(11);
    schedule[11].clear = 1'b1;

    // Insert, hit, and two inserts that overlap the previous packets' writes
    lookup(BASE, 5, K1);
    expect_lookup(BASE, 0, 0, 0, 8'hff, none, none);
    write(BASE, 5, 0, 1, K1, 4);

    lookup(BASE + 15, 5, K1);
    expect_lookup(BASE + 15, 1, 0, 4, 8'hfe, entry(0, 4, K1), none);
    write(BASE + 15, 5, 0, 0, K1, 8);

    lookup(BASE + 18, 5, K2);
    expect_lookup(BASE + 18, 0, 0, 0, 8'hfe, entry(0, 4, K1), none);
    write(BASE + 18, 5, 1, 1, K2, 1);

    lookup(BASE + 21, 5, K3);
    expect_lookup(BASE + 21, 0, 0, 0, 8'hfe, entry(0, 8, K1), none);
    write(BASE + 21, 5, 2, 1, K3, 16);

    lookup(BASE + 36, 5, K2);
    expect_lookup(BASE + 36, 1, 1, 1, 8'hf8, entry(1, 1, K2), entry(0, 8, K1));

    // Relocation into an empty slot
    relocate(BASE + 50, 3, 0, 5, KV, 10);
    expect_report(BASE + 50, 3, OUTCOME_WRITTEN);
    lookup(BASE + 63, 5, KV);
    expect_lookup(BASE + 63, 1, 3, 10, 8'hf0, entry(1, 1, K2), entry(0, 8, K1));

    // Full bucket, filled by eight packets in a row
    for (int i = 0; i < SLOTS; i++) begin
      logic [SLOTS-1:0] seen;
      seen = (i >= 2) ? SLOTS'((1 << (i - 1)) - 1) : '0;
      lookup(BASE + 90 + 3 * i, 9, fill_key(i));
      expect_lookup(BASE + 90 + 3 * i, 0, 0, 0, ~seen,
                    (i >= 2) ? entry(0, 2, fill_key(0)) : none,
                    (i >= 3) ? entry(1, 4, fill_key(1)) : none);
      write(BASE + 90 + 3 * i, 9, SLOT_IDX_W'(i), 1, fill_key(i), SCORE_W'(2 * (i + 1)));
    end

    // Replace the lowest entry; a second victim read before that write is abandoned
    relocate(BASE + 131, 1, 0, 9, KV2, 3);
    expect_report(BASE + 131, 1, OUTCOME_REPLACED);
    relocate(BASE + 134, 2, 0, 9, KV3, 3);
    expect_report(BASE + 134, 2, OUTCOME_ABANDONED);

    // Tie with the lowest entry: the victim is dropped
    relocate(BASE + 152, 4, 0, 9, KV4, 3);
    expect_report(BASE + 152, 4, OUTCOME_DROPPED);
    lookup(BASE + 165, 9, KV2);
    expect_lookup(BASE + 165, 1, 0, 3, 8'h00, entry(0, 3, KV2), entry(1, 4, fill_key(1)));

    // Bucket in flight, then its chosen slot taken by the lookup's own write
    lookup(BASE + 180, 12, K12);
    expect_lookup(BASE + 180, 0, 0, 0, 8'hff, none, none);
    write(BASE + 180, 12, 0, 1, K12, 5);
    relocate(BASE + 185, 5, 0, 12, KV, 7);
    expect_report(BASE + 185, 5, OUTCOME_ABANDONED);

    // Cancelled retry, never written
    relocate(BASE + 200, 8, 1, 20, KV3, 9);
    cancel(BASE + 201, 8);
    expect_report(BASE + 200, 8, OUTCOME_CANCELLED);
    lookup(BASE + 213, 20, KV3);
    expect_lookup(BASE + 213, 0, 0, 0, 8'hff, none, none);

    // A retry loses its relocation slot to a waiting write
    relocate(BASE + 221, 0, 0, 21, KV, 5);
    expect_report(BASE + 221, 0, OUTCOME_WRITTEN);
    relocate(BASE + 224, 1, 0, 22, KV2, 5);
    expect_report(BASE + 224, 1, OUTCOME_WRITTEN);
    relocate(BASE + 227, 9, 1, 23, KV3, 5);
    expect_report(BASE + 227, 9, OUTCOME_REFUSED);

    // Scrub after an epoch tick: bucket 0, a faded entry goes, a strong one is restamped
    lookup(BASE + 240, 0, KS0);
    expect_lookup(BASE + 240, 0, 0, 0, 8'hff, none, none);
    write(BASE + 240, 0, 0, 1, KS0, 4);
    lookup(BASE + 243, 0, KS1);
    expect_lookup(BASE + 243, 0, 0, 0, 8'hff, none, none);
    write(BASE + 243, 0, 1, 1, KS1, 64);
    lookup(BASE + 282, 0, KS1);
    expect_lookup(BASE + 282, 1, 1, 8, 8'hfd, entry(1, 8, KS1), none);
  end

  // Drive the command of the next edge, check the result of the last one
  int edge_number = 0;

  always @(posedge clk) begin
    edge_number <= edge_number + 1;
  end

  always @(negedge clk) begin
    res_t want;
    cmd <= command_at(edge_number + 1);
    if (edge_number >= 12) begin
      want = '0;
      if (expected.exists(edge_number)) begin
        want = expected[edge_number];
      end
      checked++;
      if (res !== want) begin
        errors++;
        $display("edge %0d: result %h, expected %h", edge_number, res, want);
      end
    end
    if (edge_number == LAST_EDGE) begin
      if (scan_out !== '0) begin
        errors++;
      end
      $display("bank_tb: %0d edges checked, %0d lookups and reports expected, %0d errors",
               checked, expected.num(), errors);
      if (errors != 0) begin
        $error("bank_tb FAILED");
      end else begin
        $display("bank_tb PASSED");
      end
      $finish;
    end
  end

  initial begin
    cmd = '0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
  end

endmodule
