--- a/model/pre_model.sv
+++ b/model/pre_model.sv
@@ -75,6 +75,7 @@
     logic [EPOCH_W-1:0] epoch;
     int weights [$];
     int base [LEVELS];
+    bit held_miss [LEVELS];
     bit decided;
   } model_packet_t;
 
@@ -93,6 +94,7 @@
   localparam int ACTION_REPLACE = 1;
   localparam int ACTION_DROP = 2;
   localparam int NEVER = 32'h7fff_ffff;
+  localparam int HOLD_HISTORY = 1024;
 
   localparam logic [3:0] SBOX [16] = '{4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
                                        4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2};
@@ -309,9 +311,27 @@
     bit trace = $test$plusargs("model_trace");
     int latency_max;
     int last_base [LEVELS];
+    bit last_held [LEVELS];
+    int last_weight;
+    logic [127:0] last_addr;
     longint scored;
     int report_edge = 0;
 
+    // insert hold of the ECO revision (+revision=eco); off, the flag stays clear and HELD reads 0
+    bit eco = $test$plusargs("revision=eco");
+    bit hold [LEVELS];
+    bit hold_before [LEVELS];
+    bit held [LEVELS];
+    bit held_known [LEVELS];
+    bit hold_uncertain [LEVELS];
+    bit hold_history [LEVELS][HOLD_HISTORY];
+    bit held_history [LEVELS][HOLD_HISTORY];
+    longint held_misses [LEVELS];
+    int count_before [LEVELS];
+    longint held_at [LEVELS][STASH_ENTRIES + 1];
+    longint hold_hits [LEVELS];
+    longint resumed [LEVELS];
+
     function new();
       foreach (seed_word_next[i]) seed_word_next[i] = '0;
       hard_reset();
@@ -363,6 +383,11 @@
         for (int w = 0; w < WAYS; w++) scrub_pointer[l][w] = 0;
       clear_counters();
       relocation_counters_exact = 1;
+      for (int l = 0; l < LEVELS; l++) begin
+        hold[l] = 0;
+        held[l] = 0;
+        held_known[l] = 1;
+      end
     endfunction
 
     function void clear_counters();
@@ -391,6 +416,10 @@
     function void end_clear(int edge_number);
       if (relocation_busy()) relocation_counters_exact = 0;
       wipe();
+      for (int l = 0; l < LEVELS; l++) begin
+        hold[l] = 0;
+        hold_uncertain[l] = 0;
+      end
       close_weight_writes();
       apply_configuration();
       stop_commands = NEVER;
@@ -510,6 +539,7 @@
     // Scores sampled at this edge, then every event of the edge
     function void clock(int edge_number, bit ready, bit valid, logic [127:0] addr, logic [15:0] length,
                         bit score_valid, logic [15:0] scores [LEVELS], bit check_outputs);
+      hold_step(edge_number);
       if (check_outputs) check_scores(edge_number, score_valid, scores);
       if (!active) return;
       case (access_of(edge_number))
@@ -529,6 +559,55 @@
       if (ready && valid) accept(edge_number, addr, length);
     endfunction
 
+    // Hold flag and HELD at this edge, both from the state standing before it. The table clear
+    // empties the stash once the packets in flight have finished, 12 edges after acceptance stops.
+    function void hold_step(int edge_number);
+      for (int l = 0; l < LEVELS; l++) begin
+        int count = stash_count_before(l, edge_number);
+        count_before[l] = count;
+        hold_before[l] = hold[l];
+        // A flag that set while the table clear waits may have been cut short by the
+        // clear command, whose edge the model does not know, so HELD is then not compared
+        if (hold[l] && hold_uncertain[l]) begin
+          held_known[l] = 0;
+        end else if (hold[l]) begin
+          held[l] = 1;
+          held_known[l] = 1;
+        end
+        if (!eco || !active) begin
+          hold[l] = 0;
+          hold_uncertain[l] = 0;
+        end else if (count == STASH_ENTRIES) begin
+          if (!hold[l] && stop_commands != NEVER) hold_uncertain[l] = 1;
+          hold[l] = 1;
+        end else if (count <= 1) begin
+          hold[l] = 0;
+          hold_uncertain[l] = 0;
+        end
+        hold_history[l][edge_number % HOLD_HISTORY] = hold_before[l];
+        held_history[l][edge_number % HOLD_HISTORY] = held[l];
+      end
+    endfunction
+
+    // CLEAR_COUNTERS applies at one edge from first to last, and clears HELD only if the flag is
+    // clear there; with the flag changing in the window HELD is not known until the flag sets again
+    function void clear_held(int first, int last);
+      for (int l = 0; l < LEVELS; l++) begin
+        bit set_seen = 0;
+        bit clear_seen = 0;
+        for (int e = first; e <= last; e++)
+          if (hold_history[l][e % HOLD_HISTORY]) set_seen = 1;
+          else clear_seen = 1;
+        if (!set_seen) begin
+          held[l] = 0;
+          held_known[l] = 1;
+          for (int e = first; e <= last; e++) held_history[l][e % HOLD_HISTORY] = 0;
+        end else if (clear_seen) begin
+          held_known[l] = 0;
+        end
+      end
+    endfunction
+
     function void accept(int edge_number, logic [127:0] addr, logic [15:0] length);
       model_packet_t p;
       p.number = packet_count++;
