// Reference model of Lancetfish-PRE. The bench steps it once per clk edge with what
// it sampled there. A packet is decided at A+7 from the table as the SRAMs hold it,
// which equals processing packets whole and in order, while relocation steps, scrubs
// and reports run at their own edges in each partition and level controller. The one
// write that a decision does not see is a scrub write from A+4 to A+7, so a decision
// puts back the slot fields that such a write altered.
package pre_model_pkg;
  import pre_pkg::*;

  typedef struct packed {
    logic valid;
    logic [KEY_W-1:0] key;
    logic [SCORE_W-1:0] score;
    logic [EPOCH_W-1:0] stamp;
  } model_slot_t;

  // Relocation register or stash entry
  typedef struct {
    bit used;
    bit cancelling;
    bit retry_out;
    int attempts;
    logic [KEY_W-1:0] key;
    logic [SCORE_W-1:0] score;
    logic [EPOCH_W-1:0] stamp;
    int stamp_count;  // epochs from the clear to the stamp, not wrapped
    int way;
    int bucket;
    int entered;
  } model_entry_t;

  // Lookup write waiting for its W slot
  typedef struct {
    int land;
    int packet;
    int level;
    int way;
    int bucket;
    int slot;
    logic [KEY_W-1:0] key;
    int base;
    logic [EPOCH_W-1:0] stamp;
  } model_write_t;

  // Relocation command on its way to a partition
  typedef struct {
    int read_edge;
    int level;
    int way;
    int bucket;
    int id;
    bit retry;
    logic [KEY_W-1:0] key;
    logic [SCORE_W-1:0] score;
    logic [EPOCH_W-1:0] stamp;
    logic [EPOCH_W-1:0] epoch;
    int cancel_edge;
  } model_command_t;

  // One weight write, open until its completion edge is known
  typedef struct {
    int value;
    int first;
    int done;
  } model_weight_write_t;

  typedef struct {
    int number;
    int accept;
    logic [127:0] addr;
    int length;
    int weight_class;
    logic [KEY_W-1:0] key [LEVELS];
    int bucket [LEVELS][WAYS];
    logic [EPOCH_W-1:0] epoch;
    int weights [$];
    int base [LEVELS];
    bit decided;
  } model_packet_t;

  // Slot field as it was before a scrub write altered it
  typedef struct {
    int level;
    int way;
    int bucket;
    int slot;
    int write_edge;
    model_slot_t previous;
  } model_scrubbed_t;

  localparam int OUTCOME_NONE = 0;
  localparam int ACTION_EMPTY = 0;
  localparam int ACTION_REPLACE = 1;
  localparam int ACTION_DROP = 2;
  localparam int NEVER = 32'h7fff_ffff;

  localparam logic [3:0] SBOX [16] = '{4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
                                       4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2};

  function automatic logic [7:0] rotate_byte(logic [7:0] b, int k);
    int r = k & 7;
    if (r == 0) return b;
    return (b << r) | (b >> (8 - r));
  endfunction

  // Way 1's fold of byte k: rotated left by k, and byte 7 also shifted right by one
  function automatic logic [7:0] way1_byte(logic [7:0] b, int k);
    if (k == 7) return rotate_byte(b, k) ^ (b >> 1);
    return rotate_byte(b, k);
  endfunction

  function automatic logic [7:0] hash_index(logic [63:0] key, logic [63:0] seed, int way);
    logic [63:0] v;
    logic [63:0] y;
    logic [7:0] index;
    v = key ^ seed;
    for (int i = 0; i < 16; i++) y[4*i +: 4] = SBOX[v[4*i +: 4]];
    index = '0;
    for (int k = 0; k < 8; k++) index ^= (way == 0) ? y[8*k +: 8] : way1_byte(y[8*k +: 8], k);
    return index;
  endfunction

  // Contribution of one nibble value at one position to {way 1, way 0} indices
  function automatic logic [15:0] nibble_term(int position, logic [3:0] value);
    logic [7:0] b;
    b = position[0] ? {SBOX[value], 4'h0} : {4'h0, SBOX[value]};
    return {way1_byte(b, position >> 1), b};
  endfunction

  function automatic logic [SCORE_W-1:0] decay(logic [SCORE_W-1:0] score, logic [EPOCH_W-1:0] stamp,
                                               logic [EPOCH_W-1:0] epoch);
    logic [EPOCH_W-1:0] age;
    age = epoch - stamp;
    if (age >= DECAY_LIMIT) return '0;
    return score >> age;
  endfunction

  function automatic logic [KEY_W-1:0] level_key(logic [127:0] addr, int level);
    case (level)
      0: return addr[127:64];
      1: return {addr[127:72], 8'h0};
      2: return {addr[127:80], 16'h0};
      default: return {addr[127:96], 32'h0};
    endcase
  endfunction

  function automatic int length_class(int length);
    if (length <= 127) return 0;
    if (length <= 511) return 1;
    if (length <= 1023) return 2;
    return 3;
  endfunction

  function automatic int saturate(int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  // Keys that share a bucket, found by meeting in the middle over nibbles
  // 8*group to 8*group+7 of base. Mask bit 0 fixes the way-0 bucket, bit 1 the
  // way-1 bucket. The nibbles outside the group are taken from base, and the
  // ones inside it are overwritten, so two calls give distinct keys only when
  // their bucket pairs differ or their bases differ outside the group. Way 1's
  // extra term reads byte 7 alone, so for a group below it the parities of the
  // two indices keep the relation that the base gives them, and half the bucket
  // pairs have no keys there. count is the size that found grows to.
  function automatic void colliding_keys(logic [63:0] base, int group, logic [63:0] seed0,
                                         logic [63:0] seed1, int mask, int bucket0, int bucket1,
                                         int count, ref logic [63:0] found [$]);
    int table_a [65536];
    logic [15:0] target;
    logic [15:0] fixed_sum;
    logic [63:0] probe;
    int low_position;
    low_position = 8 * group;
    probe = base;
    for (int i = 0; i < 8; i++) probe[4*(low_position+i) +: 4] = 4'h0;
    // fixed part of both sums, each way with its own seed
    fixed_sum = {hash_index(probe, seed1, 1), hash_index(probe, seed0, 0)};
    for (int i = 0; i < 8; i++) begin
      fixed_sum[7:0] ^= nibble_term(low_position + i, seed0[4*(low_position+i) +: 4])[7:0];
      fixed_sum[15:8] ^= nibble_term(low_position + i, seed1[4*(low_position+i) +: 4])[15:8];
    end
    target = {8'(bucket1), 8'(bucket0)} ^ fixed_sum;
    if (mask == 3) begin
      foreach (table_a[i]) table_a[i] = -1;
      for (int a = 0; a < 65536; a++) table_a[half_sum(a, low_position, seed0, seed1)] = a;
      for (int b = 0; b < 65536 && found.size() < count; b++) begin
        logic [15:0] need;
        need = target ^ half_sum(b, low_position + 4, seed0, seed1);
        if (table_a[need] >= 0) begin
          logic [63:0] key;
          key = probe;
          key[4*low_position +: 16] = 16'(table_a[need]);
          key[4*(low_position+4) +: 16] = 16'(b);
          found.push_back(key);
        end
      end
    end else begin
      logic [15:0] keep;
      keep = (mask == 1) ? 16'h00ff : 16'hff00;
      for (int a = 0; a < 65536 && found.size() < count; a++) begin
        logic [15:0] sum_a;
        sum_a = half_sum(a, low_position, seed0, seed1);
        for (int b = 0; b < 65536 && found.size() < count; b++) begin
          if (((sum_a ^ half_sum(b, low_position + 4, seed0, seed1) ^ target) & keep) == 0) begin
            logic [63:0] key;
            key = probe;
            key[4*low_position +: 16] = 16'(a);
            key[4*(low_position+4) +: 16] = 16'(b);
            found.push_back(key);
          end
        end
      end
    end
  endfunction

  function automatic logic [15:0] half_sum(int value, int position, logic [63:0] seed0, logic [63:0] seed1);
    logic [15:0] sum;
    sum = '0;
    for (int i = 0; i < 4; i++) begin
      logic [3:0] nibble;
      nibble = 4'(value >> (4 * i));
      sum[7:0] ^= nibble_term(position + i, nibble ^ seed0[4*(position+i) +: 4])[7:0];
      sum[15:8] ^= nibble_term(position + i, nibble ^ seed1[4*(position+i) +: 4])[15:8];
    end
    return sum;
  endfunction

  class pre_step;
    int level;
    int way;
    int bucket;
    int id;
    bit retry;
    int read_edge;
    logic [KEY_W-1:0] key;
    logic [SCORE_W-1:0] score;
    logic [EPOCH_W-1:0] epoch;
    int slot;
    int action;
    int cancel_edge = NEVER;
    logic [SLOTS-1:0] changed = '0;
    bit done;
    int outcome;
  endclass

  class pre_model;

    // configuration in use and for the next clear
    logic [63:0] seed [LEVELS][WAYS];
    logic [31:0] seed_word_next [SEED_WORDS];
    int epoch_length = 1000000;
    int epoch_length_next = 1000000;
    int weight_base [WEIGHTS] = '{1, 4, 8, 16};
    model_weight_write_t weight_writes [WEIGHTS][$];

    // table and hub state
    model_slot_t sram [LEVELS][WAYS][BUCKETS][SLOTS];
    model_entry_t relocation [LEVELS][RELOC_REGS];
    model_entry_t stash [LEVELS][STASH_ENTRIES];
    model_write_t writes [$];
    model_command_t commands [$];
    pre_step steps [$];
    model_packet_t packets [$];
    int victim_register [LEVELS];
    logic [KEY_W-1:0] last_victim [LEVELS];

    // partition scrub state
    bit scrub_pending [LEVELS][WAYS];
    bit scrub_active [LEVELS][WAYS];
    int scrub_tick [LEVELS][WAYS];
    int scrub_read_edge [LEVELS][WAYS];
    logic [EPOCH_W-1:0] scrub_epoch [LEVELS][WAYS];
    logic [SLOTS-1:0] scrub_overwritten [LEVELS][WAYS];
    int scrub_pointer [LEVELS][WAYS];
    int written_at [LEVELS][WAYS];
    int slot_used_at [LEVELS][WAYS];
    int slot_written [LEVELS][WAYS][BUCKETS][SLOTS];
    model_scrubbed_t scrubbed [$];
    logic [EPOCH_W-1:0] command_epoch;

    // frame and clear state
    bit active;
    int phase;
    int first_edge;
    int stop_commands = NEVER;
    int packet_count;

    // counters
    longint packets_accepted;
    longint hits [LEVELS];
    longint stash_hits [LEVELS];
    longint inserts [LEVELS];
    longint victims [LEVELS];
    longint relocations [LEVELS];
    longint abandoned [LEVELS];
    longint drops [LEVELS];
    bit relocation_counters_exact = 1;

    // scenario statistics, kept only for the bench
    longint stash_overflows [LEVELS];
    longint attempt_drops [LEVELS];
    int registers_peak [LEVELS];

    // check results
    int errors;
    longint checks;
    string message;
    bit trace = $test$plusargs("model_trace");
    int latency_max;
    int last_base [LEVELS];
    longint scored;
    int report_edge = 0;

    function new();
      foreach (seed_word_next[i]) seed_word_next[i] = '0;
      hard_reset();
      apply_configuration();
    endfunction

    function void apply_configuration();
      for (int l = 0; l < LEVELS; l++)
        for (int w = 0; w < WAYS; w++)
          seed[l][w] = {seed_word_next[4*l+2*w+1], seed_word_next[4*l+2*w]};
      epoch_length = (epoch_length_next < MIN_EPOCH_LENGTH) ? MIN_EPOCH_LENGTH : epoch_length_next;
    endfunction

    function void wipe();
      for (int l = 0; l < LEVELS; l++) begin
        for (int w = 0; w < WAYS; w++) begin
          for (int b = 0; b < BUCKETS; b++)
            for (int s = 0; s < SLOTS; s++) begin
              sram[l][w][b][s] = '0;
              slot_written[l][w][b][s] = -1;
            end
          scrub_pending[l][w] = 0;
          scrub_active[l][w] = 0;
          scrub_overwritten[l][w] = '0;
          scrub_pointer[l][w] = 0;
          written_at[l][w] = -1;
          slot_used_at[l][w] = -1;
        end
        for (int i = 0; i < RELOC_REGS; i++) relocation[l][i] = '{default: 0};
        for (int i = 0; i < STASH_ENTRIES; i++) stash[l][i] = '{default: 0};
      end
      writes.delete();
      commands.delete();
      steps.delete();
      scrubbed.delete();
      // Lookup commands carry epoch 0 from the stop of acceptance on, so the first tick after a
      // clear is that of epoch 1, and it scrubs bucket 0
      command_epoch = '0;
    endfunction

    // rst_n: packets in flight are lost, counters and partitions return to reset
    function void hard_reset();
      wipe();
      packets.delete();
      active = 0;
      stop_commands = NEVER;
      command_epoch = '0;
      for (int l = 0; l < LEVELS; l++)
        for (int w = 0; w < WAYS; w++) scrub_pointer[l][w] = 0;
      clear_counters();
      relocation_counters_exact = 1;
    endfunction

    function void clear_counters();
      packets_accepted = 0;
      for (int l = 0; l < LEVELS; l++) begin
        hits[l] = 0;
        stash_hits[l] = 0;
        inserts[l] = 0;
        victims[l] = 0;
        relocations[l] = 0;
        abandoned[l] = 0;
        drops[l] = 0;
        stash_overflows[l] = 0;
        attempt_drops[l] = 0;
        registers_peak[l] = 0;
      end
      relocation_counters_exact = 1;
    endfunction

    // Acceptance stopped for a clear: no relocation command leaves from this edge on
    function void begin_clear(int edge_number);
      if (stop_commands == NEVER) stop_commands = edge_number;
    endfunction

    // First acceptance edge after a clear
    function void end_clear(int edge_number);
      if (relocation_busy()) relocation_counters_exact = 0;
      wipe();
      close_weight_writes();
      apply_configuration();
      stop_commands = NEVER;
      active = 1;
      first_edge = edge_number;
      phase = edge_number % 3;
    endfunction

    function bit relocation_busy();
      if (steps.size() != 0) return 1;
      if (commands.size() != 0) return 1;
      for (int l = 0; l < LEVELS; l++) begin
        for (int i = 0; i < RELOC_REGS; i++) if (relocation[l][i].used) return 1;
        for (int i = 0; i < STASH_ENTRIES; i++) if (stash[l][i].used) return 1;
      end
      return 0;
    endfunction

    function bit idle();
      return packets.size() == 0 && !relocation_busy();
    endfunction

    function int stash_count(int level);
      int count = 0;
      for (int i = 0; i < STASH_ENTRIES; i++) if (stash[level][i].used) count++;
      return count;
    endfunction

    // Stash entries as the design holds them before this edge: an abandoned move that the
    // model files at its report edge takes its entry one edge later
    function int stash_count_before(int level, int edge_number);
      int count = 0;
      for (int i = 0; i < STASH_ENTRIES; i++)
        if (stash[level][i].used && stash[level][i].entered <= edge_number - 2) count++;
      return count;
    endfunction

    // Configuration writes
    function void seed_write(int word, logic [31:0] value);
      seed_word_next[word] = value;
    endfunction

    function void epoch_length_write(int value);
      epoch_length_next = value;
    endfunction

    function void weight_begin(int class_number, int value, int first);
      weight_writes[class_number].push_back('{value: value, first: first, done: NEVER});
    endfunction

    function void weight_end(int class_number, int done);
      for (int i = 0; i < weight_writes[class_number].size(); i++)
        if (weight_writes[class_number][i].done == NEVER) begin
          weight_writes[class_number][i].done = done;
          break;
        end
    endfunction

    function void close_weight_writes();
      for (int c = 0; c < WEIGHTS; c++) begin
        for (int i = 0; i < weight_writes[c].size(); i++) weight_base[c] = weight_writes[c][i].value;
        weight_writes[c].delete();
      end
    endfunction

    // hresetn: every register to its reset value. Packets accepted before acceptance stops keep the
    // weights under which they were accepted, so the reset weights apply from the clear on.
    function void ahb_reset();
      int reset_weights [WEIGHTS] = '{1, 4, 8, 16};
      foreach (seed_word_next[i]) seed_word_next[i] = '0;
      epoch_length_next = EPOCH_LENGTH_RESET;
      for (int c = 0; c < WEIGHTS; c++) weight_begin(c, reset_weights[c], NEVER);
    endfunction

    function void allowed_weights(int accept, int class_number, ref int values [$]);
      int certain;
      int maybe [$];
      certain = weight_base[class_number];
      for (int i = 0; i < weight_writes[class_number].size(); i++) begin
        if (accept >= weight_writes[class_number][i].done) begin
          certain = weight_writes[class_number][i].value;
          maybe.delete();
        end else if (accept >= weight_writes[class_number][i].first) begin
          maybe.push_back(weight_writes[class_number][i].value);
        end
      end
      values.delete();
      values.push_back(certain);
      foreach (maybe[i]) begin
        bit known = 0;
        foreach (values[j]) if (values[j] == maybe[i]) known = 1;
        if (!known) values.push_back(maybe[i]);
      end
    endfunction

    function logic [EPOCH_W-1:0] epoch_of(int accept);
      if (!active || accept < first_edge) return '0;
      return EPOCH_W'((accept - first_edge) / epoch_length);
    endfunction

    // Epochs from the clear to an edge, not wrapped
    function int epoch_count(int edge_number);
      if (!active || edge_number < first_edge) return 0;
      return (edge_number - first_edge) / epoch_length;
    endfunction

    // Score of a stash entry at an epoch count: zero once 16 epochs or more have passed since
    // its stamp, however far its 12-bit age has wrapped
    function logic [SCORE_W-1:0] stash_score(model_entry_t entry, int count);
      return (count - entry.stamp_count >= DECAY_LIMIT) ? '0 : entry.score;
    endfunction

    function int access_of(int edge_number);
      return ((edge_number - phase) % 3 + 3) % 3;
    endfunction

    // Scores sampled at this edge, then every event of the edge
    function void clock(int edge_number, bit ready, bit valid, logic [127:0] addr, logic [15:0] length,
                        bit score_valid, logic [15:0] scores [LEVELS], bit check_outputs);
      if (check_outputs) check_scores(edge_number, score_valid, scores);
      if (!active) return;
      case (access_of(edge_number))
        ACCESS_WRITE: begin
          land_writes(edge_number);
          chances(edge_number);
          decide(edge_number);
        end
        ACCESS_RELOC: begin
          apply_reports(edge_number);
          chances(edge_number);
          reads(edge_number);
        end
        default: epoch_tick(edge_number);
      endcase
      scrub_deadline(edge_number);
      if (ready && valid) accept(edge_number, addr, length);
    endfunction

    function void accept(int edge_number, logic [127:0] addr, logic [15:0] length);
      model_packet_t p;
      p.number = packet_count++;
      p.accept = edge_number;
      p.addr = addr;
      p.length = length;
      p.weight_class = length_class(length);
      p.epoch = epoch_of(edge_number);
      for (int l = 0; l < LEVELS; l++) begin
        p.key[l] = level_key(addr, l);
        for (int w = 0; w < WAYS; w++) p.bucket[l][w] = hash_index(p.key[l], seed[l][w], w);
      end
      p.decided = 0;
      packets.push_back(p);
      packets_accepted++;
    endfunction

    function void check_scores(int edge_number, bit score_valid, logic [15:0] scores [LEVELS]);
      int index = -1;
      foreach (packets[i]) if (packets[i].accept + 10 == edge_number) index = i;
      if (index < 0) begin
        checks++;
        if (score_valid) fail($sformatf("edge %0d: score_valid with no packet due", edge_number));
        else if (scores[0] != 0 || scores[1] != 0 || scores[2] != 0 || scores[3] != 0)
          fail($sformatf("edge %0d: scores %0d %0d %0d %0d while score_valid is low", edge_number,
                         scores[0], scores[1], scores[2], scores[3]));
        return;
      end
      begin
        model_packet_t p;
        int weights [$];
        int chosen = -1;
        p = packets[index];
        checks++;
        scored++;
        if (!score_valid) begin
          fail($sformatf("packet %0d addr %h accepted at edge %0d: no score_valid at edge %0d",
                         p.number, p.addr, p.accept, edge_number));
        end
        allowed_weights(p.accept, p.weight_class, weights);
        foreach (weights[i]) begin
          bit same = 1;
          for (int l = 0; l < LEVELS; l++) if (scores[l] != saturate(p.base[l] + weights[i])) same = 0;
          if (same && chosen < 0) chosen = weights[i];
        end
        if (score_valid && chosen < 0) begin
          string expected = "";
          foreach (weights[i])
            expected = {expected, $sformatf(" {%0d %0d %0d %0d}", saturate(p.base[0] + weights[i]),
                        saturate(p.base[1] + weights[i]), saturate(p.base[2] + weights[i]),
                        saturate(p.base[3] + weights[i]))};
          fail($sformatf("packet %0d addr %h length %0d accepted at edge %0d epoch %0d: scores (p64 p56 p48 p32) expected%s actual {%0d %0d %0d %0d}",
                         p.number, p.addr, p.length, p.accept, p.epoch, expected,
                         scores[0], scores[1], scores[2], scores[3]));
        end
        if (chosen < 0) chosen = weights[0];
        last_base = p.base;
        if (edge_number - p.accept > latency_max) latency_max = edge_number - p.accept;
        foreach (writes[i]) if (writes[i].packet == p.number) writes[i].base = saturate(writes[i].base + chosen);
        packets.delete(index);
      end
    endfunction

    function void fail(string text);
      errors++;
      if (message == "") message = text;
    endfunction

    // Lookup writes in the W slot, ten edges after acceptance
    function void land_writes(int edge_number);
      for (int i = 0; i < writes.size(); i++) begin
        if (writes[i].land != edge_number) continue;
        begin
          model_write_t w = writes[i];
          sram[w.level][w.way][w.bucket][w.slot] = '{valid: 1'b1, key: w.key,
                                                     score: SCORE_W'(w.base), stamp: w.stamp};
          slot_written[w.level][w.way][w.bucket][w.slot] = edge_number;
          mark_written(w.level, w.way, w.bucket, edge_number, SLOTS'(1) << w.slot);
        end
        writes.delete(i);
        i--;
      end
    endfunction

    // Side rows record the changed slots, and the scrub row takes their fields
    function void mark_written(int level, int way, int bucket, int edge_number, logic [SLOTS-1:0] slots);
      foreach (steps[i]) begin
        if (steps[i].done || steps[i].level != level || steps[i].way != way) continue;
        if (steps[i].bucket != bucket || steps[i].read_edge >= edge_number) continue;
        steps[i].changed |= slots;
      end
      if (scrub_active[level][way] && scrub_pointer[level][way] == bucket &&
          scrub_read_edge[level][way] < edge_number)
        scrub_overwritten[level][way] |= slots;
    endfunction

    function bit lookup_writes_at(int level, int way, int edge_number);
      foreach (writes[i])
        if (writes[i].land == edge_number && writes[i].level == level && writes[i].way == way) return 1;
      return 0;
    endfunction

    // A lookup that read the bucket at l holds it for l < t <= l+7
    function bit in_flight(int level, int way, int bucket, int t);
      foreach (packets[i]) begin
        int l = packets[i].accept + 3;
        if (l < t && t <= l + 7 && packets[i].bucket[level][way] == bucket) return 1;
      end
      return 0;
    endfunction

    function bit victim_read_at(int level, int way, int edge_number);
      foreach (commands[i])
        if (commands[i].read_edge == edge_number && commands[i].level == level &&
            commands[i].way == way && !commands[i].retry) return 1;
      return 0;
    endfunction

    // Write chances r+3, r+5, r+6 and r+8, oldest step first, after the scrub. The R edge that
    // captures a scrub read of the W edge before it grants no relocation write, and a step that
    // could have written there still keeps a retry read out of it.
    function void chances(int edge_number);
      for (int l = 0; l < LEVELS; l++) begin
        for (int w = 0; w < WAYS; w++) begin
          bit taken;
          bit capture;
          taken = lookup_writes_at(l, w, edge_number) || victim_read_at(l, w, edge_number);
          capture = scrub_active[l][w] && scrub_read_edge[l][w] == edge_number - 1;
          if (!taken) taken = scrub_access(l, w, edge_number);
          foreach (steps[i]) begin
            pre_step s = steps[i];
            int offset;
            if (s.done || s.level != l || s.way != w) continue;
            offset = edge_number - s.read_edge;
            if (!(offset inside {3, 5, 6, 8})) continue;
            if (s.cancel_edge < edge_number) begin
              finish(s, edge_number, OUTCOME_CANCELLED);
            end else if (s.changed[s.slot]) begin
              finish(s, edge_number, OUTCOME_ABANDONED);
            end else if (in_flight(l, w, s.bucket, edge_number)) begin
              if (offset == 8) finish(s, edge_number, OUTCOME_ABANDONED);
            end else if (taken || capture) begin
              slot_used_at[l][w] = edge_number;
              if (offset == 8) finish(s, edge_number, OUTCOME_ABANDONED);
            end else begin
              taken = 1;
              written_at[l][w] = edge_number;
              slot_used_at[l][w] = edge_number;
              step_write(s, edge_number);
            end
          end
        end
      end
    endfunction

    function void finish(pre_step s, int edge_number, int outcome);
      s.done = 1;
      s.outcome = outcome;
    endfunction

    function void step_write(pre_step s, int edge_number);
      sram[s.level][s.way][s.bucket][s.slot] = '{valid: 1'b1, key: s.key, score: s.score, stamp: s.epoch};
      slot_written[s.level][s.way][s.bucket][s.slot] = edge_number;
      mark_written(s.level, s.way, s.bucket, edge_number, SLOTS'(1) << s.slot);
      finish(s, edge_number, (s.action == ACTION_EMPTY) ? OUTCOME_WRITTEN : OUTCOME_REPLACED);
    endfunction

    // Scrub read or write in a slot that no lookup write and no victim read takes. The write waits
    // for t+5, the last edge at which a relocation step of the old epoch reads.
    function bit scrub_access(int level, int way, int edge_number);
      if (scrub_active[level][way] && edge_number >= scrub_read_edge[level][way] + 3 &&
          edge_number >= scrub_tick[level][way] + 5) begin
        scrub_write(level, way, edge_number);
        return 1;
      end
      if (scrub_pending[level][way] && !scrub_active[level][way]) begin
        scrub_pending[level][way] = 0;
        scrub_active[level][way] = 1;
        scrub_read_edge[level][way] = edge_number;
        scrub_epoch[level][way] = command_epoch;
        scrub_overwritten[level][way] = '0;
        slot_used_at[level][way] = edge_number;
        return 1;
      end
      return 0;
    endfunction

    // Slots that a write changed since the read keep their fields; the others are restamped, or
    // emptied when their decayed score is zero
    function void scrub_write(int level, int way, int edge_number);
      int b = scrub_pointer[level][way];
      logic [SLOTS-1:0] altered = '0;
      for (int i = 0; i < scrubbed.size(); i++)
        if (scrubbed[i].write_edge + 16 < edge_number) begin
          scrubbed.delete(i);
          i--;
        end
      for (int i = 0; i < SLOTS; i++) begin
        model_slot_t slot = sram[level][way][b][i];
        model_slot_t field;
        if (!slot.valid || scrub_overwritten[level][way][i]) continue;
        field = slot;
        field.score = decay(slot.score, slot.stamp, scrub_epoch[level][way]);
        field.stamp = scrub_epoch[level][way];
        if (field.score == 0) field.valid = 1'b0;
        if (field == slot) continue;
        altered[i] = 1'b1;
        scrubbed.push_back('{level: level, way: way, bucket: b, slot: i, write_edge: edge_number, previous: slot});
        sram[level][way][b][i] = field;
        slot_written[level][way][b][i] = edge_number;
      end
      scrub_active[level][way] = 0;
      // a waiting relocation sees only the slots whose field the scrub alters
      mark_written(level, way, b, edge_number, altered);
      written_at[level][way] = edge_number;
      slot_used_at[level][way] = edge_number;
      scrub_pointer[level][way] = (b + 1) % BUCKETS;
    endfunction

    // The compare of a lookup reads the SRAM data of A+3, so a scrub write from A+4 to A+7 is not
    // seen by its decision; only the kept row and so the lookup's own write carry it
    function model_slot_t seen_slot(int level, int way, int bucket, int slot, int accept);
      model_slot_t value = sram[level][way][bucket][slot];
      foreach (scrubbed[i])
        if (scrubbed[i].level == level && scrubbed[i].way == way && scrubbed[i].bucket == bucket &&
            scrubbed[i].slot == slot && scrubbed[i].write_edge inside {[accept + 4 : accept + 7]} &&
            slot_written[level][way][bucket][slot] == scrubbed[i].write_edge)
          value = scrubbed[i].previous;
      return value;
    endfunction

    function void scrub_deadline(int edge_number);
      for (int l = 0; l < LEVELS; l++)
        for (int w = 0; w < WAYS; w++)
          if ((scrub_pending[l][w] || scrub_active[l][w]) && edge_number > scrub_tick[l][w] + 8)
            fail($sformatf("model: scrub of level %0d way %0d not written within eight edges of its tick at %0d",
                           l, w, scrub_tick[l][w]));
    endfunction

    // R slot: victim read, else retry read if neither the scrub nor a waiting write needs it
    function void reads(int edge_number);
      for (int l = 0; l < LEVELS; l++) begin
        for (int w = 0; w < WAYS; w++) begin
          bit used;
          used = (slot_used_at[l][w] == edge_number);
          for (int i = 0; i < commands.size(); i++) begin
            model_command_t c = commands[i];
            if (c.read_edge != edge_number || c.level != l || c.way != w) continue;
            if (c.retry && used) add_report(c, edge_number, OUTCOME_REFUSED);
            else relocation_read(c, edge_number);
            used = 1;
            commands.delete(i);
            i--;
          end
        end
      end
    endfunction

    function void add_report(model_command_t c, int edge_number, int outcome);
      pre_step s = new();
      s.level = c.level;
      s.way = c.way;
      s.bucket = c.bucket;
      s.id = c.id;
      s.retry = c.retry;
      s.read_edge = edge_number;
      s.done = 1;
      s.outcome = outcome;
      steps.push_back(s);
    endfunction

    function void relocation_read(model_command_t c, int edge_number);
      pre_step s = new();
      int lowest = -1;
      logic [SCORE_W-1:0] lowest_score;
      s.level = c.level;
      s.way = c.way;
      s.bucket = c.bucket;
      s.id = c.id;
      s.retry = c.retry;
      s.read_edge = edge_number;
      s.cancel_edge = c.cancel_edge;
      s.key = c.key;
      s.epoch = c.epoch;
      s.score = decay(c.score, c.stamp, c.epoch);
      s.slot = -1;
      for (int i = 0; i < SLOTS; i++)
        if (!sram[c.level][c.way][c.bucket][i].valid && s.slot < 0) s.slot = i;
      if (s.slot >= 0) begin
        s.action = ACTION_EMPTY;
      end else begin
        for (int i = 0; i < SLOTS; i++) begin
          model_slot_t slot = sram[c.level][c.way][c.bucket][i];
          logic [SCORE_W-1:0] d = decay(slot.score, slot.stamp, c.epoch);
          if (lowest < 0 || d < lowest_score) begin
            lowest = i;
            lowest_score = d;
          end
        end
        s.slot = lowest;
        if (s.score > lowest_score) s.action = ACTION_REPLACE;
        else begin
          s.action = ACTION_DROP;
          s.done = 1;
          s.outcome = OUTCOME_DROPPED;
        end
      end
      steps.push_back(s);
    endfunction

    // A partition takes the tick at the L edge whose lookup command, that of the frame three edges
    // earlier, first carries the new epoch
    function void epoch_tick(int edge_number);
      logic [EPOCH_W-1:0] e = epoch_of(edge_number - 3);
      if (e != command_epoch)
        for (int l = 0; l < LEVELS; l++)
          for (int w = 0; w < WAYS; w++) begin
            scrub_pending[l][w] = 1;
            scrub_tick[l][w] = edge_number;
          end
      command_epoch = e;
    endfunction

    // Reports reach the hub at r+12
    function void apply_reports(int edge_number);
      report_edge = edge_number;
      for (int i = 0; i < steps.size(); i++) begin
        pre_step s = steps[i];
        if (s.read_edge + 12 > edge_number) continue;
        if (!s.done) fail($sformatf("model: step of level %0d way %0d still open at its report", s.level, s.way));
        report(s);
        steps.delete(i);
        i--;
      end
    endfunction

    function void count_move(int level, int outcome);
      if (outcome == OUTCOME_WRITTEN || outcome == OUTCOME_REPLACED) relocations[level]++;
      if (outcome == OUTCOME_REPLACED) drops[level]++;
    endfunction

    function void report(pre_step s);
      int l = s.level;
      if (s.id < STASH_ID_BASE) begin
        model_entry_t e = relocation[l][s.id];
        relocation[l][s.id].used = 0;
        // a stale or cancelling entry is freed whatever the report says, and counts only a move
        if (e.cancelling) begin
          count_move(l, s.outcome);
          return;
        end
        case (s.outcome)
          OUTCOME_WRITTEN: relocations[l]++;
          OUTCOME_REPLACED: begin relocations[l]++; drops[l]++; end
          OUTCOME_DROPPED: drops[l]++;
          OUTCOME_ABANDONED: begin
            int free = -1;
            abandoned[l]++;
            for (int i = 0; i < STASH_ENTRIES; i++) if (!stash[l][i].used && free < 0) free = i;
            if (free < 0) begin
              if (trace) $display("model: level %0d stash full, victim %h dropped", l, e.key);
              drops[l]++;
              stash_overflows[l]++;
            end
            else begin
              stash[l][free] = e;
              stash[l][free].used = 1;
              stash[l][free].attempts = 1;
              stash[l][free].entered = report_edge;
              stash[l][free].retry_out = 0;
              stash[l][free].cancelling = 0;
            end
          end
          default: ;
        endcase
      end else begin
        int i = s.id - STASH_ID_BASE;
        stash[l][i].retry_out = 0;
        if (stash[l][i].cancelling) begin
          count_move(l, s.outcome);
          stash[l][i].used = 0;
          return;
        end
        case (s.outcome)
          OUTCOME_WRITTEN: begin relocations[l]++; stash[l][i].used = 0; end
          OUTCOME_REPLACED: begin relocations[l]++; drops[l]++; stash[l][i].used = 0; end
          OUTCOME_DROPPED: begin drops[l]++; stash[l][i].used = 0; end
          OUTCOME_ABANDONED: begin
            abandoned[l]++;
            stash[l][i].attempts++;
            if (stash[l][i].attempts >= MAX_ATTEMPTS) begin
              if (trace) $display("model: level %0d stash entry %0d dropped after %0d attempts", l, i, MAX_ATTEMPTS);
              drops[l]++;
              attempt_drops[l]++;
              stash[l][i].used = 0;
            end
          end
          OUTCOME_CANCELLED: stash[l][i].used = 0;
          default: ;
        endcase
      end
    endfunction

    // Decision of the packet accepted seven edges ago, then the frame's relocation command
    function void decide(int edge_number);
      int index = -1;
      foreach (packets[i]) if (packets[i].accept + 7 == edge_number) index = i;
      for (int l = 0; l < LEVELS; l++) victim_register[l] = -1;
      if (index >= 0) begin
        for (int l = 0; l < LEVELS; l++) decide_level(index, l, edge_number);
        packets[index].decided = 1;
      end
      for (int l = 0; l < LEVELS; l++) frame_command(l, edge_number);
    endfunction

    function void decide_level(int index, int l, int edge_number);
      model_packet_t p = packets[index];
      logic [KEY_W-1:0] key = p.key[l];
      logic [EPOCH_W-1:0] e = p.epoch;
      int hit_way = -1;
      int hit_slot = -1;
      int found = -1;
      bit in_stash = 0;
      int base;
      for (int w = WAYS - 1; w >= 0; w--)
        for (int s = 0; s < SLOTS; s++) begin
          model_slot_t slot = seen_slot(l, w, p.bucket[l][w], s, p.accept);
          if (slot.valid && slot.key == key) begin
            if (hit_way >= 0) fail($sformatf("model: key %h of level %0d in both ways", key, l));
            hit_way = w;
            hit_slot = s;
          end
        end
      if (hit_way >= 0) begin
        model_slot_t slot = seen_slot(l, hit_way, p.bucket[l][hit_way], hit_slot, p.accept);
        base = decay(slot.score, slot.stamp, e);
        hits[l]++;
        queue_write(p, l, hit_way, hit_slot, base, edge_number);
        packets[index].base[l] = base;
        return;
      end
      for (int i = 0; i < RELOC_REGS && found < 0; i++)
        if (relocation[l][i].used && !relocation[l][i].cancelling && relocation[l][i].key == key) found = i;
      for (int i = 0; i < STASH_ENTRIES && found < 0; i++)
        if (stash[l][i].used && !stash[l][i].cancelling && stash[l][i].key == key) begin
          found = i;
          in_stash = 1;
        end
      if (found >= 0) begin
        model_entry_t entry = in_stash ? stash[l][found] : relocation[l][found];
        if (in_stash) entry.score = stash_score(entry, epoch_count(p.accept));
        base = decay(entry.score, entry.stamp, e);
        stash_hits[l]++;
        if (in_stash && !entry.retry_out) begin
          stash[l][found].used = 0;
        end else begin
          int id = in_stash ? STASH_ID_BASE + found : found;
          if (in_stash) stash[l][found].cancelling = 1;
          else relocation[l][found].cancelling = 1;
          cancel(l, entry.way, id, edge_number + 2);
        end
      end else begin
        base = 0;
        inserts[l]++;
      end
      packets[index].base[l] = base;
      insert(p, l, base, edge_number);
    endfunction

    // A cancel counts from its capture, also for a victim whose read is still to come
    function void cancel(int level, int way, int id, int arrival);
      foreach (commands[i])
        if (commands[i].level == level && commands[i].way == way && commands[i].id == id &&
            commands[i].cancel_edge == NEVER)
          commands[i].cancel_edge = arrival;
      foreach (steps[i])
        if (!steps[i].done && steps[i].level == level && steps[i].way == way && steps[i].id == id &&
            steps[i].cancel_edge == NEVER)
          steps[i].cancel_edge = arrival;
    endfunction

    function void queue_write(model_packet_t p, int l, int way, int slot, int base, int edge_number);
      model_write_t w;
      w.land = p.accept + 10;
      w.packet = p.number;
      w.level = l;
      w.way = way;
      w.bucket = p.bucket[l][way];
      w.slot = slot;
      w.key = p.key[l];
      w.base = base;
      w.stamp = p.epoch;
      writes.push_back(w);
    endfunction

    function void insert(model_packet_t p, int l, int base, int edge_number);
      int lowest_slot [WAYS];
      int lowest_score [WAYS];
      int way;
      for (int w = 0; w < WAYS; w++) begin
        int b = p.bucket[l][w];
        for (int s = 0; s < SLOTS; s++)
          if (!seen_slot(l, w, b, s, p.accept).valid) begin
            queue_write(p, l, w, s, base, edge_number);
            return;
          end
      end
      for (int w = 0; w < WAYS; w++) begin
        int b = p.bucket[l][w];
        lowest_slot[w] = -1;
        for (int s = 0; s < SLOTS; s++) begin
          model_slot_t slot = seen_slot(l, w, b, s, p.accept);
          int d = decay(slot.score, slot.stamp, p.epoch);
          if (lowest_slot[w] < 0 || d < lowest_score[w]) begin
            lowest_slot[w] = s;
            lowest_score[w] = d;
          end
        end
      end
      way = (lowest_score[1] < lowest_score[0]) ? 1 : 0;
      begin
        model_slot_t old = seen_slot(l, way, p.bucket[l][way], lowest_slot[way], p.accept);
        int free = -1;
        for (int i = 0; i < RELOC_REGS && free < 0; i++) if (!relocation[l][i].used) free = i;
        victims[l]++;
        if (free < 0) fail($sformatf("model: no free relocation register at level %0d", l));
        else begin
          // another entry with the victim's key is a written move whose report is still on its way: stale
          for (int i = 0; i < RELOC_REGS; i++)
            if (relocation[l][i].used && !relocation[l][i].cancelling && relocation[l][i].key == old.key)
              relocation[l][i].cancelling = 1;
          for (int i = 0; i < STASH_ENTRIES; i++)
            if (stash[l][i].used && !stash[l][i].cancelling && stash[l][i].key == old.key) begin
              if (stash[l][i].retry_out) stash[l][i].cancelling = 1;
              else stash[l][i].used = 0;
            end
          relocation[l][free] = '{used: 1, cancelling: 0, retry_out: 0, attempts: 0, key: old.key,
                                  score: SCORE_W'(lowest_score[way]), stamp: p.epoch,
                                  stamp_count: epoch_count(p.accept), way: 1 - way,
                                  bucket: hash_index(old.key, seed[l][1-way], 1 - way), entered: 0};
          victim_register[l] = free;
          last_victim[l] = old.key;
          begin
            int busy = 0;
            for (int i = 0; i < RELOC_REGS; i++) busy += relocation[l][i].used;
            if (busy > registers_peak[l]) registers_peak[l] = busy;
          end
        end
      end
      queue_write(p, l, way, lowest_slot[way], base, edge_number);
    endfunction

    // One relocation command a frame and level: the victim, else a retry of the lowest idle stash entry
    function void frame_command(int l, int edge_number);
      model_command_t c;
      if (edge_number + 2 >= stop_commands) return;
      c.read_edge = edge_number + 4;
      c.cancel_edge = NEVER;
      c.level = l;
      c.epoch = epoch_of(edge_number - 7);
      if (victim_register[l] >= 0) begin
        model_entry_t e = relocation[l][victim_register[l]];
        c.way = e.way;
        c.bucket = e.bucket;
        c.id = victim_register[l];
        c.retry = 0;
        c.key = e.key;
        c.score = e.score;
        c.stamp = e.stamp;
        commands.push_back(c);
        return;
      end
      for (int i = 0; i < STASH_ENTRIES; i++) begin
        if (!stash[l][i].used || stash[l][i].retry_out || stash[l][i].cancelling) continue;
        stash[l][i].retry_out = 1;
        c.way = stash[l][i].way;
        c.bucket = stash[l][i].bucket;
        c.id = STASH_ID_BASE + i;
        c.retry = 1;
        c.key = stash[l][i].key;
        c.score = stash_score(stash[l][i], epoch_count(edge_number - 7));
        c.stamp = stash[l][i].stamp;
        commands.push_back(c);
        return;
      end
    endfunction

  endclass

endpackage
