`timescale 1ns/1ps
// Self-checking top-level testbench of Lancetfish-PRE; every score is compared with the reference model
module lancetfish_pre_tb;
  import pre_pkg::*;
  import pre_model_pkg::*;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] EPOCH_LENGTH = 12'h008;
  localparam logic [11:0] EPOCH = 12'h00C;
  localparam logic [11:0] WEIGHT = 12'h010;
  localparam logic [11:0] SEED = 12'h040;
  localparam logic [11:0] PACKETS = 12'h100;
  localparam logic [11:0] LEVEL_COUNTERS = 12'h180;

  localparam int FLUSH_BIT = 2;
  localparam int CLEAR_COUNTERS_BIT = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pkt_valid = 1'b0;
  logic pkt_ready;
  logic [127:0] pkt_addr = '0;
  logic [15:0] pkt_len = '0;
  logic score_valid;
  logic [15:0] score_p64;
  logic [15:0] score_p56;
  logic [15:0] score_p48;
  logic [15:0] score_p32;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = '0;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  assign hready = hreadyout;

  lancetfish_pre dut (
    .clk(clk),
    .rst_n(rst_n),
    .pkt_valid(pkt_valid),
    .pkt_ready(pkt_ready),
    .pkt_addr(pkt_addr),
    .pkt_len(pkt_len),
    .score_valid(score_valid),
    .score_p64(score_p64),
    .score_p56(score_p56),
    .score_p48(score_p48),
    .score_p32(score_p32),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real period_ns = 1.119;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // hclk starts at an unrelated phase
  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  pre_model model = new();
  string test_name = "workload";
  longint bench_checks;
  int edge_count;
  bit clear_requested;
  bit clearing = 1'b1;
  int rst_fall_edge = 0;
  int rst_rise_edge = -1;
  bit check_restart;
  int accepted;
  int first_accept = -1;
  int last_accept;
  bit count_accepts;
  logic [15:0] last_score [LEVELS];

  // Stash entries of the model at recent edges, and as the design holds them, to judge a STATUS snapshot
  localparam int HISTORY = 1024;
  int stash_seen [LEVELS][HISTORY];
  int stash_shown [LEVELS][HISTORY];

  function automatic void bench_fail(string text);
    $display("BENCH FAIL %s", text);
    $finish;
  endfunction

  function automatic void expect_equal(string what, longint actual, longint expected);
    bench_checks++;
    if (actual != expected) bench_fail($sformatf("%s: expected %0d (0x%0h), actual %0d (0x%0h)", what, expected, expected, actual, actual));
  endfunction

  function automatic void expect_true(string what, bit condition);
    bench_checks++;
    if (!condition) bench_fail(what);
  endfunction

  // Simple generator, the same in every simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Parser driver
  typedef struct {
    logic [127:0] addr;
    logic [15:0] length;
    int gap;
  } packet_t;

  packet_t tx [$];
  int gap_left;

  always @(posedge clk) begin
    if (pkt_valid && pkt_ready) begin
      void'(tx.pop_front());
      if (tx.size() > 0) gap_left = tx[0].gap;
    end
    if (gap_left > 0) begin
      gap_left--;
      pkt_valid <= 1'b0;
    end else if (tx.size() > 0) begin
      pkt_valid <= 1'b1;
      pkt_addr <= tx[0].addr;
      pkt_len <= tx[0].length;
    end else begin
      pkt_valid <= 1'b0;
    end
  end

  function automatic void send(logic [127:0] addr, int length, int gap = 0);
    packet_t p;
    p.addr = addr;
    p.length = 16'(length);
    p.gap = gap;
    if (tx.size() == 0) gap_left = gap;
    tx.push_back(p);
  endfunction

  function automatic logic [127:0] address_of(logic [63:0] prefix);
    return {prefix, random_word(), random_word()};
  endfunction

  // Score trace of the workload run and its reference, one line a score_valid cycle: the cycle
  // counted from the rise of rst_n and the word {score_p64, score_p56, score_p48, score_p32}
  string scores_path = "tests/cases/workload_scores.txt";
  bit score_trace;
  int reference_cycle [$];
  logic [63:0] reference_word [$];
  int scores_compared;

  function automatic int header_slots(string line);
    int value = -1;
    for (int i = 0; i + 8 <= line.len(); i++)
      if (line.substr(i, i + 7) == "SLOTS = ") void'($sscanf(line.substr(i + 8, line.len() - 1), "%d", value));
    return value;
  endfunction

  // +scores=none prints the trace without a reference, to write a new one
  function automatic void read_scores_reference();
    int file;
    int slots = -1;
    int number = 0;
    string line;
    void'($value$plusargs("scores=%s", scores_path));
    score_trace = 1;
    if (scores_path == "none") return;
    file = $fopen(scores_path, "r");
    if (file == 0) begin
      bench_fail($sformatf("score reference %s cannot be read", scores_path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      int cycle;
      logic [63:0] word;
      number++;
      if (line.len() > 0 && line[0] == "#") begin
        if (header_slots(line) >= 0) slots = header_slots(line);
      end else if ($sscanf(line, "%d %h", cycle, word) == 2) begin
        reference_cycle.push_back(cycle);
        reference_word.push_back(word);
      end else if (line != "\n") begin
        bench_fail($sformatf("%s line %0d cannot be read: %s", scores_path, number, line));
      end
    end
    $fclose(file);
    if (slots != SLOTS)
      bench_fail($sformatf("%s was written at SLOTS = %0d and the design has %0d", scores_path, slots, SLOTS));
  endfunction

  function automatic void trace_score(int cycle, logic [63:0] word);
    int n = scores_compared;
    $display("SCORE %0d %016h", cycle, word);
    if (scores_path == "none") return;
    if (n >= reference_cycle.size()) begin
      bench_fail($sformatf("score at cycle %0d beyond the %0d of %s", cycle, reference_cycle.size(), scores_path));
      return;
    end
    if (reference_cycle[n] != cycle || reference_word[n] != word)
      bench_fail($sformatf("score %0d differs from %s: expected cycle %0d word %016h, actual cycle %0d word %016h",
                           n + 1, scores_path, reference_cycle[n], reference_word[n], cycle, word));
    scores_compared++;
  endfunction

  // Monitor: samples every clk edge and steps the model
  always @(posedge clk) begin
    logic [15:0] scores [LEVELS];
    bit window;
    bit ready;
    edge_count++;
    scores = '{score_p64, score_p56, score_p48, score_p32};
    // The reset passes a synchronizer, so outputs are judged again from the fifth edge
    window = !rst_n || (edge_count <= rst_fall_edge + 4);
    if (!rst_n && edge_count > rst_fall_edge + 4) begin
      expect_true($sformatf("edge %0d: pkt_ready or score_valid high while rst_n is low", edge_count),
                  !pkt_ready && !score_valid);
      expect_true($sformatf("edge %0d: scores %0d %0d %0d %0d while rst_n is low", edge_count, score_p64, score_p56,
                            score_p48, score_p32), {score_p64, score_p56, score_p48, score_p32} == '0);
    end
    ready = pkt_ready && !window;
    if (ready && model.active && model.access_of(edge_count) != 0)
      bench_fail($sformatf("edge %0d: pkt_ready high outside the acceptance edges", edge_count));
    if (clear_requested && !model.active) clear_requested = 0;
    if (clear_requested && model.active && model.access_of(edge_count) == 0 && !pkt_ready) begin
      model.begin_clear(edge_count);
      clear_requested = 0;
      clearing = 1;
    end
    if (ready && clearing) begin
      if (check_restart) begin
        expect_true($sformatf("packet accepted at edge %0d, %0d edges after rst_n rose, before the clear could end",
                              edge_count, edge_count - rst_rise_edge), edge_count - rst_rise_edge > BUCKETS);
        check_restart = 0;
      end
      model.end_clear(edge_count);
      clearing = 0;
    end
    model.clock(edge_count, ready, pkt_valid, pkt_addr, pkt_len, score_valid, scores, !window);
    if (model.errors != 0) bench_fail(model.message);
    if (score_valid && !window) last_score = scores;
    if (score_trace && score_valid && !window)
      trace_score(edge_count - rst_rise_edge, {score_p64, score_p56, score_p48, score_p32});
    for (int l = 0; l < LEVELS; l++) begin
      stash_seen[l][edge_count % HISTORY] = model.stash_count(l);
      stash_shown[l][edge_count % HISTORY] = model.stash_count_before(l, edge_count + 1);
    end
    if (ready && pkt_valid) begin
      if (count_accepts) begin
        if (first_accept < 0) first_accept = edge_count;
        last_accept = edge_count;
        accepted++;
      end
    end
  end

  always @(negedge rst_n) begin
    if (edge_count > 0) begin
      rst_fall_edge = edge_count;
      model.hard_reset();
      clearing = 1;
      clear_requested = 0;
    end
  end

  always @(posedge rst_n) begin
    rst_rise_edge = edge_count;
    check_restart = 1;
  end

  // Watchdog
  initial begin
    #1ms;
    bench_fail("watchdog: the run did not finish");
  end

  // Scan controls and scan inputs
  bit reset_bypass = 1'b0;

  // The scan multicycle paths of the functional constraints hold only while scan_en is low and
  // test_mode is low, except where test_rst takes rst_n past its synchronizer on purpose
  always @(posedge clk or posedge hclk)
    scan_controls_low: assert (!scan_en && (!test_mode || reset_bypass))
      else bench_fail($sformatf("scan_controls_low: scan_en %b and test_mode %b at edge %0d in functional mode",
                                scan_en, test_mode, edge_count));

  // scan_in takes a fresh word every cycle from $urandom, which the simulator seeds for each run, so
  // a run repeats from its command line and the bench's own generator, and so the packets, stay as they were
  always @(posedge clk) scan_in <= SCAN_CHAINS'($urandom);

  // +scan_fault raises scan_en for four cycles in mid-run, which scan_controls_low must catch
  initial if ($test$plusargs("scan_fault")) begin
    repeat (1500) @(posedge clk);
    #0.3 scan_en = 1'b1;
    repeat (4) @(posedge clk);
    #0.3 scan_en = 1'b0;
  end

  // AHB-Lite master
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0] size;
    logic [31:0] rdata;
    bit error;
    bit error_first;
    int addr_edge;
    int done_edge;
  } transfer_t;

  logic [31:0] shadow [logic [11:0]];
  bit ahb_trace = $test$plusargs("ahb_trace");
  // debug aid: an idle cycle between transfers, never used by the listed runs
  bit ahb_single = $test$plusargs("ahb_single");

  function automatic bit writable(logic [11:0] addr);
    return addr == CTRL || addr == EPOCH_LENGTH || (addr >= WEIGHT && addr < WEIGHT + 16) ||
           (addr >= SEED && addr < SEED + 64);
  endfunction

  function automatic bit legal_write(transfer_t t);
    return t.write && t.size == 3'd2 && writable(t.addr);
  endfunction

  // What the model must know when the slave takes a write
  function automatic void address_phase(transfer_t t);
    if (!legal_write(t)) return;
    if (t.addr >= WEIGHT && t.addr < WEIGHT + 16)
      model.weight_begin(int'(t.addr - WEIGHT) / 4, int'(t.data[15:0]), t.addr_edge);
    if (t.addr >= SEED && t.addr < SEED + 64) begin
      model.seed_write(int'(t.addr - SEED) / 4, t.data);
      clear_requested = 1;
    end
    if (t.addr == EPOCH_LENGTH) model.epoch_length_write(int'(t.data));
    if (t.addr == CTRL && t.data[1]) clear_requested = 1;
  endfunction

  function automatic void data_done(transfer_t t);
    if (!legal_write(t) || t.error) return;
    if (t.addr >= WEIGHT && t.addr < WEIGHT + 16) model.weight_end(int'(t.addr - WEIGHT) / 4, t.done_edge + 1);
    if (t.addr == CTRL && t.data[2]) model.clear_counters();
    shadow[t.addr] = (t.addr == CTRL) ? {31'h0, t.data[0]} : t.data;
    if (t.addr >= WEIGHT && t.addr < WEIGHT + 16) shadow[t.addr] = {16'h0, t.data[15:0]};
  endfunction

  // Pipelined transfers: the address phase of one overlaps the data phase of the one before.
  // The bus is driven a fifth of a cycle after each edge and the slave's outputs are sampled
  // in the low half of the cycle, so no simulator can order the master against the slave.
  task automatic ahb_run(ref transfer_t xs [$], input bit release_reset = 0);
    int address_index = 0;
    int data_index = -1;
    int wait_cycles = 0;
    bit error_seen = 0;
    logic sampled_ready;
    logic [31:0] sampled_rdata;
    logic sampled_resp;
    @(posedge hclk);
    if (release_reset) hresetn <= 1'b1;
    while (address_index < xs.size() || data_index >= 0) begin
      #0.4;
      if (address_index < xs.size() && !(ahb_single && data_index >= 0)) begin
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = xs[address_index].addr;
        hwrite = xs[address_index].write;
        hsize = xs[address_index].size;
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      @(negedge hclk);
      sampled_ready = hreadyout;
      sampled_rdata = hrdata;
      sampled_resp = hresp;
      @(posedge hclk);
      if (sampled_ready) begin
        if (data_index >= 0) begin
          xs[data_index].rdata = sampled_rdata;
          xs[data_index].error = sampled_resp;
          xs[data_index].error_first = error_seen;
          xs[data_index].done_edge = edge_count;
          if (ahb_trace)
            $display("AHB %s 0x%03h data 0x%08h read 0x%08h resp %0d edges %0d to %0d",
                     xs[data_index].write ? "write" : "read", xs[data_index].addr, xs[data_index].data,
                     sampled_rdata, sampled_resp, xs[data_index].addr_edge, edge_count);
          if (sampled_resp && !error_seen) bench_fail($sformatf("AHB 0x%03h: ERROR response in one cycle", xs[data_index].addr));
          data_done(xs[data_index]);
        end
        data_index = -1;
        error_seen = 0;
        wait_cycles = 0;
        if (address_index < xs.size() && hsel) begin
          xs[address_index].addr_edge = edge_count;
          address_phase(xs[address_index]);
          data_index = address_index;
          address_index++;
        end
        #0.4;
        hwdata = (data_index >= 0 && xs[data_index].write) ? xs[data_index].data : 32'h0;
        #0;
      end else begin
        if (sampled_resp) error_seen = 1;
        wait_cycles++;
        if (wait_cycles > 2000) bench_fail($sformatf("AHB 0x%03h: no completion", xs[data_index].addr));
        #0.4;
      end
      #0;
    end
    #0.4;
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0, logic [2:0] size = 3'd2);
    transfer_t xs [$];
    xs.push_back('{write: 1, addr: addr, data: data, size: size, default: 0});
    ahb_run(xs);
    expect_equal($sformatf("AHB write 0x%03h response", addr), xs[0].error, expect_error);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0,
                          input logic [2:0] size = 3'd2);
    transfer_t xs [$];
    xs.push_back('{write: 0, addr: addr, size: size, default: 0});
    ahb_run(xs);
    expect_equal($sformatf("AHB read 0x%03h response", addr), xs[0].error, expect_error);
    data = xs[0].rdata;
  endtask

  task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] value;
    ahb_read(addr, value);
    expect_equal($sformatf("register 0x%03h", addr), value, expected);
  endtask

  // Common steps
  function automatic void reset_shadow();
    shadow.delete();
    shadow[CTRL] = 0;
    shadow[EPOCH_LENGTH] = EPOCH_LENGTH_RESET;
    for (int c = 0; c < WEIGHTS; c++) shadow[WEIGHT + 4 * c] = (c == 0) ? 1 : (c == 1) ? 4 : (c == 2) ? 8 : 16;
    for (int i = 0; i < SEED_WORDS; i++) shadow[SEED + 4 * i] = 0;
  endfunction

  task automatic wait_clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_engine(int limit = 5000);
    int start = edge_count;
    while (clearing || clear_requested) begin
      @(posedge clk);
      if (edge_count - start > limit) bench_fail("the engine did not start after its clear");
    end
  endtask

  task automatic enable(bit flush = 0);
    ahb_write(CTRL, flush ? 32'h3 : 32'h1);
    wait_engine();
  endtask

  // Every packet sent and scored, and the relocations settled
  task automatic wait_idle(int limit = 20000);
    int start = edge_count;
    while (tx.size() != 0 || !model.idle()) begin
      @(posedge clk);
      if (edge_count - start > limit) bench_fail("traffic or relocations did not drain");
    end
    wait_clocks(40);
  endtask

  function automatic int random_length();
    int pick = random_word() % 10;
    if (pick < 4) return 64 + random_word() % 64;
    if (pick < 6) return 128 + random_word() % 384;
    if (pick < 7) return 512 + random_word() % 512;
    return 1024 + random_word() % 500;
  endfunction

  // Prefixes in a hierarchy: 8 /32, 40 /48, 160 /56, 640 /64
  function automatic void build_pool(ref logic [63:0] pool [$]);
    for (int a = 0; a < 8; a++) begin
      logic [31:0] p32 = {16'h2001, 16'(random_word())};
      for (int b = 0; b < 5; b++) begin
        logic [47:0] p48 = {p32, 16'(random_word())};
        for (int c = 0; c < 4; c++) begin
          logic [55:0] p56 = {p48, 8'(random_word())};
          for (int d = 0; d < 4; d++) pool.push_back({p56, 8'(random_word())});
        end
      end
    end
  endfunction

  // Popular prefixes come first in the pool
  function automatic logic [63:0] pick(ref logic [63:0] pool [$]);
    int unsigned size = pool.size();
    return pool[((random_word() % size) * (random_word() % size)) / size];
  endfunction

  function automatic void send_pool(ref logic [63:0] pool [$], input int count);
    for (int i = 0; i < count; i++) send(address_of(pick(pool)), random_length());
  endfunction

  task automatic check_counters();
    logic [31:0] value;
    int wrong = 0;
    string names [8] = '{"HITS", "STASH_HITS", "INSERTS", "VICTIMS", "RELOCATIONS", "ABANDONED", "DROPS",
                         "PARITY_ERRORS"};
    ahb_read(PACKETS, value);
    expect_equal("PACKETS", value, model.packets_accepted);
    for (int l = 0; l < LEVELS; l++) begin
      longint expected [8];
      expected = '{model.hits[l], model.stash_hits[l], model.inserts[l], model.victims[l], model.relocations[l],
                   model.abandoned[l], model.drops[l], 0};
      for (int k = 0; k < 8; k++) begin
        if (k >= 4 && k <= 6 && !model.relocation_counters_exact) continue;
        ahb_read(LEVEL_COUNTERS + 12'(32 * l + 4 * k), value);
        bench_checks++;
        if (value != expected[k]) begin
          $display("counter %s of level %0d: expected %0d, actual %0d", names[k], l, expected[k], value);
          wrong++;
        end
      end
    end
    if (wrong != 0) bench_fail($sformatf("%0d counters differ from the model", wrong));
  endtask

  task automatic check_status(bit running);
    logic [31:0] value;
    ahb_read(STATUS, value);
    expect_equal("STATUS RUNNING", value[0], running);
    expect_equal("STATUS CLEARING", value[1], 0);
    expect_equal("STATUS reserved bits 7:4", value[7:4], 0);
    expect_equal("STATUS bits 31:28", value[31:28], 0);
    for (int l = 0; l < LEVELS; l++)
      expect_equal($sformatf("STATUS stash entries of level %0d", l), value[16 + 3 * l +: 3], model.stash_count(l));
  endtask

  typedef longint level_counters_t [8];

  task automatic read_level_counters(int level, output level_counters_t values);
    logic [31:0] value;
    for (int k = 0; k < 8; k++) begin
      ahb_read(LEVEL_COUNTERS + 12'(32 * level + 4 * k), value);
      values[k] = value;
    end
  endtask

  // The snapshot is taken at some edge of the read, and the stash count reaches STATUS up to two edges after the model's
  task automatic expect_stash_status(int level);
    transfer_t xs [$];
    int low = STASH_ENTRIES;
    int high = 0;
    xs.push_back('{write: 0, addr: STATUS, size: 3'd2, default: 0});
    ahb_run(xs);
    for (int e = xs[0].addr_edge - 3; e <= xs[0].done_edge; e++) begin
      int count = stash_seen[level][e % HISTORY];
      if (count < low) low = count;
      if (count > high) high = count;
    end
    bench_checks++;
    if (xs[0].rdata[16 + 3 * level +: 3] < low || xs[0].rdata[16 + 3 * level +: 3] > high)
      bench_fail($sformatf("STATUS stash entries of level %0d read %0d, the model held %0d to %0d",
                           level, xs[0].rdata[16 + 3 * level +: 3], low, high));
  endtask

  // STATUS snapshots under traffic. The word is captured three clk edges after the address phase,
  // or four in a netlist where the request toggles close to a clk edge, and must hold every field
  // as the model had it before that edge. The slave takes the word one hclk cycle (up to two clk
  // edges) before the read completes, so only a field that moves before then shows in a word that
  // follows it.
  localparam int CAPTURE_FIRST = 3;
  localparam int CAPTURE_LAST = 4;
  localparam int WORD_TAKEN = 2;

  int snapshot_reads;
  int snapshot_exact;
  int stash_moved;

  function automatic void clear_snapshot_counts();
    snapshot_reads = 0;
    snapshot_exact = 0;
    stash_moved = 0;
  endfunction

  // values[i] is the field after edge addr_edge + CAPTURE_FIRST - 1 + i, up to the last edge that
  // the slave's copy can show. Returns 1 where the field was steady over the capture edges and
  // moved after them.
  function automatic bit expect_snapshot_field(string what, transfer_t t, int actual, int values [$]);
    int window = CAPTURE_LAST - CAPTURE_FIRST + 1;
    bit exact = 1;
    bit found = 0;
    bit moved = 0;
    string standing = "";
    for (int i = 0; i < window; i++) begin
      if (values[i] != values[0]) exact = 0;
      if (values[i] == actual) found = 1;
      standing = {standing, $sformatf(" %0d", values[i])};
    end
    for (int i = window; i < values.size(); i++) if (values[i] != values[window - 1]) moved = 1;
    bench_checks++;
    if (!found)
      bench_fail($sformatf("%s read %0d at edges %0d to %0d, the model held%s before edges %0d to %0d%s", what,
                           actual, t.addr_edge, t.done_edge, standing, t.addr_edge + CAPTURE_FIRST,
                           t.addr_edge + CAPTURE_LAST, moved ? ", and moved before the slave took the word" : ""));
    if (exact) snapshot_exact++;
    return exact && moved;
  endfunction

  function automatic void expect_snapshot(transfer_t t);
    int first = t.addr_edge + CAPTURE_FIRST - 1;
    expect_equal("AHB response of a STATUS snapshot", t.error, 0);
    expect_equal("STATUS RUNNING, CLEARING and reserved bits in a snapshot", t.rdata & 32'hf000_ffff, 1);
    for (int l = 0; l < LEVELS; l++) begin
      int values [$];
      for (int e = first; e < t.done_edge - WORD_TAKEN; e++) values.push_back(stash_shown[l][e % HISTORY]);
      if (expect_snapshot_field($sformatf("STATUS stash entries of level %0d", l), t, t.rdata[16 + 3 * l +: 3], values))
        stash_moved++;
    end
    snapshot_reads++;
  endfunction

  // STATUS reads back to back
  task automatic status_snapshots(int reads);
    transfer_t xs [$];
    repeat (reads) xs.push_back('{write: 0, addr: STATUS, size: 3'd2, default: 0});
    ahb_run(xs);
    foreach (xs[i]) expect_snapshot(xs[i]);
  endtask

  // Keys of the list whose way-0 buckets are all different and not yet used
  function automatic void spread_keys(ref logic [63:0] candidates [$], ref bit [BUCKETS-1:0] used, input int count,
                                      ref logic [63:0] picked [$]);
    foreach (candidates[i]) begin
      int b = hash_index(candidates[i], model.seed[0][0], 0);
      if (!used[b] && picked.size() < count) begin
        used[b] = 1'b1;
        picked.push_back(candidates[i]);
      end
    end
  endfunction

  task automatic finish_run();
    wait_idle();
    $display("checks: %0d scores of %0d packets, %0d output edges, %0d other", model.scored,
             model.packet_count, model.checks, bench_checks);
    if (model.scored < 20 || bench_checks < 5) bench_fail("too few checks were made");
    $display("BENCH PASS");
    $finish;
  endtask

  // Sustained full rate, the workload for power and the rate figures
  task automatic test_workload();
    logic [63:0] pool [$];
    real microseconds;
    reset_shadow();
    build_pool(pool);
    read_scores_reference();
    enable();
    count_accepts = 1;
    send_pool(pool, 6000);
    wait_idle();
    count_accepts = 0;
    if (scores_path != "none") begin
      expect_equal("scores compared with the reference", scores_compared, accepted);
      expect_equal("lines of the score reference", reference_cycle.size(), scores_compared);
    end
    microseconds = (last_accept - first_accept + 3) * period_ns * 1.0e-3;
    $display("FIGURE mpps %0.1f", accepted / microseconds);
    $display("FIGURE score_latency_cycles %0d", model.latency_max);
    expect_equal("packets accepted at full rate", accepted, 6000);
    expect_true("a packet every third edge", last_accept - first_accept == 3 * (accepted - 1));
    check_counters();
    check_status(1);
  endtask

  // Floods of one prefix, and new prefixes in one bucket
  task automatic test_floods();
    logic [63:0] pool [$];
    logic [63:0] one_way [$];
    logic [63:0] both_ways [$];
    logic [127:0] flood = {64'h2001_0db8_0042_0001, 64'h1};
    int lengths [4] = '{64, 200, 700, 1500};
    reset_shadow();
    build_pool(pool);
    enable();
    for (int i = 0; i < 200; i++) send(flood, lengths[i % 4]);
    send_pool(pool, 150);
    for (int i = 0; i < 150; i++) send(flood, lengths[(i / 3) % 4]);
    colliding_keys(64'h2001_0db8_0100_0000, 0, model.seed[0][0], model.seed[0][1], 1, 37, 0, 20, one_way);
    colliding_keys(64'h2001_0db8_0200_0000, 0, model.seed[0][0], model.seed[0][1], 3, 90, 201, 3 * SLOTS, both_ways);
    expect_equal("keys found for one bucket", one_way.size(), 20);
    expect_equal("keys found for two buckets", both_ways.size(), 3 * SLOTS);
    foreach (one_way[i]) expect_equal("way-0 bucket", hash_index(one_way[i], model.seed[0][0], 0), 37);
    foreach (both_ways[i]) begin
      expect_equal("way-0 bucket", hash_index(both_ways[i], model.seed[0][0], 0), 90);
      expect_equal("way-1 bucket", hash_index(both_ways[i], model.seed[0][1], 1), 201);
    end
    for (int round = 0; round < 2; round++) foreach (one_way[i]) send(address_of(one_way[i]), 300);
    for (int round = 0; round < 3; round++) foreach (both_ways[i]) send(address_of(both_ways[i]), lengths[(i + round) % 4]);
    // each packet is the victim of the one before, so it is found in a relocation register
    colliding_keys(64'h2001_0db8_0280_0000, 0, model.seed[0][0], model.seed[0][1], 3, 120, 123, 2 * SLOTS + 1,
                   both_ways);
    for (int i = 3 * SLOTS; i < 5 * SLOTS; i++) send(address_of(both_ways[i]), 64);
    send(address_of(both_ways[5 * SLOTS]), 64);
    for (int i = 0; i < 20; i++) begin
      wait (tx.size() == 0);
      wait_clocks(9);
      send(address_of(model.last_victim[0]), 64);
    end
    wait_idle();
    expect_true("victims in the full bucket pair", model.victims[0] > 0);
    expect_true("hits in relocation registers", model.stash_hits[0] >= 15);
    check_counters();
    scrub_under_flood();
  endtask

  // A flood of one prefix reads and writes its bucket every frame, and every partition's scrub must
  // still visit every bucket once in 256 epochs. With epochs of 16 cycles, four keys of score 65535
  // in buckets from 64 up in all eight partitions wait 4,098 epochs behind a flood whose level-0
  // way-0 bucket is 0, where the scrub pointer starts. Emptied by the scrub, they miss again;
  // left in place, their stamps would alias to two epochs old.
  task automatic scrub_under_flood();
    logic [63:0] flood [$];
    logic [63:0] quiet [$];
    int flood_frames = 4098 * 16 / 3;
    for (int i = 0; i < SEED_WORDS; i++) ahb_write(SEED + 12'(4 * i), random_word());
    ahb_write(EPOCH_LENGTH, 16);
    ahb_write(WEIGHT + 12, 65535);
    ahb_write(CTRL, 32'h3);
    wait_engine();
    while (quiet.size() < 4) begin
      logic [63:0] candidate = {16'h2001, 16'(random_word()), random_word()};
      bit high = 1;
      for (int l = 0; l < LEVELS; l++)
        for (int w = 0; w < WAYS; w++)
          if (hash_index(level_key({candidate, 64'h0}, l), model.seed[l][w], w) < 64) high = 0;
      if (high) quiet.push_back(candidate);
    end
    colliding_keys({16'h2001, 16'h0f10, 32'h0}, 1, model.seed[0][0], model.seed[0][1], 1, 0, 0, 1, flood);
    expect_equal("keys found for the flood", flood.size(), 1);
    expect_equal("level-0 way-0 bucket of the flood", hash_index(flood[0], model.seed[0][0], 0), 0);
    foreach (quiet[i]) send(address_of(quiet[i]), 1500);
    for (int i = 0; i < flood_frames; i++) send(address_of(flood[0]), 64);
    wait_idle(2 * 3 * flood_frames);
    foreach (quiet[i]) begin
      send(address_of(quiet[i]), 64);
      wait_idle();
      for (int l = 0; l < LEVELS; l++)
        expect_equal($sformatf("level-%0d score of quiet key %0d after the flood", l, i), last_score[l], 1);
    end
    check_counters();
    ahb_write(WEIGHT + 12, 16);
  endtask

  // Scenario keys are found in nibbles 8 to 15 and keep their low 32 bits zero. Every level then
  // sees the same key, and while the seeds are equal the same buckets, so each scenario runs in
  // all four levels at once. The explicit checks read level 0.

  // Every packet new, victims all aimed at way 1
  task automatic test_miss();
    localparam int MOVERS = 120;
    logic [63:0] spread_base = 64'h0000_0000_0002_0000;
    logic [63:0] keys [$];
    logic [63:0] full [$];
    logic [63:0] candidates [$];
    logic [63:0] newcomers [$];
    logic [63:0] residents [$];
    bit [BUCKETS-1:0] used_bucket;
    int way1_load [BUCKETS];
    level_counters_t earlier;
    level_counters_t later;
    reset_shadow();
    enable();
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 11, 223, 600, keys);
    expect_equal("keys found", keys.size(), 600);
    foreach (keys[i]) send(address_of(keys[i]), 64);
    wait_idle();
    expect_true("victims every frame", model.victims[0] >= keys.size() - 2 * SLOTS);
    expect_equal("relocation registers in use at once", model.registers_peak[0], RELOC_REGS);
    check_counters();
    check_status(1);

    // Victims every frame again, but each one has room in its sibling bucket, so no key may be lost.
    // Way-1 bucket 200 is full of weight-16 entries and every newcomer evicts a weight-1 resident from way 0.
    // Nibble 4 of these keys is 2 rather than 0, so the moved keys are lost if the lookup hash and the
    // relocation hash of way 1 disagree on that nibble. Level 3 drops the nibble and runs the same
    // scenario in other buckets.
    ahb_write(CTRL, 32'h3);
    wait_engine();
    model.registers_peak[0] = 0;
    colliding_keys(spread_base, 1, model.seed[0][0], model.seed[0][1], 3, 7, 200, 2 * SLOTS, full);
    colliding_keys(spread_base, 1, model.seed[0][0], model.seed[0][1], 2, 0, 200, 4 * MOVERS, candidates);
    used_bucket = '0;
    used_bucket[7] = 1'b1;
    spread_keys(candidates, used_bucket, MOVERS, newcomers);
    expect_equal("newcomers with their own way-0 bucket", newcomers.size(), MOVERS);
    foreach (newcomers[i]) begin
      logic [63:0] found [$];
      int taken = 0;
      colliding_keys(spread_base, 1, model.seed[0][0], model.seed[0][1], 1,
                     hash_index(newcomers[i], model.seed[0][0], 0), 0, SLOTS + 4, found);
      // the first resident of a bucket is the one evicted, so its sibling bucket must keep room
      foreach (found[k]) begin
        int sibling = hash_index(found[k], model.seed[0][1], 1);
        if (taken == SLOTS || sibling == 200 || (taken == 0 && way1_load[sibling] >= SLOTS - 1)) continue;
        if (taken == 0) way1_load[sibling]++;
        residents.push_back(found[k]);
        taken++;
      end
    end
    expect_equal("residents", residents.size(), MOVERS * SLOTS);
    foreach (full[i]) send(address_of(full[i]), 1500);
    foreach (residents[i]) send(address_of(residents[i]), 64);
    wait_idle();
    read_level_counters(0, earlier);
    foreach (newcomers[i]) send(address_of(newcomers[i]), 200);
    wait_idle();
    read_level_counters(0, later);
    expect_equal("victims of the newcomers", later[3] - earlier[3], MOVERS);
    expect_equal("victims moved into their sibling buckets", later[4] - earlier[4], MOVERS);
    expect_equal("entries dropped while the newcomers moved residents", later[6] - earlier[6], 0);
    expect_equal("relocation registers in use at once", model.registers_peak[0], RELOC_REGS);
    earlier = later;
    foreach (residents[i]) send(address_of(residents[i]), 64);
    foreach (newcomers[i]) send(address_of(newcomers[i]), 64);
    wait_idle();
    read_level_counters(0, later);
    expect_equal("residents and newcomers found again", later[0] - earlier[0], MOVERS * (SLOTS + 1));
    check_counters();
  endtask

  // A flood keeps one way-1 bucket in flight, so moves into it fail, fill the stash and overflow.
  // Movers of weight 1 fill way-0 buckets 50 and 52, and their sibling is the hot bucket 61.
  // Way-1 bucket 70 is filled at weight 16, so every evictor takes out a mover.
  task automatic test_stash();
    localparam int GROUPS = (2 * STASH_ENTRIES + SLOTS - 1) / SLOTS;
    int group_bucket [2] = '{50, 52};
    logic [63:0] movers [$];
    logic [63:0] evictors [$];
    logic [63:0] hot [$];
    logic [63:0] candidates [$];
    bit [BUCKETS-1:0] used_bucket;
    int next_hot;
    int next_evictor;
    bit probed;
    reset_shadow();
    enable();
    used_bucket = '0;
    for (int g = 0; g < GROUPS; g++) begin
      colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, group_bucket[g], 61,
                     movers.size() + SLOTS, movers);
      colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, group_bucket[g], 70,
                     evictors.size() + ((g == 0) ? 2 * SLOTS : SLOTS), evictors);
      used_bucket[group_bucket[g]] = 1'b1;
    end
    expect_equal("movers", movers.size(), GROUPS * SLOTS);
    expect_equal("evictors", evictors.size(), (GROUPS + 1) * SLOTS);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 2, 0, 61, 200, candidates);
    spread_keys(candidates, used_bucket, 12, hot);
    expect_equal("hot keys", hot.size(), 12);
    foreach (movers[i]) send(address_of(movers[i]), 64);
    for (int i = 0; i < SLOTS; i++) send(address_of(evictors[i]), 1500);
    foreach (hot[i]) send(address_of(hot[i]), 64);
    next_evictor = SLOTS;
    // now and then a key that waits in the stash, which also reads the hot bucket
    fork
      for (int i = 0; i < 88; i++) begin
        int waiting = -1;
        wait (tx.size() < 2);
        for (int e = 0; e < STASH_ENTRIES; e++) if (model.stash[0][e].used) waiting = e;
        if (i % 3 == 2 && next_evictor < evictors.size()) send(address_of(evictors[next_evictor++]), 1500);
        else if (i % 6 == 4 && waiting >= 0) send(address_of(model.stash[0][waiting].key), 64);
        else send(address_of(hot[next_hot++ % 12]), 64);
      end
      begin
        int start = edge_count;
        while (model.stash_count(0) < STASH_ENTRIES && edge_count - start < 2000) @(posedge clk);
        probed = model.stash_count(0) == STASH_ENTRIES;
        if (probed) expect_stash_status(0);
        clear_snapshot_counts();
        repeat (6) status_snapshots(8);
      end
    join
    wait_idle();
    expect_true("STATUS read with a full stash", probed);
    $display("status snapshots: %0d reads, %0d fields steady over their capture edges, %0d stash counts moved after them",
             snapshot_reads, snapshot_exact, stash_moved);
    expect_true("a stash count moved between a snapshot and the slave taking the word", stash_moved > 0);
    expect_true("hits on moving or stashed entries", model.stash_hits[0] > 0);
    expect_true("moves abandoned under the flood", model.abandoned[0] >= 2 * STASH_ENTRIES);
    expect_true("entries dropped from a full stash", model.stash_overflows[0] > 0);
    expect_true("entries dropped after their last attempt", model.attempt_drops[0] > 0);
    check_status(1);
    check_counters();
    stash_ages_out(0, 4097);
    stash_ages_out(1, 4097);
    stash_ages_out(0, 4);
  endtask

  // A stash entry that waits 4,097 epochs must read zero, found by a lookup (by_retry clear) or
  // moved by a retry (by_retry set). Level 0, random seeds, epochs of 16 cycles; weights 64, 10,
  // 60000 and 65535 for 64, 200, 600 and 1500 bytes. Way-0 bucket m0 is full, and way-1 bucket z
  // has one free slot. Prefix v of (b0, z) sits at 60000 in b0 beside 65535s, and b1 is full. The
  // new prefix n0 of (b0, b1) evicts v, whose move picks z's free slot; n1 evicts n0; m of (m0, z)
  // takes z's free slot before v's move writes, so v's move is abandoned and v enters the stash.
  // From then on a new prefix of (b0, b1) in every frame makes a victim whose move is dropped, so
  // no frame retries v. 4,097 epochs after v's stamp, v returns in the last frame of the flood, or
  // the flood stops and the stash retries v before v returns. Either way v scores its weight alone.
  // With WAIT_EPOCHS below 16, v returns from the stash with its decayed score, 60000 >> age, plus
  // its weight, which the model's score check and the check below both read.
  task automatic stash_ages_out(bit by_retry, int wait_epochs);
    int m0 = 10;
    int b0 = 12;
    int z = 201;
    int b1;
    int avoid [$];
    logic [63:0] fill [$];
    logic [63:0] mz [$];
    logic [63:0] v [$];
    logic [63:0] pair [$];
    int next_new;
    int entry;
    int target;
    longint stash_hits_before;
    for (int i = 0; i < SEED_WORDS; i++) ahb_write(SEED + 12'(4 * i), random_word());
    ahb_write(EPOCH_LENGTH, 16);
    ahb_write(WEIGHT + 0, 64);
    ahb_write(WEIGHT + 4, 10);
    ahb_write(WEIGHT + 8, 60000);
    ahb_write(WEIGHT + 12, 65535);
    ahb_write(CTRL, 32'h3);
    wait_engine();
    // the parities of a key's two buckets keep a relation that the seeds set, so z may be 200
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, m0, z, SLOTS, mz);
    if (mz.size() == 0) begin
      z = 200;
      colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, m0, z, SLOTS, mz);
    end
    b1 = z + 2;
    avoid = '{z, b1};
    keys_avoiding(m0, avoid, SLOTS, fill);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, b0, z, 1, v);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, b0, b1, 2 * SLOTS - 1 + 2 + 40, pair);
    expect_equal("keys found for the aged stash entry", fill.size() + mz.size() + v.size() + pair.size(),
                 4 * SLOTS + 42);
    foreach (fill[i]) send(address_of(fill[i]), 1500);
    for (int i = 0; i < SLOTS - 1; i++) send(address_of(mz[i]), 1500);
    send(address_of(v[0]), 600);
    for (int i = 0; i < 2 * SLOTS - 1; i++) send(address_of(pair[i]), 1500);
    // n0, n1 and m in consecutive frames, then a new prefix of (b0, b1) in every frame, all
    // straight after the packets above
    send(address_of(pair[2 * SLOTS - 1]), 64);
    send(address_of(pair[2 * SLOTS]), 64);
    send(address_of(mz[SLOTS - 1]), 200);
    next_new = 0;
    entry = -1;
    target = 0;
    forever begin
      wait (tx.size() < 2);
      if (entry < 0 && next_new == 40) begin
        for (int e = 0; e < STASH_ENTRIES; e++) if (model.stash[0][e].used) entry = e;
        expect_equal("level-0 stash entries after the abandoned move", model.stash_count(0), 1);
        expect_true("v alone in the level-0 stash", entry >= 0 && model.stash[0][entry].key == v[0]);
        expect_true("m in z's last slot, and m0 and b1 full",
                    model.sram[0][1][z][SLOTS - 1].key == mz[SLOTS - 1] && model.sram[0][0][m0][SLOTS - 1].valid &&
                    model.sram[0][1][b1][SLOTS - 1].valid);
        target = model.stash[0][entry].stamp_count + wait_epochs;
      end
      // a packet sent now is accepted within two frames
      if (entry >= 0 && model.epoch_count(edge_count + 3 * (tx.size() + 1)) >= target) break;
      send(address_of(pair[2 * SLOTS + 1 + next_new % 40]), 64);
      next_new++;
    end
    expect_true("v still waiting in the level-0 stash", model.stash[0][entry].used && model.stash[0][entry].key == v[0]);
    $display("stash_ages_out: v stamped at epoch %0d, returns from edge %0d (epoch %0d)%s",
             model.stash[0][entry].stamp_count, edge_count, model.epoch_count(edge_count),
             by_retry ? " after its retry" : "");
    if (wait_epochs < 16) begin
      expect_true("v returns younger than 16 epochs",
                  model.epoch_count(edge_count + 3) - model.stash[0][entry].stamp_count < 16);
    end
    stash_hits_before = model.stash_hits[0];
    if (by_retry) wait_idle();
    send(address_of(v[0]), 200);
    wait_idle();
    if (wait_epochs >= 16) begin
      expect_equal(by_retry ? "level-0 score of v after its retry" : "level-0 score of v found in the stash",
                   last_score[0], 10);
    end else begin
      expect_true("level-0 score of v found young in the stash, above its weight alone", last_score[0] > 10);
    end
    expect_equal("level-0 stash hits on v", model.stash_hits[0] - stash_hits_before, by_retry ? 0 : 1);
    check_counters();
    ahb_write(WEIGHT + 0, 1);
    ahb_write(WEIGHT + 4, 4);
    ahb_write(WEIGHT + 8, 8);
    ahb_write(WEIGHT + 12, 16);
  endtask

  // Way-0 buckets of the moves run, and keys that make a victim in every frame
  bit [BUCKETS-1:0] moves_buckets;
  logic [63:0] busy_keys [$];
  int next_busy;

  // A move whose chosen empty slot is taken by a lookup insert before it can be written.
  // Way-1 bucket 141 holds weight-16 entries, way-0 bucket 30 holds residents whose sibling is 33.
  task automatic blocked_move();
    logic [63:0] full [$];
    logic [63:0] residents [$];
    logic [63:0] intruder [$];
    level_counters_t earlier;
    level_counters_t later;
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 20, 141, 2 * SLOTS, full);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 30, 33, SLOTS + 1, residents);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 30, 141, 1, intruder);
    expect_equal("keys found for the blocked move", full.size() + residents.size() + intruder.size(), 3 * SLOTS + 2);
    foreach (full[i]) send(address_of(full[i]), 1500);
    for (int i = 0; i < SLOTS; i++) send(address_of(residents[i]), 64);
    wait_idle();
    read_level_counters(0, earlier);
    // the intruder evicts resident 0, whose move picks slot 0 of bucket 33; the last resident,
    // one frame behind, is inserted into that slot while the move waits for the bucket
    send(address_of(intruder[0]), 64);
    send(address_of(residents[SLOTS]), 64);
    wait_idle();
    read_level_counters(0, later);
    expect_equal("victims of the intruder", later[3] - earlier[3], 1);
    expect_equal("moves abandoned for a taken slot", later[5] - earlier[5], 1);
    expect_equal("moves written by the retry", later[4] - earlier[4], 1);
    expect_equal("entries dropped", later[6] - earlier[6], 0);
    send(address_of(residents[0]), 64);
    wait_idle();
    expect_equal("level-0 score of the retried victim", last_score[0], 2);
    send(address_of(residents[SLOTS]), 64);
    wait_idle();
    expect_equal("level-0 score of the inserted key", last_score[0], 2);
  endtask

  // A victim that outscores the lowest entry of its full sibling bucket replaces it.
  // Way-1 bucket 195 is full of weight-1 entries, and the victim has weight 4.
  task automatic replaced_move();
    logic [63:0] low [$];
    logic [63:0] mover [$];
    logic [63:0] neighbours [$];
    logic [63:0] intruder [$];
    level_counters_t earlier;
    level_counters_t later;
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 75, 195, 2 * SLOTS, low);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 72, 195, 1, mover);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 72, 192, SLOTS - 1, neighbours);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 72, 141, 1, intruder);
    expect_equal("keys found for the replacing move",
                 low.size() + mover.size() + neighbours.size() + intruder.size(), 3 * SLOTS + 1);
    moves_buckets[72] = 1'b1;
    moves_buckets[75] = 1'b1;
    foreach (low[i]) send(address_of(low[i]), 64);
    send(address_of(mover[0]), 200);
    foreach (neighbours[i]) send(address_of(neighbours[i]), 1500);
    wait_idle();
    read_level_counters(0, earlier);
    send(address_of(intruder[0]), 64);
    wait_idle();
    read_level_counters(0, later);
    expect_equal("victims of the intruder", later[3] - earlier[3], 1);
    expect_equal("moves written over a lower entry", later[4] - earlier[4], 1);
    expect_equal("entries replaced", later[6] - earlier[6], 1);
    send(address_of(mover[0]), 200);
    wait_idle();
    expect_equal("level-0 score of the moved victim", last_score[0], 8);
  endtask

  // A flooding prefix of weight 1 is the lowest entry of way-0 bucket way0_bucket when an
  // intruder arrives, so it is evicted towards way-1 bucket sibling. With hot_frames zero the
  // flood goes on in the next frame and cancels the move. Otherwise hot keys keep the sibling
  // bucket in flight for that many frames, the move is abandoned and the prefix waits in the
  // stash, and busy_frames of victims then hold its retries back. Either way its next packet
  // reinserts it with its whole score.
  task automatic evicted_flood(int way0_bucket, int sibling, int hot_frames, int busy_frames = 0);
    logic [63:0] flooder [$];
    logic [63:0] neighbours [$];
    logic [63:0] intruder [$];
    logic [63:0] candidates [$];
    logic [63:0] hot [$];
    bit [BUCKETS-1:0] used_bucket;
    level_counters_t earlier;
    level_counters_t later;
    int total = 0;
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, way0_bucket, sibling, 1, flooder);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, way0_bucket, sibling ^ 3, SLOTS - 1, neighbours);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, way0_bucket, 141, 1, intruder);
    expect_equal("keys found for the flooding prefix", flooder.size() + neighbours.size() + intruder.size(), SLOTS + 1);
    moves_buckets[way0_bucket] = 1'b1;
    if (hot_frames > 0) begin
      colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 2, 0, sibling, 60, candidates);
      used_bucket = moves_buckets;
      spread_keys(candidates, used_bucket, 8, hot);
      expect_equal("hot keys", hot.size(), 8);
    end
    send(address_of(flooder[0]), 64);
    foreach (neighbours[i]) send(address_of(neighbours[i]), 1500);
    for (int i = 0; i < 9; i++) send(address_of(flooder[0]), 64);
    total = 10;
    wait_idle();
    read_level_counters(0, earlier);
    for (int i = 0; i < 3; i++) send(address_of(flooder[0]), 64);
    send(address_of(intruder[0]), 64);
    for (int i = 0; i < hot_frames; i++) send(address_of(hot[i % 8]), 64);
    for (int i = 0; i < busy_frames; i++) send(address_of(busy_keys[next_busy++]), 64);
    for (int i = 0; i < 20; i++) send(address_of(flooder[0]), (i % 2) ? 64 : 200);
    total += 3 + 10 * 1 + 10 * 4;
    wait_idle();
    read_level_counters(0, later);
    expect_equal("level-0 score of the flooding prefix", last_score[0], total);
    expect_equal("victims of the intruder and the busy keys", later[3] - earlier[3], 1 + busy_frames);
    expect_equal("stash hits of the flooding prefix", later[1] - earlier[1], 1);
    // from five hot frames on, the abandoned register reaches the stash before the prefix returns
    if (hot_frames >= 5) expect_true("move abandoned under the hot keys", later[5] - earlier[5] >= 1);
    else expect_equal("moves abandoned", later[5] - earlier[5], 0);
  endtask

  // A stash hit on a score above 32767. The weights are raised so that the prefix reaches 34000
  // in two packets while its neighbours and way-1 bucket 210 hold 65535.
  task automatic high_score_move();
    logic [63:0] full [$];
    logic [63:0] flooder [$];
    logic [63:0] neighbours [$];
    logic [63:0] intruder [$];
    ahb_write(WEIGHT + 0, 17000);
    ahb_write(WEIGHT + 12, 65535);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 80, 210, 2 * SLOTS, full);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 82, 212, 1, flooder);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 82, 215, SLOTS - 1, neighbours);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 82, 210, 1, intruder);
    expect_equal("keys found for the high scores", full.size() + flooder.size() + neighbours.size() + intruder.size(),
                 3 * SLOTS + 1);
    foreach (full[i]) send(address_of(full[i]), 1500);
    send(address_of(flooder[0]), 64);
    foreach (neighbours[i]) send(address_of(neighbours[i]), 1500);
    send(address_of(flooder[0]), 64);
    send(address_of(intruder[0]), 64);
    send(address_of(flooder[0]), 64);
    wait_idle();
    expect_equal("level-0 score of the prefix found in its register", last_score[0], 51000);
    send(address_of(flooder[0]), 64);
    wait_idle();
    expect_equal("level-0 score saturated", last_score[0], 65535);
    ahb_write(WEIGHT + 0, 1);
    ahb_write(WEIGHT + 12, 16);
  endtask

  // A key evicted again while the report of its written move is still on its way. The key K sits at
  // weight 4 in way-0 bucket home, beside weight-16 entries, and its sibling is way-1 bucket away,
  // which has one empty slot among weight-16 entries, or with replacing a weight-1 entry there. The
  // first packet (weight 1) evicts K, and K is written into away at A+14. Fillers into empty buckets
  // keep the frame count, and the packet accepted later_frames frames after the first evicts K from
  // away again, so K takes a second register while the first still holds it and the first one must
  // be marked stale. At four frames the marking comes at A+20 and K returns in the next frame, so it
  // must match the new register alone. At five frames the marking meets the report of the first
  // register. The stale register's report still counts its move, and a replaced entry's drop.
  task automatic evicted_again(int home, int away, int full_way0, int full_way1, int filler_base,
                               int later_frames, bit replacing = 0);
    logic [63:0] key [$];
    logic [63:0] neighbours [$];
    logic [63:0] evictor [$];
    logic [63:0] full [$];
    logic [63:0] second [$];
    logic [63:0] fillers [$];
    level_counters_t earlier;
    level_counters_t later;
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, home, away, 1, key);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, home, away ^ 1, SLOTS - 1, neighbours);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, home, full_way1, 1, evictor);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, full_way0 + 1, full_way1, 2 * SLOTS, full);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, full_way0, away, 2 * SLOTS + replacing, second);
    for (int i = 0; i < later_frames - 1; i++)
      colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, filler_base + i, filler_base + i + 100,
                     i + 1, fillers);
    expect_equal("keys found for the key evicted again",
                 key.size() + neighbours.size() + evictor.size() + full.size() + second.size() + fillers.size(),
                 5 * SLOTS + later_frames + replacing);
    foreach (full[i]) send(address_of(full[i]), 1500);
    for (int i = 0; i < 2 * SLOTS - 1 + replacing; i++) send(address_of(second[i]), (i == 2 * SLOTS - 1) ? 64 : 1500);
    send(address_of(key[0]), 200);
    foreach (neighbours[i]) send(address_of(neighbours[i]), 1500);
    wait_idle();
    read_level_counters(0, earlier);
    expect_equal("victims while the buckets filled", earlier[3], model.victims[0]);
    send(address_of(evictor[0]), 64);
    foreach (fillers[i]) send(address_of(fillers[i]), 64);
    send(address_of(second[2 * SLOTS - 1 + replacing]), 1500);
    if (later_frames == 4) send(address_of(key[0]), 64);
    wait_idle();
    read_level_counters(0, later);
    if (later_frames == 4) begin
      // K is found in its second register, whose move is cancelled; its return evicts the first packet
      expect_equal("victims of the evictor, the second packet and K's return", later[3] - earlier[3], 3);
      expect_equal("stash hits on K", later[1] - earlier[1], 1);
      expect_equal("moves counted, the stale one included", later[4] - earlier[4], 1);
      expect_equal("entries dropped", later[6] - earlier[6], 1);
      expect_equal("level-0 score of K in its second register", last_score[0], 5);
    end else begin
      // K's second move replaces the weight-1 evictor at home
      expect_equal("victims of the evictor and the second packet", later[3] - earlier[3], 2);
      expect_equal("stash hits", later[1] - earlier[1], 0);
      expect_equal("moves counted, the stale one included", later[4] - earlier[4], 2);
      expect_equal("entries dropped, by the stale move too", later[6] - earlier[6], 1 + replacing);
    end
    expect_equal("moves abandoned", later[5] - earlier[5], 0);
    send(address_of(key[0]), 64);
    wait_idle();
    read_level_counters(0, earlier);
    expect_equal("K found in one bucket", earlier[0] - later[0], 1);
    expect_equal("level-0 score of K", last_score[0], (later_frames == 4) ? 6 : 5);
  endtask

  // Way-0 bucket 100 and way-1 bucket 103 are full, so each further key of the pair makes a victim
  task automatic test_moves();
    int scenario_buckets [13] = '{20, 30, 60, 63, 65, 66, 68, 71, 72, 75, 80, 82, 100};
    level_counters_t moves_before;
    level_counters_t moves_after;
    reset_shadow();
    enable();
    moves_buckets = '0;
    foreach (scenario_buckets[i]) moves_buckets[scenario_buckets[i]] = 1'b1;
    for (int b = 110; b < 136; b++) moves_buckets[b] = 1'b1;
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 100, 103, 2 * SLOTS + 16,
                   busy_keys);
    expect_equal("keys of the busy pair", busy_keys.size(), 2 * SLOTS + 16);
    for (next_busy = 0; next_busy < 2 * SLOTS; next_busy++) send(address_of(busy_keys[next_busy]), 64);
    blocked_move();
    replaced_move();
    evicted_flood(60, 150, 0);
    evicted_flood(63, 160, 10);
    // the prefix returns as its register moves to the stash, a frame earlier, and a frame later
    evicted_flood(65, 170, 4);
    evicted_flood(66, 180, 5);
    evicted_flood(68, 190, 6);
    // victims every frame leave the stash entry idle when the prefix returns
    evicted_flood(71, 204, 5, 6);
    read_level_counters(0, moves_before);
    evicted_again(110, 230, 112, 232, 120, 4);
    evicted_again(114, 234, 116, 236, 126, 5);
    read_level_counters(0, moves_after);
    expect_equal("level-0 moves of the two stale rounds", moves_after[4] - moves_before[4], 3);
    evicted_again(118, 238, 124, 240, 130, 5, 1);
    high_score_move();
    victim_by_score_order(40, 44, 250, 252, 3);
    victim_by_score_order(46, 48, 244, 246, 4);
    wait_idle();
    check_counters();
    check_status(1);

    // Scrubs placed against moves, with epochs of 128 cycles. No scrub has run before in this run, so
    // the flush leaves the scrub pointer at bucket 0 here as in the model.
    ahb_write(EPOCH_LENGTH, 128);
    ahb_write(CTRL, 32'h3);
    wait_engine();
    scrubbed_hole();
    scrubbed_at_thirty_two();
    ahb_write(EPOCH_LENGTH, 16);
    ahb_write(WEIGHT + 12, 65535);
    ahb_write(CTRL, 32'h3);
    wait_engine();
    scrub_race();
    ahb_write(CTRL, 32'h3);
    wait_engine();
    hit_before_scrub_write();
    lookup_at_scrub_write();
    ahb_write(WEIGHT + 12, 16);
  endtask

  // The victim is the lowest decayed entry also where the entries' scores differ only above bit 3.
  // Way-0 bucket home holds weight 1 in slot 2, weight 4 in slot middle (3 or 4) and 16 in the
  // others; way-1 bucket away is full at 16 behind way-0 bucket full_way0. A newcomer of the pair
  // (home, away) takes the weight-1 entry, which moves to its empty way-1 bucket empty_way1. The
  // weight-4 entry, whose way-1 bucket is the full away, would be dropped if it were taken instead.
  task automatic victim_by_score_order(int home, int full_way0, int away, int empty_way1, int middle);
    logic [63:0] full [$];
    logic [63:0] high [$];
    logic [63:0] low [$];
    logic [63:0] pair [$];
    level_counters_t earlier;
    level_counters_t later;
    int high_next = 0;
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, full_way0, away, 2 * SLOTS, full);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, home, empty_way1 + 2, 3, high);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, home, empty_way1, 1, low);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, home, away, 2, pair);
    expect_equal("keys found for the victim by score order",
                 full.size() + high.size() + low.size() + pair.size(), 2 * SLOTS + 6);
    foreach (full[i]) send(address_of(full[i]), 1500);
    for (int s = 0; s < SLOTS; s++) begin
      if (s == 2) send(address_of(low[0]), 64);
      else if (s == middle) send(address_of(pair[0]), 200);
      else send(address_of(high[high_next++]), 1500);
    end
    wait_idle();
    expect_true("weight 1 in slot 2 and weight 4 in the middle slot of home",
                model.sram[0][0][home][2].key == low[0] && model.sram[0][0][home][middle].key == pair[0] &&
                model.sram[0][0][home][SLOTS - 1].valid);
    expect_true("way-1 bucket away full", model.sram[0][1][away][SLOTS - 1].valid);
    read_level_counters(0, earlier);
    send(address_of(pair[1]), 64);
    wait_idle();
    read_level_counters(0, later);
    expect_equal("victims of the newcomer", later[3] - earlier[3], 1);
    expect_equal("moves written for the weight-1 victim", later[4] - earlier[4], 1);
    expect_equal("entries dropped", later[6] - earlier[6], 0);
    send(address_of(pair[0]), 64);
    wait_idle();
    expect_equal("level-0 score of the weight-4 entry, still in home", last_score[0], 5);
    send(address_of(low[0]), 64);
    wait_idle();
    expect_equal("level-0 score of the weight-1 entry, moved to empty_way1", last_score[0], 2);
    send(address_of(pair[1]), 64);
    wait_idle();
    expect_equal("level-0 score of the newcomer", last_score[0], 2);
    // slot 4 of the full bucket, read through both kept rows in turn
    for (int i = 0; i < 3; i++) send(address_of(model.sram[0][0][home][SLOTS - 1].key), 64);
    wait_idle();
    check_counters();
  endtask

  // Keys of one way-0 bucket whose way-1 buckets are outside the list
  function automatic void keys_avoiding(int bucket, int avoid [$], int count, ref logic [63:0] picked [$]);
    logic [63:0] found [$];
    int wanted = picked.size() + count;
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 1, bucket, 0, 4 * count + 8, found);
    foreach (found[i]) begin
      int sibling = hash_index(found[i], model.seed[0][1], 1);
      if (picked.size() < wanted && !(sibling inside {avoid})) picked.push_back(found[i]);
    end
  endfunction

  // A packet needs a victim right after the packet ahead took the last empty slot of the same way-0
  // bucket 36, so the victim comes from the corrected way 0. Way 0 holds weight 1 in slot 1, weight 16
  // in every other slot and the weight-16 newcomer in the last one, and way-1 bucket 33 holds weight 4.
  // Slot 1 must go, and it has room in way-1 bucket 39. Any other entry would be dropped.
  task automatic previous_slot_victim();
    int avoid [$] = '{33, 39, 41, 45};
    logic [63:0] blockers [$];
    logic [63:0] sibling_full [$];
    logic [63:0] residents [$];
    logic [63:0] pair [$];
    logic [63:0] low_home [$];
    logic [63:0] lowest [$];
    logic [63:0] way1_keys [$];
    level_counters_t earlier;
    level_counters_t later;
    keys_avoiding(30, avoid, SLOTS, blockers);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 30, 33, SLOTS, sibling_full);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 36, 39, 1, residents);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 36, 41, 2, residents);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 36, 45, SLOTS - 1, residents);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 36, 33, 2, pair);
    expect_equal("keys found for the corrected victim",
                 blockers.size() + sibling_full.size() + residents.size() + pair.size(), 3 * SLOTS + 1);
    foreach (blockers[i]) send(address_of(blockers[i]), 1500);
    foreach (sibling_full[i]) send(address_of(sibling_full[i]), 200);
    send(address_of(residents[1]), 1500);
    send(address_of(residents[0]), 64);
    send(address_of(pair[0]), 1500);
    for (int i = 3; i < SLOTS - 1; i++) send(address_of(residents[i]), 1500);
    wait_idle();
    read_level_counters(0, earlier);
    send(address_of(residents[2]), 1500);
    send(address_of(pair[1]), 64);
    wait_idle();
    read_level_counters(0, later);
    expect_equal("victims of the second packet", later[3] - earlier[3], 1);
    expect_equal("victim moved to way-1 bucket 39", later[4] - earlier[4], 1);
    expect_equal("entries dropped", later[6] - earlier[6], 0);
    send(address_of(residents[0]), 64);
    send(address_of(pair[0]), 64);
    wait_idle();
    check_counters();

    // The same in way 1: way-0 bucket 30 is full at weight 16, and way-1 bucket 50 takes a weight-4
    // entry at home in way-0 bucket 52 (full at weight 1), weight-8 entries up to its last slot and then
    // the newcomer. The weight-4 entry must go and replaces a blocker at home; the second lowest would
    // be dropped.
    avoid = '{50};
    keys_avoiding(52, avoid, SLOTS, low_home);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 52, 50, 1, lowest);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 30, 50, SLOTS, way1_keys);
    expect_equal("keys found for the corrected way-1 victim", low_home.size() + lowest.size() + way1_keys.size(),
                 2 * SLOTS + 1);
    foreach (low_home[i]) send(address_of(low_home[i]), 64);
    send(address_of(lowest[0]), 200);
    for (int i = 0; i < SLOTS - 2; i++) send(address_of(way1_keys[i]), 700);
    wait_idle();
    read_level_counters(0, earlier);
    send(address_of(way1_keys[SLOTS - 2]), 1500);
    send(address_of(way1_keys[SLOTS - 1]), 64);
    wait_idle();
    read_level_counters(0, later);
    expect_equal("victims of the second packet", later[3] - earlier[3], 1);
    expect_equal("victim moved to way-0 bucket 52", later[4] - earlier[4], 1);
    expect_equal("blockers replaced", later[6] - earlier[6], 1);
    send(address_of(lowest[0]), 64);
    wait_idle();
    check_counters();
  endtask

  // Four moves into way 0 in consecutive frames, so the fourth takes side row 0 while rows 1 and 2 are
  // busy. Newcomers of the fence (way-0 bucket 150, weight 16) evict one resident from each away bucket
  // (way-1 buckets 170 to 176) towards its home (way-0 buckets 160 to 166):
  //   move 0  resident 8 replaces the weight-4 blocker of home 0, held back two chances by newcomer 2,
  //           whose own way-0 bucket is home 0, and written at its fourth chance
  //   move 1  resident 4 dropped against a home of weight 16, while move 0 still waits in row 0
  //   move 2  resident 1 dropped the same way
  //   move 3  resident 8, bound to replace the weight-4 blocker of home 3, is cancelled by the
  //           resident's own packet in the next frame; that packet reinserts it into way 1 over the
  //           weight-1 newcomer 3, which is dropped at the fence
  // A packet on another away bucket keeps the frame, and the key of move 0 returns two frames after
  // its write, once its register is free.
  task automatic way0_overlap();
    int home [4] = '{160, 162, 164, 166};
    int away [4] = '{170, 172, 174, 176};
    int resident_length [4] = '{700, 200, 64, 700};
    int avoid [$];
    logic [63:0] fence [$];
    logic [63:0] blockers [$];
    logic [63:0] residents [$];
    logic [63:0] newcomers [$];
    level_counters_t earlier;
    level_counters_t later;
    foreach (away[j]) avoid.push_back(away[j]);
    keys_avoiding(150, avoid, SLOTS, fence);
    for (int j = 0; j < 4; j++) begin
      keys_avoiding(home[j], avoid, SLOTS, blockers);
      colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, home[j], away[j], (j + 1) * SLOTS, residents);
    end
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 150, away[0], 1, newcomers);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 150, away[1], 2, newcomers);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, home[0], away[2], 3, newcomers);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 150, away[3], 4, newcomers);
    expect_equal("keys found for the overlapping moves",
                 fence.size() + blockers.size() + residents.size() + newcomers.size(), 9 * SLOTS + 4);
    foreach (fence[i]) send(address_of(fence[i]), 1500);
    for (int j = 0; j < 4; j++)
      for (int s = 0; s < SLOTS; s++) send(address_of(blockers[j * SLOTS + s]), (s == 0 && j % 3 == 0) ? 200 : 1500);
    for (int j = 0; j < 4; j++)
      for (int s = 0; s < SLOTS; s++) send(address_of(residents[j * SLOTS + s]), (s == 0) ? resident_length[j] : 1500);
    wait_idle();
    read_level_counters(0, earlier);
    expect_equal("victims while the buckets filled", earlier[3], model.victims[0]);
    for (int j = 0; j < 3; j++) send(address_of(newcomers[j]), 1500);
    send(address_of(newcomers[3]), 64);
    send(address_of(residents[3 * SLOTS]), 64);
    send(address_of(residents[SLOTS + 1]), 64);
    send(address_of(residents[0]), 64);
    wait_idle();
    read_level_counters(0, later);
    expect_equal("hits on resident 0 and on away bucket 1", later[0] - earlier[0], 2);
    expect_equal("stash hits on resident 3", later[1] - earlier[1], 1);
    expect_equal("newcomers inserted", later[2] - earlier[2], 4);
    expect_equal("victims of the newcomers and of resident 3", later[3] - earlier[3], 5);
    expect_equal("moves written", later[4] - earlier[4], 1);
    expect_equal("moves abandoned", later[5] - earlier[5], 0);
    expect_equal("entries dropped", later[6] - earlier[6], 4);
    expect_equal("level-0 score of resident 0 at home", last_score[0], 9);
    // resident 3 is in way 1 alone, and the blocker that its move would have replaced is still at home
    send(address_of(residents[3 * SLOTS]), 64);
    wait_idle();
    expect_equal("level-0 score of resident 3", last_score[0], 10);
    send(address_of(blockers[3 * SLOTS]), 64);
    wait_idle();
    expect_equal("level-0 score of the weight-4 blocker of home 3", last_score[0], 5);
    check_counters();
  endtask

  // Two moves into way-0 bucket 70 on either side of an epoch tick, in side rows 1 and 2. Bucket 70
  // is filled in one epoch at weight 16, except slot 2 (two packets of weight 1) and slot 3 (one).
  // The older move reads it in the next epoch, where slot 3 is the lowest at zero, and the younger
  // one an epoch later, where slots 2 and 3 both read zero and slot 2 wins the tie. The older move
  // waits for the younger one's read and writes slot 3 two edges after it, so the younger row must
  // merge that key before it writes slot 2, which shares the key SRAM word. Way-1 bucket 90 holds
  // the three movers at weight 4, and newcomers of the fence (way-0 bucket 74) evict them one frame
  // apart. The first mover goes to side row 0 and is dropped at its full home, way-0 bucket 72.
  task automatic moves_across_tick();
    int avoid [$] = '{90};
    logic [63:0] home [$];
    logic [63:0] blockers [$];
    logic [63:0] fence [$];
    logic [63:0] movers [$];
    logic [63:0] newcomers [$];
    int fill_epoch;
    int accept;
    level_counters_t earlier;
    level_counters_t later;
    keys_avoiding(70, avoid, SLOTS, home);
    keys_avoiding(72, avoid, SLOTS, blockers);
    keys_avoiding(74, avoid, SLOTS, fence);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 72, 90, 1, movers);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 70, 90, SLOTS, movers);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 74, 90, 3, newcomers);
    expect_equal("keys found for the moves across a tick",
                 home.size() + blockers.size() + fence.size() + movers.size() + newcomers.size(), 4 * SLOTS + 3);
    ahb_write(EPOCH_LENGTH, 256);
    ahb_write(CTRL, 32'h3);
    wait_engine();

    // Every resident in one epoch, from its first edge
    fill_epoch = model.epoch_of(edge_count + 8) + 1;
    while (model.epoch_of(edge_count + 2) != fill_epoch) @(negedge clk);
    foreach (blockers[i]) send(address_of(blockers[i]), 1500);
    for (int s = 0; s < SLOTS; s++) send(address_of(home[s]), (s == 2 || s == 3) ? 64 : 1500);
    send(address_of(home[2]), 64);
    foreach (fence[i]) send(address_of(fence[i]), 1500);
    foreach (movers[i]) send(address_of(movers[i]), (i < 3) ? 200 : 1500);
    wait_idle();
    for (int s = 0; s < SLOTS; s++) begin
      expect_true($sformatf("slot %0d of way-0 bucket 70 filled in epoch %0d", s, fill_epoch),
                  model.sram[0][0][70][s].key == home[s] && model.sram[0][0][70][s].stamp == fill_epoch);
      expect_true($sformatf("slot %0d of way-1 bucket 90 filled in epoch %0d", s, fill_epoch),
                  model.sram[0][1][90][s].key == movers[s] && model.sram[0][1][90][s].stamp == fill_epoch);
    end

    // Newcomers at A-3 and A in the next epoch, and at A+3 in the one after
    read_level_counters(0, earlier);
    accept = edge_count;
    while (model.access_of(accept) != 0 || model.epoch_of(accept) != fill_epoch + 1 ||
           model.epoch_of(accept + 3) != fill_epoch + 2) accept++;
    expect_true("time to place the moves across a tick", accept - 7 > edge_count);
    while (edge_count < accept - 7) @(negedge clk);
    count_accepts = 1;
    first_accept = -1;
    foreach (newcomers[i]) send(address_of(newcomers[i]), 1500);
    while (edge_count < accept + 16) @(negedge clk);
    expect_equal("first newcomer across the tick accepted", first_accept, accept - 3);
    expect_equal("older move into slot 3 written", model.written_at[0][0], accept + 16);
    @(negedge clk);
    expect_equal("younger move into slot 2 written", model.written_at[0][0], accept + 17);
    count_accepts = 0;
    wait_idle();
    read_level_counters(0, later);
    expect_equal("victims of the newcomers", later[3] - earlier[3], 3);
    expect_equal("moves written into way-0 bucket 70", later[4] - earlier[4], 2);
    expect_equal("moves abandoned", later[5] - earlier[5], 0);
    expect_equal("first mover and slots 2 and 3 of bucket 70 dropped", later[6] - earlier[6], 3);
    expect_true("older mover in slot 3", model.sram[0][0][70][3].key == movers[1]);
    expect_true("younger mover in slot 2", model.sram[0][0][70][2].key == movers[2]);

    // Both movers and the rest of the bucket read back from the SRAM word that both moves wrote
    send(address_of(movers[1]), 64);
    send(address_of(movers[2]), 64);
    for (int s = 0; s < SLOTS; s++) if (s != 2 && s != 3) send(address_of(home[s]), 64);
    wait_idle();
    read_level_counters(0, earlier);
    expect_equal("movers and residents found in way-0 bucket 70", earlier[0] - later[0], SLOTS);
    expect_equal("inserts after the moves", earlier[2] - later[2], 0);
    check_counters();
  endtask

  // Moves into way 0, and victims chosen from a corrected bucket
  task automatic test_ways();
    reset_shadow();
    enable();
    way0_moves('{21, 43, 87, 131, 177, 219}, '{12, 58, 99, 140, 188, 240}, 9, 0);
    // the blockers that the moves replaced came back as new keys into way-1 buckets of their own
    ahb_write(CTRL, 32'h3);
    wait_engine();
    previous_slot_victim();
    ahb_write(CTRL, 32'h3);
    wait_engine();
    way0_overlap();
    moves_across_tick();

    // Into empty slots: with epochs of 256 cycles the weight-1 blockers read zero after one epoch, and
    // the scrub empties way-0 buckets 20 to 30 about 20 epochs after the flush. The residents wait in
    // way-1 buckets that the scrub pointer does not reach, and are hit again before the newcomers.
    // The scrub takes two W or R slots of every partition at each tick, ahead of the moves, so the
    // epochs are long enough that at most one tick falls among the newcomers at full rate, and that
    // the residents hit again keep a nonzero score until their moves.
    ahb_write(EPOCH_LENGTH, 256);
    ahb_write(CTRL, 32'h3);
    wait_engine();
    way0_moves('{20, 22, 24, 26, 28, 30}, '{201, 206, 211, 216, 221, 226}, 250, 1);

    ahb_write(EPOCH_LENGTH, 16);
    ahb_write(WEIGHT + 12, 65535);
    ahb_write(CTRL, 32'h3);
    wait_engine();
    old_victim_after_tick();
    ahb_write(WEIGHT + 12, 16);
  endtask

  // First L edge after the given one whose lookup command carries a new epoch
  function automatic int next_tick(int after);
    int tick = after + 1;
    while (model.access_of(tick) != ACCESS_LOOKUP || model.epoch_of(tick - 3) == model.epoch_of(tick - 6)) tick++;
    return tick;
  endfunction

  // The scrub of way-0 bucket home takes the first chance of a move into its empty slot 4, the move
  // then writes while the scrub row holds home, and the scrub must write the moved key back with the
  // other slots rather than the empty field that it read. Epochs are 16 cycles and
  // 1500-byte packets weigh 65535. Home is filled with four heavy keys and a weight-1 key, so the
  // mover R of the pair (home, away) goes to way 1; the first scrub of home then empties slot 4,
  // and R and the heavy keys are kept alive until the scrub of home comes round again, at tick t:
  //   t-12  a newcomer of the fence and away evicts R, the lowest of away, towards home
  //   t-1   R's move reads home and picks slot 4
  //   t+1   the scrub reads home at the W edge, so its capture at t+2 takes R's first chance
  //   t+4   R is written at its second chance, while the scrub waits for t+5
  //   t+5   the scrub writes home from its row
  task automatic scrub_race();
    int home = 40;
    int away = 200;
    int fence_bucket = 101;
    int avoid [$] = '{away};
    logic [63:0] home_keys [$];
    logic [63:0] mover [$];
    logic [63:0] fence [$];
    logic [63:0] residents [$];
    int first_tick;
    int tick;
    int next_refresh;
    level_counters_t earlier;
    level_counters_t later;
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, home, away + 2, SLOTS, home_keys);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, home, away, 1, mover);
    keys_avoiding(fence_bucket, avoid, SLOTS, fence);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, fence_bucket, away, SLOTS, residents);
    expect_equal("keys found for the scrub race",
                 home_keys.size() + mover.size() + fence.size() + residents.size(), 3 * SLOTS + 1);
    foreach (home_keys[i]) send(address_of(home_keys[i]), (i == SLOTS - 1) ? 64 : 1500);
    send(address_of(mover[0]), 1500);
    wait_idle();
    expect_true("home filled before its first scrub", model.scrub_pointer[0][0] < home);
    expect_true("the mover waits in away", model.sram[0][1][away][0].valid && model.sram[0][1][away][0].key == mover[0]);

    // R and the heavy keys of home are hit every eight epochs until shortly before the race
    next_refresh = edge_count;
    first_tick = 0;
    while (first_tick == 0 || model.scrub_pointer[0][0] != home - 14) begin
      if (model.scrub_pointer[0][0] == home + 1 && first_tick == 0) begin
        expect_true("slot 4 of home emptied by its scrub", !model.sram[0][0][home][SLOTS - 1].valid);
        first_tick = edge_count;
      end
      if (edge_count >= next_refresh) begin
        send(address_of(mover[0]), 1500);
        for (int i = 0; i < SLOTS - 1; i++) send(address_of(home_keys[i]), 1500);
        next_refresh += 128;
      end
      wait_clocks(1);
    end
    read_level_counters(0, earlier);
    send(address_of(mover[0]), 1500);
    for (int i = 0; i < SLOTS - 1; i++) send(address_of(home_keys[i]), 1500);
    while (tx.size() != 0 || !model.idle()) @(posedge clk);
    foreach (fence[i]) send(address_of(fence[i]), 1500);
    for (int i = 0; i < SLOTS - 1; i++) send(address_of(residents[i]), 1500);
    while (tx.size() != 0 || !model.idle()) @(posedge clk);
    expect_true("the mover is the lowest of a full away", model.sram[0][1][away][SLOTS - 1].valid &&
                model.sram[0][1][away][0].key == mover[0]);
    expect_true("time to place the race", model.scrub_pointer[0][0] < home - 1);
    while (model.scrub_pointer[0][0] != home - 1) wait_clocks(1);
    tick = next_tick(next_tick(edge_count));
    while (edge_count < tick - 15) @(negedge clk);
    count_accepts = 1;
    first_accept = -1;
    send(address_of(residents[SLOTS - 1]), 1500);
    while (edge_count < tick + 4) @(negedge clk);
    expect_equal("newcomer of the race accepted", first_accept, tick - 12);
    expect_equal("move into slot 4 written", model.written_at[0][0], tick + 4);
    expect_equal("scrub pointer while the move writes", model.scrub_pointer[0][0], home);
    @(negedge clk);
    expect_equal("scrub of the race written", model.written_at[0][0], tick + 5);
    expect_equal("scrub pointer after the race", model.scrub_pointer[0][0], (home + 1) % BUCKETS);
    count_accepts = 0;
    wait_idle();
    read_level_counters(0, later);
    expect_equal("victims in the race", later[3] - earlier[3], 1);
    expect_equal("moves written in the race", later[4] - earlier[4], 1);
    expect_equal("moves abandoned in the race", later[5] - earlier[5], 0);
    expect_true("the mover in slot 4 of home", model.sram[0][0][home][SLOTS - 1].valid &&
                model.sram[0][0][home][SLOTS - 1].key == mover[0]);
    send(address_of(mover[0]), 64);
    wait_idle();
    read_level_counters(0, earlier);
    expect_equal("the mover found at home", earlier[0] - later[0], 1);
    check_counters();
  endtask

  // The victim of the last packet of an epoch reads the way-0 bucket home at t+5, and home is the
  // bucket that the scrub of tick t rewrites. The scrub reads home at the W edge t+1, and way 0 has
  // no lookup write at t+4. Epochs are 16 cycles and 1500-byte packets weigh 65535. Home holds five
  // keys last hit six epochs before the newcomer's, the mover R in the full away bucket one last hit
  // thirteen epochs before, so R is outscored and dropped. Had the scrub restamped home to the new
  // epoch before R's read, the step of the old epoch would read every slot 4095 epochs old, at
  // zero, and R would replace the key of slot 0.
  //   t-6   a newcomer of the fence and away, the last packet of the old epoch, evicts R
  //   t+1   the scrub reads home
  //   t+5   R's move reads home, and it is dropped
  task automatic old_victim_after_tick();
    int home = model.scrub_pointer[0][0] + 30;
    int away = (home + 100) % BUCKETS;
    int fence_bucket = (home + 60) % BUCKETS;
    int avoid [$] = '{away};
    logic [63:0] home_keys [$];
    logic [63:0] mover [$];
    logic [63:0] fence [$];
    logic [63:0] residents [$];
    int tick;
    level_counters_t earlier;
    level_counters_t later;
    expect_true("room ahead of the scrub pointer for the old victim", home < BUCKETS);
    keys_avoiding(home, avoid, SLOTS, home_keys);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, home, away, 1, mover);
    keys_avoiding(fence_bucket, avoid, SLOTS, fence);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, fence_bucket, away, SLOTS, residents);
    expect_equal("keys found for the old victim",
                 home_keys.size() + mover.size() + fence.size() + residents.size(), 3 * SLOTS + 1);
    foreach (home_keys[i]) send(address_of(home_keys[i]), 1500);
    send(address_of(mover[0]), 1500);
    foreach (fence[i]) send(address_of(fence[i]), 1500);
    for (int i = 0; i < SLOTS - 1; i++) send(address_of(residents[i]), 1500);
    while (tx.size() != 0 || !model.idle()) @(posedge clk);
    expect_true("the mover in slot 0 of a full away", model.sram[0][1][away][SLOTS - 1].valid &&
                model.sram[0][1][away][0].key == mover[0]);
    read_level_counters(0, earlier);

    // R hit thirteen epochs before the race, the other keys six
    expect_true("time to age the mover", model.scrub_pointer[0][0] < home - 12);
    while (model.scrub_pointer[0][0] != home - 12) wait_clocks(1);
    send(address_of(mover[0]), 1500);
    while (model.scrub_pointer[0][0] != home - 5) wait_clocks(1);
    foreach (home_keys[i]) send(address_of(home_keys[i]), 1500);
    foreach (fence[i]) send(address_of(fence[i]), 1500);
    for (int i = 0; i < SLOTS - 1; i++) send(address_of(residents[i]), 1500);
    while (tx.size() != 0 || !model.idle()) @(posedge clk);

    // The newcomer alone, accepted at t-6
    expect_true("time to place the old victim", model.scrub_pointer[0][0] < home - 1);
    while (model.scrub_pointer[0][0] != home - 1) wait_clocks(1);
    tick = next_tick(next_tick(edge_count));
    while (edge_count < tick - 9) @(negedge clk);
    count_accepts = 1;
    first_accept = -1;
    send(address_of(residents[SLOTS - 1]), 1500);
    while (edge_count < tick + 9) @(negedge clk);
    count_accepts = 0;
    expect_equal("newcomer accepted in the old epoch", first_accept, tick - 6);
    expect_equal("epoch of the newcomer", model.epoch_of(first_accept) + 1, model.epoch_of(tick - 3));
    expect_equal("scrub pointer after the old victim", model.scrub_pointer[0][0], home + 1);
    wait_idle();
    read_level_counters(0, later);
    expect_equal("victims of the newcomer", later[3] - earlier[3], 1);
    expect_equal("moves written into home", later[4] - earlier[4], 0);
    expect_equal("old victim dropped", later[6] - earlier[6], 1);

    // Every key of home is still there
    foreach (home_keys[i]) send(address_of(home_keys[i]), 64);
    wait_idle();
    read_level_counters(0, earlier);
    expect_equal("keys of home found again", earlier[0] - later[0], SLOTS);
    expect_equal("inserts of keys of home", earlier[2] - later[2], 0);
    check_counters();
  endtask

  // The scrub empties slot 2 alone of a way-0 bucket a few buckets ahead of the scrub pointer, the
  // next packet fills it, and the one after needs a victim from the corrected way 0. Every key has
  // the same way-1 bucket, which is full at weight 16, so the victim is dropped. The bucket is filled
  // two scrubs ahead of the pointer with weight 16, except slot 1 at weight 8, the lowest for the
  // next four epochs, and slot 2 at weight 1, which reads zero at the scrub. The key of slot 1 must
  // be the one evicted: it then misses.
  task automatic scrubbed_hole();
    logic [63:0] keys [$];
    int bucket = (model.scrub_pointer[0][0] + 4) % BUCKETS;
    level_counters_t earlier;
    level_counters_t later;
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, bucket, (bucket + 60) % BUCKETS, 2 * SLOTS + 2,
                   keys);
    expect_equal("keys found for the scrubbed slot", keys.size(), 2 * SLOTS + 2);
    while (model.scrub_pointer[0][0] != (bucket + BUCKETS - 2) % BUCKETS) wait_clocks(1);
    for (int s = 0; s < SLOTS; s++) send(address_of(keys[s]), (s == 1) ? 700 : (s == 2) ? 64 : 1500);
    for (int s = SLOTS; s < 2 * SLOTS; s++) send(address_of(keys[s]), 1500);
    while (model.scrub_pointer[0][0] != (bucket + 1) % BUCKETS) wait_clocks(1);
    for (int s = 0; s < SLOTS; s++)
      expect_equal($sformatf("slot %0d of way-0 bucket %0d valid after the scrub", s, bucket),
                   model.sram[0][0][bucket][s].valid, s != 2);
    read_level_counters(0, earlier);
    send(address_of(keys[2 * SLOTS]), 1500);
    send(address_of(keys[2 * SLOTS + 1]), 1500);
    wait_idle();
    read_level_counters(0, later);
    expect_equal("victims after the scrubbed slot was filled", later[3] - earlier[3], 1);
    expect_equal("victims dropped at the full way-1 bucket", later[6] - earlier[6], 1);
    send(address_of(keys[1]), 64);
    wait_idle();
    read_level_counters(0, earlier);
    expect_equal("inserts of the evicted slot-1 key", earlier[2] - later[2], 1);
    check_counters();
  endtask

  // A way-0 bucket a few buckets ahead of the scrub pointer is filled at weight 64 in one epoch of
  // 128 cycles, slot 1 at weight 1, and scrubbed in the next. The slots at a decayed score of 32 keep
  // their keys, and slot 1, at zero, is emptied: a newcomer takes it, and its old key misses.
  task automatic scrubbed_at_thirty_two();
    int bucket = (model.scrub_pointer[0][0] + 3) % BUCKETS;
    int avoid [$];
    logic [63:0] keys [$];
    level_counters_t earlier;
    level_counters_t later;
    keys_avoiding(bucket, avoid, SLOTS + 1, keys);
    expect_equal("keys found for the scrub at 32", keys.size(), SLOTS + 1);
    ahb_write(WEIGHT + 12, 64);
    while (model.scrub_pointer[0][0] != bucket) wait_clocks(1);
    for (int s = 0; s < SLOTS; s++) send(address_of(keys[s]), (s == 1) ? 64 : 1500);
    while (model.scrub_pointer[0][0] != (bucket + 1) % BUCKETS) wait_clocks(1);
    for (int s = 0; s < SLOTS; s++) begin
      expect_equal($sformatf("slot %0d of way-0 bucket %0d valid after the scrub", s, bucket),
                   model.sram[0][0][bucket][s].valid, s != 1);
      if (s != 1)
        expect_equal($sformatf("slot %0d of way-0 bucket %0d restamped at 32", s, bucket),
                     model.sram[0][0][bucket][s].score, 32);
    end
    read_level_counters(0, earlier);
    send(address_of(keys[SLOTS]), 64);
    for (int s = 0; s < SLOTS; s++) send(address_of(keys[s]), 64);
    wait_idle();
    read_level_counters(0, later);
    expect_equal("hits on the slots restamped at 32", later[0] - earlier[0], SLOTS - 1);
    expect_equal("inserts of the newcomer and the emptied key", later[2] - earlier[2], 2);
    expect_equal("victims after the scrub at 32", later[3] - earlier[3], 0);
    ahb_write(WEIGHT + 12, 16);
    check_counters();
  endtask

  // Epochs of 16 cycles and 1500-byte packets of weight 65535. A weight-1 key of way-0 bucket home,
  // at zero when the scrub of tick t reads home at t+1, is hit by the last packet of the old epoch,
  // whose write lands at t+4. The scrub writes home at t+5 with the hit's field in place of the empty
  // one, so the key is found again.
  task automatic hit_before_scrub_write();
    int home = model.scrub_pointer[0][0] + 8;
    int avoid [$];
    logic [63:0] keys [$];
    int tick;
    level_counters_t earlier;
    level_counters_t later;
    keys_avoiding(home, avoid, 2, keys);
    expect_equal("keys found for the hit before the scrub write", keys.size(), 2);
    // the hit goes to slot 1, since each slot merges later writes through logic of its own
    send(address_of(keys[0]), 64);
    send(address_of(keys[1]), 64);
    while (tx.size() != 0 || !model.idle()) @(posedge clk);
    expect_true("the hit's key in slot 1 of home", model.sram[0][0][home][1].key == keys[1]);
    expect_true("time to place the hit", model.scrub_pointer[0][0] < home - 1);
    while (model.scrub_pointer[0][0] != home - 1) wait_clocks(1);
    tick = next_tick(next_tick(edge_count));
    while (edge_count < tick - 9) @(negedge clk);
    count_accepts = 1;
    first_accept = -1;
    send(address_of(keys[1]), 1500);
    while (edge_count < tick + 5) @(negedge clk);
    count_accepts = 0;
    expect_equal("hit accepted in the old epoch", first_accept, tick - 6);
    expect_equal("scrub of home written after the hit", model.written_at[0][0], tick + 5);
    expect_equal("scrub pointer after the hit", model.scrub_pointer[0][0], home + 1);
    wait_idle();
    read_level_counters(0, earlier);
    send(address_of(keys[1]), 64);
    wait_idle();
    read_level_counters(0, later);
    expect_equal("hits on the key written between the scrub's read and write", later[0] - earlier[0], 1);
    expect_equal("inserts of the key written between the scrub's read and write", later[2] - earlier[2], 0);
    check_counters();
  endtask

  // Epochs of 16 cycles and 1500-byte packets of weight 65535. Way-0 bucket home holds P in slot 0
  // and a weight-1 key Z in slot 1, which the scrub of tick t empties. The move of a victim from
  // way 1 reads way 0 at t+5, so the scrub writes home at the W edge t+7, where the lookup of P
  // accepted at t+3 is captured. P's write at t+13 carries the scrub's fields, and Z then misses.
  //   t-6   a newcomer of the fence and away evicts the weight-1 resident R of away
  //   t+1   the scrub reads home
  //   t+5   R's move reads the fence bucket, and R is dropped
  //   t+7   the scrub writes home, and P's lookup row is captured
  task automatic lookup_at_scrub_write();
    int home = model.scrub_pointer[0][0] + 12;
    int fence_bucket = home + 60;
    int away = home + 100;
    int avoid [$] = '{away};
    logic [63:0] home_keys [$];
    logic [63:0] fence [$];
    logic [63:0] residents [$];
    int tick;
    level_counters_t earlier;
    level_counters_t later;
    expect_true("room ahead of the scrub pointer for the lookup at the scrub write", away < BUCKETS);
    keys_avoiding(home, avoid, 2, home_keys);
    keys_avoiding(fence_bucket, avoid, SLOTS, fence);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, fence_bucket, away, SLOTS + 1, residents);
    expect_equal("keys found for the lookup at the scrub write",
                 home_keys.size() + fence.size() + residents.size(), 2 * SLOTS + 3);
    foreach (fence[i]) send(address_of(fence[i]), 1500);
    send(address_of(residents[0]), 64);
    for (int i = 1; i < SLOTS; i++) send(address_of(residents[i]), 1500);
    send(address_of(home_keys[0]), 1500);
    send(address_of(home_keys[1]), 64);
    while (tx.size() != 0 || !model.idle()) @(posedge clk);
    expect_true("R the lowest of a full away", model.sram[0][1][away][SLOTS - 1].valid &&
                model.sram[0][1][away][0].key == residents[0]);
    expect_true("P and Z in slots 0 and 1 of home", model.sram[0][0][home][0].key == home_keys[0] &&
                model.sram[0][0][home][1].key == home_keys[1]);
    read_level_counters(0, earlier);

    // The newcomer at t-6 and P at t+3
    expect_true("time to place the lookup at the scrub write", model.scrub_pointer[0][0] < home - 1);
    while (model.scrub_pointer[0][0] != home - 1) wait_clocks(1);
    tick = next_tick(next_tick(edge_count));
    while (edge_count < tick - 9) @(negedge clk);
    count_accepts = 1;
    first_accept = -1;
    send(address_of(residents[SLOTS]), 1500);
    while (edge_count < tick) @(negedge clk);
    send(address_of(home_keys[0]), 1500);
    while (edge_count < tick + 7) @(negedge clk);
    count_accepts = 0;
    expect_equal("newcomer accepted before the scrub", first_accept, tick - 6);
    expect_equal("P accepted after the tick", last_accept, tick + 3);
    expect_equal("scrub of home written at the capture of P", model.written_at[0][0], tick + 7);
    expect_equal("scrub pointer after the capture of P", model.scrub_pointer[0][0], home + 1);
    wait_idle();
    read_level_counters(0, later);
    expect_equal("victims of the newcomer", later[3] - earlier[3], 1);
    expect_equal("R dropped at the fence", later[6] - earlier[6], 1);

    // Z was emptied by the scrub and stays empty after P's write
    send(address_of(home_keys[1]), 64);
    send(address_of(home_keys[0]), 64);
    wait_idle();
    read_level_counters(0, earlier);
    expect_equal("inserts of Z after P's write", earlier[2] - later[2], 1);
    expect_equal("hits of Z and P after P's write", earlier[0] - later[0], 1);
    check_counters();
  endtask

  // Victims of way 1 moved into way 0, one every frame. The fence is a way-0 bucket of weight 16. Each
  // round has a home bucket of weight-1 blockers in way 0 and an away bucket in way 1 full of weight-4
  // residents, which went there because their home was full. A newcomer of the fence and the away
  // bucket then evicts a resident, which outscores a blocker at home (or finds it scrubbed) and takes
  // its slot. Consecutive newcomers belong to different rounds, so three moves into way 0 overlap and
  // every side row is used.
  task automatic way0_moves(int home [6], int away [6], int fence_bucket, bit scrubbed);
    localparam int ROUNDS = 6;
    int avoid [$];
    logic [63:0] fence [$];
    logic [63:0] blockers [$];
    logic [63:0] residents [$];
    logic [63:0] newcomers [$];
    level_counters_t earlier;
    level_counters_t later;
    foreach (away[j]) avoid.push_back(away[j]);
    keys_avoiding(fence_bucket, avoid, SLOTS, fence);
    for (int j = 0; j < ROUNDS; j++) begin
      keys_avoiding(home[j], avoid, SLOTS, blockers);
      colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, home[j], away[j], (j + 1) * SLOTS, residents);
      colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, fence_bucket, away[j], (j + 1) * SLOTS,
                     newcomers);
    end
    expect_equal("keys found for the moves into way 0",
                 fence.size() + blockers.size() + residents.size() + newcomers.size(), (3 * ROUNDS + 1) * SLOTS);
    foreach (fence[i]) send(address_of(fence[i]), 1500);
    foreach (blockers[i]) send(address_of(blockers[i]), 64);
    foreach (residents[i]) send(address_of(residents[i]), 200);
    read_level_counters(0, earlier);
    wait_idle();
    read_level_counters(0, later);
    expect_equal("residents inserted without victims", later[3] - earlier[3], 0);
    // The residents return at weight 16 and the fence at 32, so the moves carry nonzero scores
    if (scrubbed) begin
      while (model.scrub_pointer[0][0] <= home[ROUNDS - 1]) wait_clocks(64);
      foreach (residents[i]) send(address_of(residents[i]), 1500);
      for (int round = 0; round < 2; round++) foreach (fence[i]) send(address_of(fence[i]), 1500);
      wait_idle();
    end
    read_level_counters(0, earlier);
    for (int k = 0; k < SLOTS; k++)
      for (int j = 0; j < ROUNDS; j++) send(address_of(newcomers[j * SLOTS + k]), 1500);
    wait_idle();
    read_level_counters(0, later);
    expect_equal("victims of the newcomers", later[3] - earlier[3], ROUNDS * SLOTS);
    if (scrubbed) begin
      expect_true("moves into way 0 written", later[4] - earlier[4] >= (ROUNDS - 1) * SLOTS);
      expect_true("moves into way 0 mostly into empty slots", later[6] - earlier[6] <= SLOTS);
    end else begin
      expect_equal("moves into way 0 written", later[4] - earlier[4], ROUNDS * SLOTS);
      expect_equal("blockers replaced", later[6] - earlier[6], ROUNDS * SLOTS);
    end
    // every key once more, from the table as the moves left it
    foreach (residents[i]) send(address_of(residents[i]), 64);
    foreach (blockers[i]) send(address_of(blockers[i]), 64);
    foreach (newcomers[i]) send(address_of(newcomers[i]), 64);
    wait_idle();
    check_counters();
    check_status(1);
  endtask

  // Decay by epochs, the scrub, and a stamp older than 4096 epochs
  task automatic test_epoch();
    logic [127:0] fading = {64'h2001_0db8_0700_0001, 64'h5};
    logic [127:0] aged = {64'h2001_0db8_0800_0001, 64'h6};
    logic [127:0] crossing = {64'h2001_0db8_0b00_0001, 64'h7};
    logic [63:0] pool [$];
    transfer_t xs [$];
    int low;
    int high;
    int aged_edge;
    logic [63:0] fillers [$];
    logic [63:0] aged_way1 [$];
    logic [63:0] unvisited [$];
    int unvisited_epoch;
    bit revisited;
    int next_pool;
    reset_shadow();
    build_pool(pool);
    ahb_write(CTRL, 32'h1);
    wait_engine();
    ahb_write(EPOCH_LENGTH, 16);
    ahb_write(CTRL, 32'h3);
    wait_engine();
    for (int i = 0; i < 4; i++) send(fading, 1500);
    for (int k = 1; k <= 18; k++) send(fading, 64 + 100 * (k % 4), 16 * k - 2 + k % 3);
    send(aged, 1500);
    send(aged, 1500);
    // a flood across epoch boundaries, so each packet decays the one just ahead of it
    wait_idle();
    for (int i = 0; i < 60; i++) send(crossing, 64 + 500 * (i % 3));
    // a second aged key in way 1, behind a full way-0 bucket
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 150, 160, SLOTS, fillers);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 150, 161, 1, aged_way1);
    foreach (fillers[i]) send(address_of(fillers[i]), 64);
    send(address_of(aged_way1[0]), 1500);
    wait_idle();
    aged_edge = edge_count;
    for (int i = 0; i < 300; i++) send(address_of(pick(pool)), random_length(), random_word() % 8);
    wait_idle();
    xs.push_back('{write: 0, addr: EPOCH, size: 3'd2, default: 0});
    ahb_run(xs);
    low = model.epoch_of(xs[0].addr_edge);
    high = model.epoch_of(xs[0].done_edge);
    expect_true($sformatf("EPOCH %0d outside %0d to %0d", xs[0].rdata, low, high),
                xs[0].rdata[11:0] >= low && xs[0].rdata[11:0] <= high && xs[0].rdata[31:12] == 0);
    // Without the scrub the stamp would alias 4100 epochs later and read four epochs old.
    // Meanwhile a way-1 entry is left to decay to zero from epoch 488 to 620, in a bucket that the
    // scrub pointer does not reach in that time, and is then hit again; a scrub of it would turn the
    // hit into an insert. Epochs 512 to 1023 are the first with bit 9 set.
    next_pool = edge_count;
    while (edge_count < aged_edge + 4100 * 16 - 2000) begin
      if (edge_count >= next_pool) begin
        if (tx.size() == 0) send(address_of(pick(pool)), random_length());
        next_pool += 997;
      end
      if (unvisited.size() == 0 && model.epoch_of(edge_count) >= 488) begin
        int behind = (model.scrub_pointer[0][1] + BUCKETS - 10) % BUCKETS;
        colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, (behind + 128) % BUCKETS, behind,
                       SLOTS + 1, unvisited);
        foreach (unvisited[i]) send(address_of(unvisited[i]), 1500);
        unvisited_epoch = model.epoch_of(edge_count);
      end
      if (unvisited.size() != 0 && !revisited && model.epoch_of(edge_count) >= 620) begin
        level_counters_t earlier;
        level_counters_t later;
        wait_idle();
        read_level_counters(3, earlier);
        send(address_of(unvisited[SLOTS]), 64);
        wait_idle();
        read_level_counters(3, later);
        expect_equal("level-3 hits on the decayed way-1 entry", later[0] - earlier[0], 1);
        expect_equal("level-3 score of the decayed way-1 entry", model.last_base[3], 0);
        revisited = 1;
      end
      wait_clocks(16);
    end
    expect_true("the decayed way-1 entry was hit again", revisited && unvisited_epoch < 512);
    wait_idle();
    wait_clocks(aged_edge + 4100 * 16 - edge_count);
    expect_true("the aged stamp would alias to an age below 16",
                12'(model.epoch_of(edge_count) - model.epoch_of(aged_edge)) inside {[1:15]});
    send(aged, 64);
    wait_idle();
    expect_equal("level-0 score of the aged prefix before its weight", model.last_base[0], 0);
    send(address_of(aged_way1[0]), 64);
    wait_idle();
    for (int l = 0; l < LEVELS; l++)
      expect_equal($sformatf("level-%0d score of the aged way-1 key before its weight", l), model.last_base[l], 0);
    check_counters();
  endtask

  // rst_n alone during traffic; configuration kept, counters cleared, offers refused until the clear ends
  task automatic test_rst();
    logic [63:0] pool [$];
    logic [31:0] value;
    reset_shadow();
    build_pool(pool);
    ahb_write(WEIGHT + 0, 3);
    ahb_write(WEIGHT + 12, 21);
    enable();
    send_pool(pool, 2000);
    wait_clocks(900);
    #0.41 rst_n = 1'b0;
    wait_clocks(6);
    ahb_read(PACKETS, value, 1);
    ahb_read(LEVEL_COUNTERS + 12'h20, value, 1);
    ahb_read(STATUS, value, 1);
    ahb_expect(WEIGHT + 0, 3);
    ahb_expect(WEIGHT + 12, 21);
    wait_clocks(20);
    #0.29 rst_n = 1'b1;
    expect_true("offers wait for the clear", tx.size() > 0);
    wait_engine();
    wait_idle();
    expect_true("packets after the reset", model.packets_accepted > 100);
    check_counters();
    check_status(1);
    ahb_expect(CTRL, 1);
    ahb_expect(WEIGHT + 0, 3);

    // rst_n falls while a counter read waits for its snapshot; test_mode takes the reset past its synchronizer
    send_pool(pool, 300);
    wait_clocks(200);
    fork
      ahb_read(LEVEL_COUNTERS + 12'h04, value, 1);
      begin
        @(posedge hclk);
        #0.1;
        reset_bypass = 1'b1;
        test_mode = 1'b1;
        rst_n = 1'b0;
      end
    join
    wait_clocks(10);
    test_mode = 1'b0;
    reset_bypass = 1'b0;
    wait_clocks(10);
    #0.29 rst_n = 1'b1;
    wait_engine();
    wait_idle();
    check_counters();
    check_status(1);
  endtask

  // hresetn alone during traffic; transfers in the first cycle after it rises
  task automatic hresetn_pulse(ref transfer_t first [$]);
    @(posedge hclk);
    hresetn <= 1'b0;
    model.ahb_reset();
    clear_requested = 1;
    reset_shadow();
    repeat (3) begin
      @(posedge hclk);
      expect_true("hreadyout high and hresp low during hresetn", hreadyout && !hresp);
    end
    ahb_run(first, 1);
  endtask

  task automatic test_hreset();
    logic [63:0] pool [$];
    transfer_t xs [$];
    reset_shadow();
    build_pool(pool);
    ahb_write(WEIGHT + 4, 6);
    ahb_write(WEIGHT + 8, 10);
    enable();
    send_pool(pool, 1500);
    wait_clocks(700);
    xs.push_back('{write: 1, addr: WEIGHT + 0, data: 32'd5, size: 3'd2, default: 0});
    hresetn_pulse(xs);
    expect_equal("write in the first cycle after hresetn", xs[0].error, 0);
    ahb_expect(WEIGHT + 0, 5);
    ahb_expect(WEIGHT + 4, 4);
    ahb_expect(CTRL, 0);
    ahb_expect(EPOCH_LENGTH, EPOCH_LENGTH_RESET);
    ahb_expect(WEIGHT + 8, 8);
    ahb_expect(SEED + 20, 0);
    wait_clocks(400);
    expect_true("acceptance stopped after hresetn", tx.size() > 0);
    enable();
    wait_clocks(600);
    xs.delete();
    xs.push_back('{write: 0, addr: WEIGHT + 12, size: 3'd2, default: 0});
    hresetn_pulse(xs);
    expect_equal("read in the first cycle after hresetn", xs[0].rdata, 16);
    expect_equal("read response in the first cycle after hresetn", xs[0].error, 0);
    enable();
    wait_idle();
    check_counters();
    check_status(1);
    hresetn_clears_table(pool);
    hresetn_at_acceptance();
    write_after_short_hresetn();
  endtask

  // hresetn falls 0.94 ns after the acceptance edge n of the tenth packet of K (score 30). The
  // synchronizer still lets a packet in at n+3, another of K, which must be hashed and weighted under
  // the configuration it was accepted with: 33 at every level. The eight prefixes take a frame each.
  task automatic hresetn_at_acceptance();
    logic [63:0] prefixes [8];
    transfer_t xs [$];
    int first_number;
    int n;
    for (int i = 0; i < SEED_WORDS; i++) ahb_write(SEED + 12'(4 * i), random_word());
    ahb_write(WEIGHT + 0, 3);
    enable();
    foreach (prefixes[i]) prefixes[i] = {16'h2001, 16'(random_word()), random_word()};
    first_number = model.packet_count;
    for (int round = 0; round < 10; round++) foreach (prefixes[i]) send(address_of(prefixes[i]), 64);
    send(address_of(prefixes[7]), 64);
    for (int i = 0; i < 4; i++) send(address_of(prefixes[i]), 64);
    while (model.packet_count < first_number + 80) @(negedge clk);
    n = edge_count;
    expect_equal("tenth packet of K accepted at the last edge", model.packets[model.packets.size() - 1].accept, n);
    #(0.94 - period_ns / 2.0);
    hresetn = 1'b0;
    model.ahb_reset();
    clear_requested = 1;
    reset_shadow();
    fork
      begin
        while (edge_count < n + 10) @(negedge clk);
        for (int l = 0; l < LEVELS; l++)
          expect_equal($sformatf("level-%0d score of K at the acceptance edge of hresetn", l), last_score[l], 30);
        while (edge_count < n + 13) @(negedge clk);
        for (int l = 0; l < LEVELS; l++)
          expect_equal($sformatf("level-%0d score of K accepted three edges later", l), last_score[l], 33);
      end
      begin
        repeat (3) @(posedge hclk);
        xs.push_back('{write: 0, addr: CTRL, size: 3'd2, default: 0});
        ahb_run(xs, 1);
      end
    join
    expect_equal("packets accepted up to hresetn", model.packet_count - first_number, 81);
    expect_equal("ENABLE after hresetn", xs[0].rdata, 0);
    enable();
    wait_idle();
    check_counters();
  endtask

  // hresetn low for one hclk cycle, then WEIGHT0 = 7 written in the first cycle after it. The write
  // reaches the clk side before the delayed reset of the configuration copy has ended, and must wait
  // for it rather than be taken and then overwritten: the prefix scores 7 and then 14.
  task automatic write_after_short_hresetn();
    logic [127:0] probe = {64'h2001_0db8_0d00_0001, 64'h8};
    transfer_t xs [$];
    @(posedge hclk);
    hresetn <= 1'b0;
    model.ahb_reset();
    clear_requested = 1;
    reset_shadow();
    xs.push_back('{write: 1, addr: WEIGHT + 0, data: 32'd7, size: 3'd2, default: 0});
    ahb_run(xs, 1);
    expect_equal("write in the first cycle after a one-cycle hresetn", xs[0].error, 0);
    ahb_expect(WEIGHT + 0, 7);
    ahb_expect(CTRL, 0);
    enable();
    send(probe, 64);
    send(probe, 64);
    wait_idle();
    for (int l = 0; l < LEVELS; l++)
      expect_equal($sformatf("level-%0d score of the second packet at WEIGHT0 = 7", l), last_score[l], 14);
    check_counters();
  endtask

  // hresetn while victims move and the stash is busy; afterwards every prefix must miss.
  // Movers fill way-0 bucket 40 and are bound for way-1 bucket 43, which the hot keys keep in flight.
  task automatic hresetn_clears_table(ref logic [63:0] pool [$]);
    logic [63:0] movers [$];
    logic [63:0] evictors [$];
    logic [63:0] hot [$];
    logic [63:0] candidates [$];
    logic [63:0] all_keys [$];
    bit seen [logic [63:0]];
    bit [BUCKETS-1:0] used_bucket;
    transfer_t xs [$];
    level_counters_t earlier;
    level_counters_t later;
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 40, 43, SLOTS, movers);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, 40, 45, 2 * SLOTS, evictors);
    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 2, 0, 43, 100, candidates);
    used_bucket = '0;
    used_bucket[40] = 1'b1;
    spread_keys(candidates, used_bucket, 8, hot);
    expect_equal("keys found for the busy table", movers.size() + evictors.size() + hot.size(), 3 * SLOTS + 8);
    foreach (movers[i]) send(address_of(movers[i]), 64);
    for (int i = 0; i < SLOTS; i++) send(address_of(evictors[i]), 1500);
    foreach (pool[i]) send(address_of(pool[i]), 64);
    for (int i = SLOTS; i < 2 * SLOTS; i++) begin
      send(address_of(evictors[i]), 1500);
      send(address_of(hot[i % 8]), 64);
      send(address_of(hot[(i + 4) % 8]), 64);
    end
    wait (tx.size() == 0);
    expect_true("moves running when hresetn falls", model.relocation_busy());
    expect_true("stash entries when hresetn falls", model.stash_count(0) > 0);
    xs.push_back('{write: 0, addr: CTRL, size: 3'd2, default: 0});
    hresetn_pulse(xs);
    enable();
    wait_idle();
    read_level_counters(0, earlier);
    foreach (pool[i]) all_keys.push_back(pool[i]);
    foreach (movers[i]) all_keys.push_back(movers[i]);
    foreach (evictors[i]) all_keys.push_back(evictors[i]);
    foreach (hot[i]) all_keys.push_back(hot[i]);
    foreach (all_keys[i]) begin
      if (seen.exists(all_keys[i])) continue;
      seen[all_keys[i]] = 1'b1;
      send(address_of(all_keys[i]), 64);
    end
    wait_idle();
    read_level_counters(0, later);
    expect_equal("level-0 hits after hresetn", later[0] - earlier[0], 0);
    expect_equal("level-0 stash hits after hresetn", later[1] - earlier[1], 0);
    expect_equal("level-0 inserts after hresetn", later[2] - earlier[2], seen.num());
    // a second pass finds the keys again, each in one way
    foreach (pool[i]) send(address_of(pool[i]), 1500);
    wait_idle();
    check_counters();
    check_status(1);
  endtask

  // Flush and seed writes during traffic, and a seed that separates colliding keys
  task automatic test_flush();
    logic [63:0] pool [$];
    logic [63:0] keys [$];
    longint victims_before;
    int per_bucket [int];
    reset_shadow();
    build_pool(pool);
    enable();
    send_pool(pool, 1200);
    wait_clocks(900);
    ahb_write(CTRL, 32'h3);
    wait_clocks(600);
    ahb_write(SEED + 8, 32'h1234_5678);
    wait_idle();
    colliding_keys(64'h2001_0db8_0900_0000, 0, model.seed[0][0], model.seed[0][1], 3, 3, 5, 20, keys);
    for (int round = 0; round < 2; round++) foreach (keys[i]) send(address_of(keys[i]), 700);
    wait_idle();
    expect_true("colliding keys make victims", model.victims[0] >= 4);
    check_counters();
    victims_before = model.victims[0];
    ahb_write(SEED + 0, 32'h9e37_79b9);
    ahb_write(SEED + 12, 32'h7f4a_7c15);
    wait_engine();
    foreach (keys[i]) per_bucket[int'(hash_index(keys[i], model.seed[0][0], 0))]++;
    foreach (per_bucket[b]) expect_true("the new seed spreads the keys", per_bucket[b] <= SLOTS);
    for (int round = 0; round < 2; round++) foreach (keys[i]) send(address_of(keys[i]), 700);
    send_pool(pool, 300);
    wait_idle();
    expect_equal("victims of level 0 under the new seed", model.victims[0], victims_before);
    check_counters();
  endtask

  // Back-to-back configuration writes, read back and seen in the scores
  task automatic test_config();
    logic [63:0] pool [$];
    transfer_t xs [$];
    int values [5] = '{7, 11, 13, 19, 100};
    logic [11:0] addresses [5] = '{WEIGHT + 0, WEIGHT + 4, WEIGHT + 8, WEIGHT + 12, EPOCH_LENGTH};
    reset_shadow();
    build_pool(pool);
    enable();
    send_pool(pool, 200);
    wait_idle();
    for (int i = 0; i < 5; i++) xs.push_back('{write: 1, addr: addresses[i], data: values[i], size: 3'd2, default: 0});
    for (int i = 0; i < 5; i++) xs.push_back('{write: 0, addr: addresses[i], size: 3'd2, default: 0});
    xs.push_back('{write: 1, addr: CTRL, data: 32'h3, size: 3'd2, default: 0});
    ahb_run(xs);
    wait_engine();
    for (int i = 0; i < 5; i++) expect_equal($sformatf("read back of 0x%03h", addresses[i]), xs[5 + i].rdata, values[i]);
    send_pool(pool, 400);
    wait_clocks(300);
    ahb_write(WEIGHT + 4, 23);
    ahb_write(WEIGHT + 0, 2);
    wait_idle();
    // an epoch length below 16 acts as 16
    ahb_write(EPOCH_LENGTH, 5);
    ahb_write(CTRL, 32'h3);
    wait_engine();
    for (int i = 0; i < 40; i++) send(address_of(pick(pool)), random_length(), 4 + random_word() % 12);
    wait_idle();
    ahb_write(WEIGHT + 12, 16'hffff);
    for (int i = 0; i < 6; i++) send({64'h2001_0db8_0a00_0001, 64'h9}, 1500);
    wait_idle();
    check_counters();
  endtask

  // Register map, counters and ERROR responses
  task automatic test_ahb();
    logic [63:0] pool [$];
    logic [31:0] value;
    logic [11:0] unmapped [10] = '{12'h020, 12'h03C, 12'h080, 12'h0FC, 12'h104, 12'h17C, 12'h200, 12'h400,
                                   12'h7F0, 12'hFFC};
    logic [11:0] read_only [6] = '{STATUS, EPOCH, PACKETS, LEVEL_COUNTERS, LEVEL_COUNTERS + 12'h58,
                                   LEVEL_COUNTERS + 12'h7C};
    reset_shadow();
    build_pool(pool);
    wait_clocks(400);
    foreach (shadow[a]) ahb_expect(a, shadow[a]);
    ahb_expect(PACKETS, 0);
    for (int i = 0; i < 32; i++) ahb_expect(LEVEL_COUNTERS + 12'(4 * i), 0);
    ahb_expect(EPOCH, 0);
    check_status(0);
    // every writable register holds a pattern
    for (int i = 0; i < SEED_WORDS; i++) ahb_write(SEED + 12'(4 * i), 32'h1 << (2 * i) | 32'(i) << 24);
    for (int i = 0; i < SEED_WORDS; i++) ahb_expect(SEED + 12'(4 * i), 32'h1 << (2 * i) | 32'(i) << 24);
    for (int c = 0; c < WEIGHTS; c++) ahb_write(WEIGHT + 12'(4 * c), 32'(3 + 5 * c));
    for (int c = 0; c < WEIGHTS; c++) ahb_expect(WEIGHT + 12'(4 * c), 32'(3 + 5 * c));
    ahb_write(EPOCH_LENGTH, 32'h00ab_cdef);
    ahb_expect(EPOCH_LENGTH, 32'h00ab_cdef);
    ahb_write(CTRL, 32'h5);
    ahb_expect(CTRL, 1);
    wait_engine();
    // ERROR responses leave the registers as they were
    foreach (unmapped[i]) begin
      ahb_read(unmapped[i], value, 1);
      ahb_write(unmapped[i], 32'hffff_ffff, 1);
    end
    foreach (read_only[i]) ahb_write(read_only[i], 32'h0000_0001, 1);
    ahb_write(WEIGHT + 0, 32'h0000_0063, 1, 3'd0);
    ahb_write(WEIGHT + 4, 32'h0063_0063, 1, 3'd1);
    ahb_write(CTRL, 32'h0, 1, 3'd0);
    ahb_expect(WEIGHT + 0, 3);
    ahb_expect(WEIGHT + 4, 8);
    ahb_expect(CTRL, 1);
    ahb_read(WEIGHT + 8, value, 0, 3'd0);
    expect_equal("byte read returns the word", value, 13);
    // a read whose data phase overlaps the address phase of a write
    begin
      transfer_t xs [$];
      xs.push_back('{write: 0, addr: WEIGHT + 8, size: 3'd2, default: 0});
      xs.push_back('{write: 1, addr: WEIGHT + 8, data: 32'd13, size: 3'd2, default: 0});
      xs.push_back('{write: 0, addr: EPOCH_LENGTH, size: 3'd2, default: 0});
      xs.push_back('{write: 1, addr: EPOCH_LENGTH, data: 32'h00ab_cdef, size: 3'd2, default: 0});
      ahb_run(xs);
      expect_equal("WEIGHT2 read before a write", xs[0].rdata, 13);
      expect_equal("EPOCH_LENGTH read before a write", xs[2].rdata, 32'h00ab_cdef);
    end
    ahb_read(SEED + 60, value, 0, 3'd1);
    expect_equal("halfword read returns the word", value, 32'h4000_0000 | 32'(15) << 24);
    send_pool(pool, 800);
    wait_clocks(600);
    check_status(1);
    wait_idle();
    check_counters();
    ahb_write(CTRL, 32'h5);
    check_counters();
    ahb_expect(PACKETS, 0);
    send_pool(pool, 100);
    wait_idle();
    check_counters();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    hresetn = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (3) @(posedge clk);
    #0.3 rst_n = 1'b1;
    repeat (2) @(posedge hclk);
    case (test_name)
      "workload": test_workload();
      "floods": test_floods();
      "miss": test_miss();
      "stash": test_stash();
      "moves": test_moves();
      "ways": test_ways();
      "epoch": test_epoch();
      "rst": test_rst();
      "hreset": test_hreset();
      "flush": test_flush();
      "config": test_config();
      "ahb": test_ahb();
      default: bench_fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