@@ -542,6 +621,7 @@
         for (int w = 0; w < WAYS; w++) p.bucket[l][w] = hash_index(p.key[l], seed[l][w], w);
       end
       p.decided = 0;
+      p.held_miss = '{default: 0};
       packets.push_back(p);
       packets_accepted++;
     endfunction
@@ -586,6 +666,9 @@
         end
         if (chosen < 0) chosen = weights[0];
         last_base = p.base;
+        last_held = p.held_miss;
+        last_weight = chosen;
+        last_addr = p.addr;
         if (edge_number - p.accept > latency_max) latency_max = edge_number - p.accept;
         foreach (writes[i]) if (writes[i].packet == p.number) writes[i].base = saturate(writes[i].base + chosen);
         packets.delete(index);
@@ -966,6 +1049,7 @@
         model_slot_t slot = seen_slot(l, hit_way, p.bucket[l][hit_way], hit_slot, p.accept);
         base = decay(slot.score, slot.stamp, e);
         hits[l]++;
+        if (hold_before[l]) hold_hits[l]++;
         queue_write(p, l, hit_way, hit_slot, base, edge_number);
         packets[index].base[l] = base;
         return;
@@ -982,6 +1066,7 @@
         if (in_stash) entry.score = stash_score(entry, epoch_count(p.accept));
         base = decay(entry.score, entry.stamp, e);
         stash_hits[l]++;
+        if (hold_before[l]) hold_hits[l]++;
         if (in_stash && !entry.retry_out) begin
           stash[l][found].used = 0;
         end else begin
@@ -990,9 +1075,17 @@
           else relocation[l][found].cancelling = 1;
           cancel(l, entry.way, id, edge_number + 2);
         end
+      end else if (hold_before[l]) begin
+        // held miss: the weight alone, and nothing written, evicted or counted
+        packets[index].base[l] = 0;
+        packets[index].held_miss[l] = 1;
+        held_misses[l]++;
+        held_at[l][count_before[l]]++;
+        return;
       end else begin
         base = 0;
         inserts[l]++;
+        if (held[l] && count_before[l] == 1) resumed[l]++;
       end
       packets[index].base[l] = base;
       insert(p, l, base, edge_number);
--- a/tb/lancetfish_pre_tb.sv
+++ b/tb/lancetfish_pre_tb.sv
@@ -104,6 +104,13 @@
   int last_accept;
   bit count_accepts;
   logic [15:0] last_score [LEVELS];
+  longint held_scores [LEVELS];
+  int held_count [logic [63:0]];
+  int unheld_count [logic [63:0]];
+  bit previous_held [LEVELS];
+  logic [63:0] previous_prefix;
+  int previous_score_edge = -1;
+  int held_followed;
 
   // Stash entries of the model at recent edges, and as the design holds them, to judge a STATUS snapshot
   localparam int HISTORY = 1024;
@@ -271,7 +278,30 @@
     end
     model.clock(edge_count, ready, pkt_valid, pkt_addr, pkt_len, score_valid, scores, !window);
     if (model.errors != 0) bench_fail(model.message);
-    if (score_valid && !window) last_score = scores;
+    if (score_valid && !window) begin
+      last_score = scores;
+      // A held miss sends the frame weight alone. It writes nothing, so the same prefix in the next
+      // frame must not be corrected for it and scores its own weight alone too.
+      for (int l = 0; l < LEVELS; l++) begin
+        if (model.last_held[l]) begin
+          expect_equal($sformatf("edge %0d: level-%0d score of a held miss", edge_count, l), scores[l],
+                       model.last_weight);
+          held_scores[l]++;
+        end
+        if (previous_held[l] && previous_prefix == model.last_addr[127:64]
+            && edge_count == previous_score_edge + 3) begin
+          expect_equal($sformatf("edge %0d: level-%0d score of a prefix in the frame after its held miss",
+                                 edge_count, l), scores[l], model.last_weight);
+          if (l == 0) held_followed++;
+        end
+      end
+      if (model.last_held[0]) held_count[model.last_addr[127:64]]++;
+      else unheld_count[model.last_addr[127:64]]++;
+      previous_held = model.last_held;
+      previous_prefix = model.last_addr[127:64];
+      previous_score_edge = edge_count;
+      model.last_held = '{default: 0};
+    end
     if (score_trace && score_valid && !window)
       trace_score(edge_count - rst_rise_edge, {score_p64, score_p56, score_p48, score_p32});
     for (int l = 0; l < LEVELS; l++) begin
@@ -372,7 +402,10 @@
   function automatic void data_done(transfer_t t);
     if (!legal_write(t) || t.error) return;
     if (t.addr >= WEIGHT && t.addr < WEIGHT + 16) model.weight_end(int'(t.addr - WEIGHT) / 4, t.done_edge + 1);
-    if (t.addr == CTRL && t.data[2]) model.clear_counters();
+    if (t.addr == CTRL && t.data[2]) begin
+      model.clear_counters();
+      model.clear_held(t.addr_edge, t.done_edge);
+    end
     shadow[t.addr] = (t.addr == CTRL) ? {31'h0, t.data[0]} : t.data;
     if (t.addr >= WEIGHT && t.addr < WEIGHT + 16) shadow[t.addr] = {16'h0, t.data[15:0]};
   endfunction
@@ -559,12 +592,32 @@
     if (wrong != 0) bench_fail($sformatf("%0d counters differ from the model", wrong));
   endtask
 
+  // HELD as the model had it over the read; a bit that changed in that time may read either way
+  function automatic void expect_held(logic [31:0] value, int first, int last);
+    for (int l = 0; l < LEVELS; l++) begin
+      bit low = 0;
+      bit high = 0;
+      if (!model.held_known[l]) continue;
+      for (int e = first; e <= last; e++)
+        if (model.held_history[l][e % HOLD_HISTORY]) high = 1;
+        else low = 1;
+      bench_checks++;
+      if (!(value[4 + l] ? high : low))
+        bench_fail($sformatf("STATUS HELD of level %0d read %0d, the model held %0d from edge %0d to %0d", l,
+                             value[4 + l], high, first, last));
+    end
+  endfunction
+
   task automatic check_status(bit running);
+    transfer_t xs [$];
     logic [31:0] value;
-    ahb_read(STATUS, value);
+    xs.push_back('{write: 0, addr: STATUS, size: 3'd2, default: 0});
+    ahb_run(xs);
+    expect_equal("AHB read of STATUS response", xs[0].error, 0);
+    value = xs[0].rdata;
     expect_equal("STATUS RUNNING", value[0], running);
     expect_equal("STATUS CLEARING", value[1], 0);
-    expect_equal("STATUS reserved bits 7:4", value[7:4], 0);
+    expect_held(value, xs[0].addr_edge - 3, xs[0].done_edge);
     expect_equal("STATUS bits 31:28", value[31:28], 0);
     for (int l = 0; l < LEVELS; l++)
       expect_equal($sformatf("STATUS stash entries of level %0d", l), value[16 + 3 * l +: 3], model.stash_count(l));
@@ -610,11 +663,15 @@
   int snapshot_reads;
   int snapshot_exact;
   int stash_moved;
+  int held_moved;
+  int held_rises;
 
   function automatic void clear_snapshot_counts();
     snapshot_reads = 0;
     snapshot_exact = 0;
     stash_moved = 0;
+    held_moved = 0;
+    held_rises = 0;
   endfunction
 
   // values[i] is the field after edge addr_edge + CAPTURE_FIRST - 1 + i, up to the last edge that
@@ -644,13 +701,22 @@
   function automatic void expect_snapshot(transfer_t t);
     int first = t.addr_edge + CAPTURE_FIRST - 1;
     expect_equal("AHB response of a STATUS snapshot", t.error, 0);
-    expect_equal("STATUS RUNNING, CLEARING and reserved bits in a snapshot", t.rdata & 32'hf000_ffff, 1);
+    expect_equal("STATUS RUNNING, CLEARING and reserved bits in a snapshot", t.rdata & 32'hf000_ff0f, 1);
     for (int l = 0; l < LEVELS; l++) begin
       int values [$];
       for (int e = first; e < t.done_edge - WORD_TAKEN; e++) values.push_back(stash_shown[l][e % HISTORY]);
       if (expect_snapshot_field($sformatf("STATUS stash entries of level %0d", l), t, t.rdata[16 + 3 * l +: 3], values))
         stash_moved++;
     end
+    for (int l = 0; l < LEVELS; l++) begin
+      int values [$];
+      if (!model.held_known[l]) continue;
+      for (int e = first; e < t.done_edge - WORD_TAKEN; e++) values.push_back(model.held_history[l][e % HOLD_HISTORY]);
+      if (expect_snapshot_field($sformatf("STATUS HELD of level %0d", l), t, t.rdata[4 + l], values)) begin
+        held_moved++;
+        if (values[0] == 0) held_rises++;
+      end
+    end
     snapshot_reads++;
   endfunction
 
@@ -2488,16 +2554,331 @@
     check_counters();
   endtask
 
-  initial begin
-    void'($value$plusargs("test=%s", test_name));
-    hresetn = 1'b0;
-    rst_n = 1'b0;
+
+  // Insert hold (ECO revision). Levels 1 to 3 get seeds of their own, so the scenario keys, found for
+  // level 0's seed, spread over their tables and only level 0 holds. The stash is filled as in the
+  // stash run: weight-1 movers fill way-0 buckets 50 and 52, whose sibling is way-1 bucket 61, and
+  // evictors of way-1 bucket 70 (full at weight 16) push them out while the hot keys keep bucket 61
+  // in flight, so their moves are abandoned into the stash. Fresh keys also read bucket 61, each in
+  // a way-0 bucket of its own, so the flood of new prefixes keeps the retries failing as well.
+  logic [63:0] hold_movers [$];
+  logic [63:0] hold_evictors [$];
+  logic [63:0] hold_hot [$];
+  logic [63:0] hold_fresh [$];
+  int next_fresh;
+  bit flood_stop;
+  int flood_frames;
+  int hold_seen_edge;
+
+  task automatic hold_setup();
+    int group_bucket [2] = '{50, 52};
+    logic [63:0] candidates [$];
+    bit [BUCKETS-1:0] used_bucket;
+    hold_movers.delete();
+    hold_evictors.delete();
+    hold_hot.delete();
+    hold_fresh.delete();
+    next_fresh = 0;
+    for (int i = 4; i < SEED_WORDS; i++) ahb_write(SEED + 12'(4 * i), 32'h9e37_79b9 * (i + 1));
+    wait_engine();
+    used_bucket = '0;
+    for (int g = 0; g < 2; g++) begin
+      colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, group_bucket[g], 61,
+                     hold_movers.size() + SLOTS, hold_movers);
+      colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 3, group_bucket[g], 70,
+                     hold_evictors.size() + ((g == 0) ? 2 * SLOTS : SLOTS), hold_evictors);
+      used_bucket[group_bucket[g]] = 1'b1;
+    end
+    colliding_keys(64'h0, 1, model.seed[0][0], model.seed[0][1], 2, 0, 61, 400, candidates);
+    spread_keys(candidates, used_bucket, 12, hold_hot);
+    spread_keys(candidates, used_bucket, 120, hold_fresh);
+    expect_equal("keys found for the hold", hold_movers.size() + hold_evictors.size() + hold_hot.size() +
+                 hold_fresh.size(), 5 * SLOTS + 132);
+  endtask
+
+  // A clean table with the movers and way-1 bucket 70 in place and the hot keys established
+  task automatic hold_prepare();
+    ahb_write(CTRL, 32'h3);
+    wait_engine();
+    foreach (hold_movers[i]) send(address_of(hold_movers[i]), 64);
+    for (int i = 0; i < SLOTS; i++) send(address_of(hold_evictors[i]), 1500);
+    foreach (hold_hot[i]) send(address_of(hold_hot[i]), 64);
+    wait_idle();
+  endtask
+
+  // Evictors between hot keys until level 0 holds, then fresh prefixes, each sent twice (one packet
+  // between them or back to back), between hot keys and the remaining evictors, until flood_stop or
+  // until the flag has cleared and resume_frames more frames have passed
+  task automatic hold_flood(int resume_frames);
+    int next_evictor = SLOTS;
+    int next_hot = 0;
+    int step = 0;
+    int held_step = 0;
+    int resumed_frames = -1;
+    logic [63:0] repeat_key;
+    flood_frames = 0;
+    hold_seen_edge = -1;
+    while (!flood_stop && resumed_frames < resume_frames && flood_frames < 400) begin
+      wait (tx.size() < 2);
+      flood_frames++;
+      if (hold_seen_edge < 0 && model.hold[0]) hold_seen_edge = edge_count;
+      if (hold_seen_edge >= 0 && !model.hold[0] && resumed_frames < 0) resumed_frames = 0;
+      if (resumed_frames >= 0) resumed_frames++;
+      if (hold_seen_edge < 0) begin
+        if (step % 3 == 2 && next_evictor < hold_evictors.size()) send(address_of(hold_evictors[next_evictor++]), 1500);
+        else send(address_of(hold_hot[next_hot++ % 12]), 64);
+      end else begin
+        case (held_step++ % 8)
+          0, 6: begin
+            repeat_key = hold_fresh[next_fresh++ % hold_fresh.size()];
+            send(address_of(repeat_key), 200);
+          end
+          2, 7: send(address_of(repeat_key), 700);
+          4: if (next_evictor < hold_evictors.size()) send(address_of(hold_evictors[next_evictor++]), 1500);
+             else send(address_of(hold_fresh[next_fresh++ % hold_fresh.size()]), 64);
+          default: send(address_of(hold_hot[next_hot++ % 12]), 64);
+        endcase
+      end
+      step++;
+    end
+    expect_true("level 0 held during the flood", hold_seen_edge >= 0);
+  endtask
+
+  function automatic void clear_key_counts();
+    held_count.delete();
+    unheld_count.delete();
+    held_followed = 0;
+  endfunction
+
+  task automatic read_held(output logic [31:0] value, input bit expect_error = 0);
+    transfer_t xs [$];
+    xs.push_back('{write: 0, addr: STATUS, size: 3'd2, default: 0});
+    ahb_run(xs);
+    expect_equal("AHB read of STATUS response", xs[0].error, expect_error);
+    value = xs[0].rdata;
+    if (!expect_error) expect_held(value, xs[0].addr_edge - 3, xs[0].done_edge);
+  endtask
+
+  // Flood, drain and resume; HELD and CLEAR_COUNTERS
+  task automatic test_hold();
+    level_counters_t first_counts [2];
+    level_counters_t last_counts [2];
+    logic [31:0] value;
+    longint held_before;
+    int never_inserted = 0;
+    int evictor_victims = 0;
+    int held_evictors = 0;
+    int held_twice = 0;
+    transfer_t xs [$];
+    bit flag_set;
+    bit flag_clear;
+    reset_shadow();
+    enable();
+    expect_true("insert hold modelled", model.eco);
+    hold_setup();
+    hold_prepare();
+    read_level_counters(0, first_counts[0]);
+    read_level_counters(1, first_counts[1]);
+    clear_key_counts();
+    held_before = model.held_misses[0];
+    flood_stop = 0;
+    hold_flood(12);
+    wait_idle();
+    read_level_counters(0, last_counts[0]);
+    read_level_counters(1, last_counts[1]);
+
+    // the rule seen at the ports
+    foreach (held_count[k]) begin
+      if (!unheld_count.exists(k)) never_inserted++;
+      if (held_count[k] >= 2) held_twice++;
+    end
+    foreach (hold_evictors[i]) begin
+      if (unheld_count.exists(hold_evictors[i]) && i >= SLOTS) evictor_victims += unheld_count[hold_evictors[i]];
+      if (held_count.exists(hold_evictors[i])) held_evictors++;
+    end
+    $display("hold: flag seen at edge %0d, %0d held misses, %0d held hits, held at 4/3/2 entries %0d/%0d/%0d, %0d inserts on resume",
+             hold_seen_edge, model.held_misses[0] - held_before, model.hold_hits[0], model.held_at[0][4],
+             model.held_at[0][3], model.held_at[0][2], model.resumed[0]);
+    expect_true("new prefixes held at level 0", model.held_misses[0] - held_before >= 6);
+    expect_true("a new prefix held twice, its weight alone each time", held_twice >= 1);
+    expect_true("a new prefix held and sent again in the next frame, its weight alone", held_followed >= 1);
+    expect_true("evictors held", held_evictors >= 1);
+    expect_true("hits on established prefixes while held", model.hold_hits[0] >= 4);
+    expect_true("misses held with two entries in the stash", model.held_at[0][2] >= 1);
+    expect_true("inserts resumed with one entry in the stash", model.resumed[0] >= 1);
+    expect_equal("level-0 inserts against level 1, less the prefixes never inserted at level 0",
+                 last_counts[0][2] - first_counts[0][2], last_counts[1][2] - first_counts[1][2] - never_inserted);
+    expect_true("prefixes never inserted at level 0", never_inserted >= 3);
+    expect_equal("level-0 victims, one for each evictor not held", last_counts[0][3] - first_counts[0][3], evictor_victims);
+    expect_equal("level-1 victims", last_counts[1][3] - first_counts[1][3], 0);
+    for (int l = 1; l < LEVELS; l++) expect_equal($sformatf("held misses at level %0d", l), model.held_misses[l], 0);
+    read_held(value);
+    expect_equal("HELD after the flood", value[7:4], 4'b0001);
+    check_counters();
+
+    // CLEAR_COUNTERS while level 0 holds leaves HELD set, and the next one, with the flag clear, clears it
+    hold_prepare();
+    flood_stop = 0;
+    fork
+      hold_flood(4);
+      begin
+        while (!model.hold[0]) @(posedge clk);
+        xs.push_back('{write: 1, addr: CTRL, data: 32'h5, size: 3'd2, default: 0});
+        ahb_run(xs);
+        flag_set = 1;
+        for (int e = xs[0].addr_edge; e <= xs[0].done_edge; e++)
+          if (!model.hold_history[0][e % HOLD_HISTORY]) flag_set = 0;
+        read_held(value);
+      end
+    join
+    expect_true("CLEAR_COUNTERS written while level 0 held", flag_set);
+    expect_equal("HELD after CLEAR_COUNTERS while holding", value[7:4], 4'b0001);
+    wait_idle();
+    read_held(value);
+    expect_equal("HELD kept after the flag cleared", value[7:4], 4'b0001);
+    ahb_write(CTRL, 32'h5);
+    read_held(value);
+    expect_equal("HELD after CLEAR_COUNTERS with the flag clear", value[7:4], 4'b0000);
+    send(address_of(hold_fresh[0]), 64);
+    wait_idle();
+    check_counters();
+    check_status(1);
+    held_rise_snapshots();
+  endtask
+
+  // STATUS snapshots while level 0 starts to hold, from HELD clear. A rise shows only in a read
+  // whose capture comes before it and whose word is taken after it, three edges of the nine, so
+  // the flood is repeated from a clean table until a read has spanned the rise. Each round starts
+  // the flood at an hclk edge and its reads one hclk cycle later than the round before, so the
+  // rise moves through the reads by less than three edges a round.
+  task automatic held_rise_snapshots();
+    int rounds = 0;
+    clear_snapshot_counts();
+    while (held_rises == 0 && rounds < 10) begin
+      ahb_write(CTRL, 32'h5);
+      hold_prepare();
+      flood_stop = 0;
+      @(posedge hclk);
+      fork
+        hold_flood(100);
+        begin
+          int reads = 0;
+          repeat (rounds) @(posedge hclk);
+          while (!model.held[0] && reads < 120) begin
+            status_snapshots(4);
+            reads += 4;
+          end
+          status_snapshots(4);
+          flood_stop = 1;
+        end
+      join
+      wait_idle();
+      rounds++;
+    end
+    $display("held snapshots: %0d rounds, %0d reads, %0d fields steady over their capture edges, %0d stash counts and %0d HELD bits moved after them, %0d HELD rises",
+             rounds, snapshot_reads, snapshot_exact, stash_moved, held_moved, held_rises);
+    expect_true("HELD of level 0 rose between a snapshot and the slave taking the word", held_rises > 0);
+  endtask
+
+  // Each reset alone while level 0 holds, and a STATUS read in the first cycle after it
+  task automatic test_hold_resets();
+    logic [31:0] value;
+    transfer_t xs [$];
+    logic [63:0] key;
+    reset_shadow();
+    enable();
+    expect_true("insert hold modelled", model.eco);
+    hold_setup();
+    hold_prepare();
+
+    // rst_n: HELD reads 0 from the first read after it
+    flood_stop = 0;
+    fork
+      hold_flood(100);
+      begin
+        while (!model.hold[0]) @(posedge clk);
+        wait_clocks(12);
+        flood_stop = 1;
+      end
+    join
+    expect_true("level 0 holds when rst_n falls", model.hold[0]);
+    #0.41 rst_n = 1'b0;
+    #0.01;
+    expect_true("HELD cleared in the model by rst_n", !model.held[0]);
+    wait_clocks(6);
+    read_held(value, 1);
+    wait_clocks(20);
+    @(posedge hclk);
+    #0.29 rst_n = 1'b1;
+    xs.push_back('{write: 0, addr: STATUS, size: 3'd2, default: 0});
+    ahb_run(xs);
+    // The engine is still held by its reset synchronizer in that cycle, so the read may
+    // end in ERROR (interface specification, AHB-Lite slave); a read that completes shows HELD clear
+    if (!xs[0].error) expect_equal("HELD in the first read after rst_n", xs[0].rdata[7:4], 4'b0000);
+    wait_engine();
+    read_held(value);
+    expect_equal("HELD once the engine is out of reset", value[7:4], 4'b0000);
+    wait_idle();
+    check_counters();
+    check_status(1);
+
+    // hresetn: HELD is kept, and the clear that follows lets level 0 insert again
+    hold_prepare();
+    flood_stop = 0;
+    fork
+      hold_flood(100);
+      begin
+        while (!model.hold[0]) @(posedge clk);
+        wait_clocks(12);
+        flood_stop = 1;
+      end
+    join
+    expect_true("level 0 holds when hresetn falls", model.hold[0]);
+    xs.delete();
+    xs.push_back('{write: 0, addr: STATUS, size: 3'd2, default: 0});
+    hresetn_pulse(xs);
+    expect_equal("STATUS read in the first cycle after hresetn", xs[0].error, 0);
+    expect_equal("HELD in the first read after hresetn", xs[0].rdata[7:4], 4'b0001);
+    expect_held(xs[0].rdata, xs[0].addr_edge - 3, xs[0].done_edge);
+    enable();
+    wait_idle();
+    expect_true("flag cleared by the clear after hresetn", !model.hold[0]);
+    key = hold_fresh[hold_fresh.size() - 1];
+    send(address_of(key), 64);
+    send(address_of(key), 64);
+    wait_idle();
+    expect_equal("level-0 score of a new prefix sent twice after hresetn", last_score[0], 2);
+    read_held(value);
+    expect_equal("HELD kept through hresetn", value[7:4], 4'b0001);
+    check_counters();
+    ahb_write(CTRL, 32'h5);
+    check_status(1);
+  endtask
+
+  // +then=NAME runs a second test in the same simulation, after both resets and with a fresh model
+  task automatic restart();
+    wait_idle();
+    @(posedge hclk);
+    hresetn <= 1'b0;
+    #0.1 rst_n = 1'b0;
+    model = new();
+    random_state = 32'h2545_f491;
+    clear_requested = 0;
+    clearing = 1;
+    count_accepts = 0;
+    accepted = 0;
+    first_accept = -1;
+    held_scores = '{default: 0};
+    clear_key_counts();
     repeat (4) @(posedge hclk);
     hresetn <= 1'b1;
     repeat (3) @(posedge clk);
     #0.3 rst_n = 1'b1;
     repeat (2) @(posedge hclk);
-    case (test_name)
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "floods": test_floods();
       "miss": test_miss();
@@ -2510,8 +2891,28 @@
       "flush": test_flush();
       "config": test_config();
       "ahb": test_ahb();
-      default: bench_fail({"unknown test ", test_name});
+      "hold": test_hold();
+      "hold_resets": test_hold_resets();
+      default: bench_fail({"unknown test ", name});
     endcase
+  endtask
+
+  initial begin
+    string then_name = "";
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_name));
+    hresetn = 1'b0;
+    rst_n = 1'b0;
+    repeat (4) @(posedge hclk);
+    hresetn <= 1'b1;
+    repeat (3) @(posedge clk);
+    #0.3 rst_n = 1'b1;
+    repeat (2) @(posedge hclk);
+    run_test(test_name);
+    if (then_name != "") begin
+      restart();
+      run_test(then_name);
+    end
     finish_run();
   end
 
