// Controller of one level: the command and result registers of its two
// partitions, the decision at A+7, the six relocation registers and the stash.
// Matches against the held entries and the previous decision are prepared at
// A+5 and A+6, so the decision cycle only corrects the partitions' results,
// picks the slot and adds the weight. Edges are named by phase: 1 lookup
// command and decision, 2 write command and report, 0 relocation command.
module pre_level_ctrl
  import pre_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [1:0]                     phase,
  input  logic                           clear_command,
  input  logic                           relocation_enable,

  input  logic                           lookup_valid,
  input  logic [KEY_W-1:0]               lookup_key,
  input  logic [WAYS-1:0][BUCKET_W-1:0]  lookup_bucket,
  input  logic [EPOCH_W-1:0]             lookup_epoch,
  input  logic                           stage_valid,
  input  logic [KEY_W-1:0]               stage_key,
  input  logic [WAYS-1:0][BUCKET_W-1:0]  stage_bucket,
  input  logic [SCORE_W-1:0]             stage_weight,
  input  logic [EPOCH_W-1:0]             stage_epoch,
  input  logic [WAYS-1:0][KEY_W-1:0]     seed,

  output logic [WAYS-1:0][CMD_W-1:0]     cmd_data,
  input  logic [WAYS-1:0][RES_W-1:0]     res_data,

  output logic                           decision_valid,
  output logic [SCORE_W-1:0]             decision_score,
  output logic [7:0][1:0]                increment,
  output logic [2:0]                     stash_count
);

  localparam int ENTRIES = RELOC_REGS + STASH_ENTRIES;
  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int ATTEMPT_W = $clog2(MAX_ATTEMPTS + 1);

  // Counter positions, as in the register map
  localparam int COUNT_HITS = 0;
  localparam int COUNT_STASH_HITS = 1;
  localparam int COUNT_INSERTS = 2;
  localparam int COUNT_VICTIMS = 3;
  localparam int COUNT_RELOCATIONS = 4;
  localparam int COUNT_ABANDONED = 5;
  localparam int COUNT_DROPS = 6;
  localparam int COUNT_PARITY = 7;

  function automatic logic [SCORE_W-1:0] decay(input logic [SCORE_W-1:0] score,
                                               input logic [EPOCH_W-1:0] stamp,
                                               input logic [EPOCH_W-1:0] epoch);
    logic [EPOCH_W-1:0] age;
    age = epoch - stamp;
    if (age >= EPOCH_W'(DECAY_LIMIT)) begin
      return '0;
    end
    return score >> age[3:0];
  endfunction

  function automatic logic [SCORE_W-1:0] add_weight(input logic [SCORE_W-1:0] score,
                                                    input logic [SCORE_W-1:0] weight);
    logic [SCORE_W:0] sum;
    sum = {1'b0, score} + {1'b0, weight};
    return sum[SCORE_W] ? '1 : sum[SCORE_W-1:0];
  endfunction

  function automatic logic [SLOT_IDX_W-1:0] first_slot(input logic [SLOTS-1:0] mask);
    logic [SLOT_IDX_W-1:0] slot;
    slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (mask[s]) slot = SLOT_IDX_W'(s);
    end
    return slot;
  endfunction

  function automatic logic [ID_W-1:0] entry_id(input int entry);
    return (entry < RELOC_REGS) ? ID_W'(entry) : ID_W'(STASH_ID_BASE + entry - RELOC_REGS);
  endfunction

  // Held entries: relocation registers 0 to 5, then the stash
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_running;
  logic [ENTRIES-1:0] entry_cancel;
  logic [ENTRIES-1:0] entry_way;
  logic [KEY_W-1:0] entry_key [ENTRIES];
  logic [SCORE_W-1:0] entry_score [ENTRIES];
  logic [EPOCH_W-1:0] entry_stamp [ENTRIES];
  logic [BUCKET_W-1:0] entry_bucket [ENTRIES];
  logic [ATTEMPT_W-1:0] entry_attempts [ENTRIES];

  // Partition results, registered every edge
  res_t result [WAYS];

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (!rst_n) begin
        result[w] <= '0;
      end else begin
        result[w] <= res_t'(res_data[w]);
      end
    end
  end

  // Decision register; it is also the previous decision of the next packet
  logic dec_valid;
  logic dec_way;
  logic [BUCKET_W-1:0] dec_bucket;
  logic [SLOT_IDX_W-1:0] dec_slot;
  logic dec_write_key;
  logic [KEY_W-1:0] dec_key;
  logic [SCORE_W-1:0] dec_score;
  logic [EPOCH_W-1:0] dec_epoch;
  logic dec_victim;
  logic [ENTRY_W-1:0] dec_victim_entry;
  logic dec_victim_way;
  logic [KEY_W-1:0] dec_victim_key;
  logic [SCORE_W-1:0] dec_victim_score;
  logic dec_cancel;
  logic dec_cancel_way;
  logic [ID_W-1:0] dec_cancel_id;

  // Precomputed at A+6
  logic [WAYS-1:0] pre_prev_bucket;
  logic pre_prev_key;
  logic [SCORE_W-1:0] pre_prev_decayed;
  logic [SCORE_W-1:0] pre_prev_new;
  logic [ENTRIES-1:0] pre_match;
  logic [SCORE_W-1:0] pre_stash_new;

  // Key matches are taken at A+5, a cycle ahead of the decay and add. The
  // report applied at that same edge can free an entry or move a register to
  // the stash, so the matches are brought up to date at A+6. The previous
  // packet's victim is written to its register at that edge too, so it is
  // matched from the decision register.
  logic [ENTRIES-1:0] match_early;
  logic moved;
  logic [ENTRY_W-1:0] moved_from;
  logic [ENTRY_W-1:0] moved_to;
  logic [ENTRIES-1:0] match;
  logic [SCORE_W-1:0] match_score;
  logic [EPOCH_W-1:0] match_stamp;
  logic [SCORE_W-1:0] prev_decayed;

  // A victim's key held by another entry can only be a move that has been
  // written and not yet reported, since the key was just found in a bucket.
  // That entry is stale: it is no longer matched, and its report frees it.
  logic [ENTRIES-1:0] stale;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      stale[e] = dec_victim && dec_victim_entry != ENTRY_W'(e) && entry_key[e] == dec_victim_key;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_early <= '0;
    end else if (phase == 2'd2) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (dec_victim && dec_victim_entry == ENTRY_W'(e)) begin
          match_early[e] <= dec_victim_key == stage_key;
        end else begin
          match_early[e] <= entry_valid[e] && !entry_cancel[e] && !stale[e] && entry_key[e] == stage_key;
        end
      end
    end
  end

  always_comb begin
    match_score = '0;
    match_stamp = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = match_early[e] && entry_valid[e];
      match_score |= match_early[e] ? entry_score[e] : '0;
      match_stamp |= match_early[e] ? entry_stamp[e] : '0;
    end
    if (moved && match_early[moved_from]) begin
      match[moved_to] = 1'b1;
    end
  end

  // The previous decision is decayed at A+5 and the weight added at A+6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_decayed <= '0;
    end else if (phase == 2'd2) begin
      prev_decayed <= decay(dec_score, dec_epoch, stage_epoch);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pre_prev_bucket <= '0;
      pre_prev_key <= 1'b0;
      pre_prev_decayed <= '0;
      pre_prev_new <= '0;
      pre_match <= '0;
      pre_stash_new <= '0;
    end else if (phase == 2'd0) begin
      for (int w = 0; w < WAYS; w++) begin
        pre_prev_bucket[w] <= dec_valid && dec_way == 1'(w) && dec_bucket == stage_bucket[w];
      end
      pre_prev_key <= dec_key == stage_key;
      pre_prev_decayed <= prev_decayed;
      pre_prev_new <= add_weight(prev_decayed, stage_weight);
      pre_match <= match;
      pre_stash_new <= add_weight(decay(match_score, match_stamp, stage_epoch), stage_weight);
    end
  end

  // Results corrected for the previous decision. At most one way is corrected,
  // and its lowest entry is then the previous slot, the reported lowest or the
  // reported second. Every score compare is made for both ways straight from
  // registers, so only small picks follow them.
  function automatic logic ranks_first(input logic [SCORE_W-1:0] score, input logic [SLOT_IDX_W-1:0] slot,
                                       input logic entry_valid_bit, input logic [SCORE_W-1:0] entry_score_value,
                                       input logic [SLOT_IDX_W-1:0] entry_slot);
    return !entry_valid_bit || score < entry_score_value
        || (score == entry_score_value && slot < entry_slot);
  endfunction

  logic [WAYS-1:0] hit;
  logic [SLOT_IDX_W-1:0] hit_slot [WAYS];
  logic [SCORE_W-1:0] hit_new [WAYS];
  logic [SLOTS-1:0] empty [WAYS];
  candidate_t lowest [WAYS];
  candidate_t previous;
  logic [WAYS-1:0] second_next;
  logic [WAYS-1:0] previous_first;
  logic way1_lower;
  logic way1_lower_than_corrected;
  logic corrected_lower_than_way0;
  logic victim_way;

  assign previous = '{valid: 1'b1, slot: dec_slot, score: pre_prev_decayed, key: dec_key};

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      second_next[w] = result[w].lowest.valid && result[w].lowest.slot == dec_slot;
      previous_first[w] = second_next[w]
          ? ranks_first(pre_prev_decayed, dec_slot, result[w].second.valid, result[w].second.score,
                        result[w].second.slot)
          : ranks_first(pre_prev_decayed, dec_slot, result[w].lowest.valid, result[w].lowest.score,
                        result[w].lowest.slot);
    end
  end

  // Victim way: way 1 only when its lowest decayed score is strictly lower
  always_comb begin
    way1_lower = result[1].lowest.score < result[0].lowest.score;

    if (previous_first[0]) begin
      way1_lower_than_corrected = result[1].lowest.score < pre_prev_decayed;
    end else if (second_next[0]) begin
      way1_lower_than_corrected = result[1].lowest.score < result[0].second.score;
    end else begin
      way1_lower_than_corrected = way1_lower;
    end

    if (previous_first[1]) begin
      corrected_lower_than_way0 = pre_prev_decayed < result[0].lowest.score;
    end else if (second_next[1]) begin
      corrected_lower_than_way0 = result[1].second.score < result[0].lowest.score;
    end else begin
      corrected_lower_than_way0 = way1_lower;
    end

    if (pre_prev_bucket[0]) begin
      victim_way = way1_lower_than_corrected;
    end else if (pre_prev_bucket[1]) begin
      victim_way = corrected_lower_than_way0;
    end else begin
      victim_way = way1_lower;
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (pre_prev_bucket[w] && pre_prev_key) begin
        hit[w] = 1'b1;
        hit_slot[w] = dec_slot;
        hit_new[w] = pre_prev_new;
      end else begin
        hit[w] = result[w].hit && !(pre_prev_bucket[w] && result[w].hit_slot == dec_slot);
        hit_slot[w] = result[w].hit_slot;
        hit_new[w] = add_weight(result[w].hit_score, stage_weight);
      end
      if (pre_prev_bucket[w]) begin
        empty[w] = result[w].empty & ~(SLOTS'(1) << dec_slot);
        if (previous_first[w]) begin
          lowest[w] = previous;
        end else if (second_next[w]) begin
          lowest[w] = result[w].second;
        end else begin
          lowest[w] = result[w].lowest;
        end
      end else begin
        empty[w] = result[w].empty;
        lowest[w] = result[w].lowest;
      end
    end
  end

  // Decision
  logic stash_hit;
  logic [ENTRY_W-1:0] stash_entry;
  logic insert_issue;
  logic victim_needed;
  logic [SCORE_W-1:0] new_score;
  logic write_way;
  logic [SLOT_IDX_W-1:0] write_slot;
  logic register_free;
  logic [ENTRY_W-1:0] free_register;

  always_comb begin
    stash_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (pre_match[e]) stash_entry = ENTRY_W'(e);
    end
    register_free = 1'b0;
    free_register = '0;
    for (int e = RELOC_REGS - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        register_free = 1'b1;
        free_register = ENTRY_W'(e);
      end
    end
  end

  assign stash_hit = |pre_match;

  // Inserts are issued here alone, so that a hold of inserts can be added to this term
  assign insert_issue = !hit[0] && !hit[1];

  assign victim_needed = insert_issue && !(|empty[0]) && !(|empty[1]);

  always_comb begin
    if (hit[0]) begin
      write_way = 1'b0;
      write_slot = hit_slot[0];
      new_score = hit_new[0];
    end else if (hit[1]) begin
      write_way = 1'b1;
      write_slot = hit_slot[1];
      new_score = hit_new[1];
    end else begin
      new_score = stash_hit ? pre_stash_new : stage_weight;
      if (|empty[0]) begin
        write_way = 1'b0;
        write_slot = first_slot(empty[0]);
      end else if (|empty[1]) begin
        write_way = 1'b1;
        write_slot = first_slot(empty[1]);
      end else begin
        write_way = victim_way;
        write_slot = lowest[victim_way].slot;
      end
    end
  end

  logic decide;
  logic take_stash;
  logic take_victim;

  assign decide = phase == 2'd1 && stage_valid;
  assign take_stash = decide && insert_issue && stash_hit;
  assign take_victim = decide && victim_needed;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_command) begin
      dec_valid <= 1'b0;
      dec_way <= 1'b0;
      dec_bucket <= '0;
      dec_slot <= '0;
      dec_write_key <= 1'b0;
      dec_key <= '0;
      dec_score <= '0;
      dec_epoch <= '0;
      dec_victim <= 1'b0;
      dec_victim_entry <= '0;
      dec_victim_way <= 1'b0;
      dec_victim_key <= '0;
      dec_victim_score <= '0;
      dec_cancel <= 1'b0;
      dec_cancel_way <= 1'b0;
      dec_cancel_id <= '0;
    end else if (phase == 2'd1) begin
      dec_valid <= stage_valid;
      dec_way <= write_way;
      dec_bucket <= stage_bucket[write_way];
      dec_slot <= write_slot;
      dec_write_key <= insert_issue;
      dec_key <= stage_key;
      dec_score <= new_score;
      dec_epoch <= stage_epoch;
      dec_victim <= take_victim && register_free;
      dec_victim_entry <= free_register;
      dec_victim_way <= !victim_way;
      dec_victim_key <= lowest[victim_way].key;
      dec_victim_score <= lowest[victim_way].score;
      dec_cancel <= take_stash && entry_running[stash_entry];
      dec_cancel_way <= entry_way[stash_entry];
      dec_cancel_id <= entry_id(int'(stash_entry));
    end
  end

  assign decision_valid = dec_valid;
  assign decision_score = dec_score;

  // Sibling bucket of this frame's victim
  logic [BUCKET_W-1:0] victim_bucket;

  pre_hash u_relocation_hash (
    .key(dec_victim_key),
    .seed(seed[dec_victim_way]),
    .way(dec_victim_way),
    .index(victim_bucket)
  );

  // Relocation command: this frame's victim, else a retry of the lowest idle
  // stash entry. The retry is picked with the decision at A+7, from the entries
  // that the decision leaves idle, and sent at A+9.
  logic retry_ready;
  logic [ENTRY_W-1:0] retry_entry;
  logic pick_ready;
  logic [ENTRY_W-1:0] pick_entry;
  logic relocation_issue;
  logic relocation_retry;
  logic [ENTRY_W-1:0] relocation_entry;

  always_comb begin
    pick_ready = 1'b0;
    pick_entry = '0;
    for (int e = ENTRIES - 1; e >= RELOC_REGS; e--) begin
      if (entry_valid[e] && !entry_running[e] && !(take_stash && stash_entry == ENTRY_W'(e))) begin
        pick_ready = 1'b1;
        pick_entry = ENTRY_W'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear_command) begin
      retry_ready <= 1'b0;
      retry_entry <= '0;
    end else if (phase == 2'd1) begin
      retry_ready <= pick_ready;
      retry_entry <= pick_entry;
    end
  end

  assign relocation_issue = phase == 2'd0 && relocation_enable && (dec_victim || retry_ready);
  assign relocation_retry = !dec_victim;
  assign relocation_entry = dec_victim ? dec_victim_entry : retry_entry;

  // Reports, applied in the cycle after the result register takes them
  logic report_valid;
  logic [ID_W-1:0] report_id;
  logic [2:0] report_outcome;
  logic report_known;
  logic [ENTRY_W-1:0] report_entry;
  logic stash_free;
  logic [ENTRY_W-1:0] free_stash;

  always_comb begin
    report_valid = 1'b0;
    report_id = '0;
    report_outcome = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (result[w].kind == RES_REPORT) begin
        report_valid = phase == 2'd2;
        report_id = result[w].report_id;
        report_outcome = result[w].outcome;
      end
    end
    if (report_id >= ID_W'(STASH_ID_BASE)) begin
      report_known = report_id < ID_W'(STASH_ID_BASE + STASH_ENTRIES);
      report_entry = ENTRY_W'(report_id - ID_W'(STASH_ID_BASE) + ID_W'(RELOC_REGS));
    end else begin
      report_known = report_id < ID_W'(RELOC_REGS);
      report_entry = ENTRY_W'(report_id);
    end
    stash_free = 1'b0;
    free_stash = '0;
    for (int e = ENTRIES - 1; e >= RELOC_REGS; e--) begin
      if (!entry_valid[e]) begin
        stash_free = 1'b1;
        free_stash = ENTRY_W'(e);
      end
    end
  end

  logic apply_report;
  logic report_stash;
  logic report_to_stash;

  // Stash ageing. A stash entry keeps the score and 12-bit stamp of its decision, and
  // the age of a stamp is taken modulo 4,096 epochs, so an entry that waited that long
  // would decay as if it were new. Its score is therefore cleared at every edge at which
  // its age against the epoch of the decisions is 16 epochs or more: that epoch steps by
  // one at a time and stays at each value for at least 15 edges, so every entry is cleared
  // once its age reaches 16 and long before it can wrap. A cleared score decays to zero
  // at any age, for stash hits and retries alike. A relocation register holds its entry
  // only until the report of its command, and a clear empties both.
  logic [ENTRIES-1:0] expired;

  always_comb begin
    expired = '0;
    for (int e = RELOC_REGS; e < ENTRIES; e++) begin
      logic [EPOCH_W-1:0] age;
      age = stage_epoch - entry_stamp[e];
      expired[e] = age >= EPOCH_W'(DECAY_LIMIT);
    end
  end

  assign apply_report = report_valid && report_known && entry_valid[report_entry];
  assign report_stash = report_entry >= ENTRY_W'(RELOC_REGS);
  assign report_to_stash = apply_report && !entry_cancel[report_entry] && !stale[report_entry] && !report_stash && stash_free
      && (report_outcome == OUTCOME_ABANDONED || report_outcome == OUTCOME_REFUSED);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved <= 1'b0;
      moved_from <= '0;
      moved_to <= '0;
    end else if (phase == 2'd2) begin
      moved <= report_to_stash;
      moved_from <= report_entry;
      moved_to <= free_stash;
    end
  end

  // Entry updates; decisions, reports and commands fall on different edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_running <= '0;
      entry_cancel <= '0;
      entry_way <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_key[e] <= '0;
        entry_score[e] <= '0;
        entry_stamp[e] <= '0;
        entry_bucket[e] <= '0;
        entry_attempts[e] <= '0;
      end
    end else if (clear_command) begin
      entry_valid <= '0;
      entry_running <= '0;
      entry_cancel <= '0;
    end else begin
      // Aged stash scores first, so that an entry written at this edge keeps its new score
      for (int e = RELOC_REGS; e < ENTRIES; e++) begin
        if (expired[e]) begin
          entry_score[e] <= '0;
        end
      end

      if (take_stash) begin
        if (entry_running[stash_entry]) begin
          entry_cancel[stash_entry] <= 1'b1;
        end else begin
          entry_valid[stash_entry] <= 1'b0;
        end
      end

      // The victim takes its register at A+8, with the sibling bucket
      if (phase == 2'd2) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (stale[e] && entry_valid[e] && !entry_cancel[e]) begin
            if (entry_running[e]) begin
              entry_cancel[e] <= 1'b1;
            end else begin
              entry_valid[e] <= 1'b0;
            end
          end
        end
      end

      if (phase == 2'd2 && dec_victim) begin
        entry_valid[dec_victim_entry] <= 1'b1;
        entry_running[dec_victim_entry] <= 1'b1;
        entry_cancel[dec_victim_entry] <= 1'b0;
        entry_way[dec_victim_entry] <= dec_victim_way;
        entry_key[dec_victim_entry] <= dec_victim_key;
        entry_score[dec_victim_entry] <= dec_victim_score;
        entry_stamp[dec_victim_entry] <= dec_epoch;
        entry_bucket[dec_victim_entry] <= victim_bucket;
        entry_attempts[dec_victim_entry] <= '0;
      end

      if (relocation_issue && relocation_retry) begin
        entry_running[retry_entry] <= 1'b1;
      end

      // An abandoned register reaches the stash one edge after its report
      if (phase == 2'd0 && moved) begin
        entry_valid[moved_to] <= 1'b1;
        entry_running[moved_to] <= 1'b0;
        entry_cancel[moved_to] <= 1'b0;
        entry_way[moved_to] <= entry_way[moved_from];
        entry_key[moved_to] <= entry_key[moved_from];
        entry_score[moved_to] <= entry_score[moved_from];
        entry_stamp[moved_to] <= entry_stamp[moved_from];
        entry_bucket[moved_to] <= entry_bucket[moved_from];
        entry_attempts[moved_to] <= ATTEMPT_W'(1);
      end

      if (apply_report) begin
        if (entry_cancel[report_entry] || stale[report_entry]) begin
          entry_valid[report_entry] <= 1'b0;
          entry_cancel[report_entry] <= 1'b0;
        end else begin
          case (report_outcome)
            OUTCOME_ABANDONED, OUTCOME_REFUSED: begin
              if (report_stash) begin
                entry_running[report_entry] <= 1'b0;
                if (report_outcome == OUTCOME_ABANDONED) begin
                  entry_attempts[report_entry] <= entry_attempts[report_entry] + 1'b1;
                  if (entry_attempts[report_entry] >= ATTEMPT_W'(MAX_ATTEMPTS - 1)) begin
                    entry_valid[report_entry] <= 1'b0;
                  end
                end
              end else begin
                entry_valid[report_entry] <= 1'b0;
              end
            end
            default: begin
              entry_valid[report_entry] <= 1'b0;
              entry_running[report_entry] <= 1'b0;
            end
          endcase
        end
      end
    end
  end

  // Command words; the partition captures each one edge later. Both ways take
  // one shared register, and only valid, bucket and cancel are their own.
  cmd_t lookup_command;
  cmd_t write_command;
  cmd_t relocation_command;
  cmd_t command;
  logic [WAYS-1:0] lookup_valid_way;
  logic [WAYS-1:0] write_valid_way;
  logic [WAYS-1:0] relocation_valid_way;
  logic [WAYS-1:0] write_cancel_way;
  logic [WAYS-1:0] command_valid;
  logic [WAYS-1:0] command_cancel;
  logic [WAYS-1:0][BUCKET_W-1:0] command_bucket;

  always_comb begin
    lookup_command = '0;
    lookup_command.access = ACCESS_LOOKUP;
    lookup_command.clear = clear_command;
    lookup_command.key = lookup_key;
    lookup_command.epoch = lookup_epoch;

    write_command = '0;
    write_command.access = ACCESS_WRITE;
    write_command.bucket = dec_bucket;
    write_command.slot = dec_slot;
    write_command.write_key = dec_write_key;
    write_command.key = dec_key;
    write_command.score = dec_score;
    write_command.stamp = dec_epoch;
    write_command.cancel_id = dec_cancel_id;

    relocation_command = '0;
    relocation_command.access = ACCESS_RELOC;
    relocation_command.id = entry_id(int'(relocation_entry));
    relocation_command.retry = relocation_retry;
    relocation_command.bucket = entry_bucket[relocation_entry];
    relocation_command.key = entry_key[relocation_entry];
    relocation_command.score = entry_score[relocation_entry];
    relocation_command.stamp = entry_stamp[relocation_entry];
    relocation_command.epoch = dec_epoch;

    for (int w = 0; w < WAYS; w++) begin
      lookup_valid_way[w] = lookup_valid;
      write_valid_way[w] = dec_valid && dec_way == 1'(w);
      write_cancel_way[w] = dec_cancel && dec_cancel_way == 1'(w);
      relocation_valid_way[w] = relocation_issue && entry_way[relocation_entry] == 1'(w);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command <= '0;
      command.access <= ACCESS_WRITE;
      command_valid <= '0;
      command_cancel <= '0;
      command_bucket <= '0;
    end else begin
      case (phase)
        2'd1: begin
          command <= lookup_command;
          command_valid <= lookup_valid_way;
          command_cancel <= '0;
          command_bucket <= lookup_bucket;
        end
        2'd2: begin
          command <= write_command;
          command_valid <= write_valid_way;
          command_cancel <= write_cancel_way;
          command_bucket <= {WAYS{write_command.bucket}};
        end
        default: begin
          command <= relocation_command;
          command_valid <= relocation_valid_way;
          command_cancel <= '0;
          command_bucket <= {WAYS{relocation_command.bucket}};
        end
      endcase
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      cmd_t word;
      word = command;
      word.valid = command_valid[w];
      word.cancel = command_cancel[w];
      word.bucket = command_bucket[w];
      cmd_data[w] = CMD_W'(word);
    end
  end

  // Counter increments, one cycle after the event. A written move counts whatever its entry's
  // state, since a stale entry is a move that was written before its key was evicted again.
  logic [7:0][1:0] increment_next;
  logic report_move;

  assign report_move = apply_report && !entry_cancel[report_entry] && !stale[report_entry];

  always_comb begin
    increment_next = '0;
    if (decide) begin
      increment_next[COUNT_HITS] = {1'b0, hit[0] || hit[1]};
      increment_next[COUNT_STASH_HITS] = {1'b0, insert_issue && stash_hit};
      increment_next[COUNT_INSERTS] = {1'b0, insert_issue && !stash_hit};
      increment_next[COUNT_VICTIMS] = {1'b0, victim_needed};
    end
    if (phase == 2'd1) begin
      increment_next[COUNT_PARITY] = 2'(result[0].parity_error && result[0].kind == RES_LOOKUP)
          + 2'(result[1].parity_error && result[1].kind == RES_LOOKUP);
    end
    if (apply_report) begin
      case (report_outcome)
        OUTCOME_WRITTEN: increment_next[COUNT_RELOCATIONS] = 2'd1;
        OUTCOME_REPLACED: begin
          increment_next[COUNT_RELOCATIONS] = 2'd1;
          increment_next[COUNT_DROPS] = 2'd1;
        end
        default: ;
      endcase
    end
    if (report_move) begin
      case (report_outcome)
        OUTCOME_DROPPED: increment_next[COUNT_DROPS] = 2'd1;
        OUTCOME_ABANDONED: begin
          increment_next[COUNT_ABANDONED] = 2'd1;
          if (report_stash ? entry_attempts[report_entry] >= ATTEMPT_W'(MAX_ATTEMPTS - 1) : !stash_free) begin
            increment_next[COUNT_DROPS] = 2'd1;
          end
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment <= increment_next;
    end
  end

  always_comb begin
    stash_count = '0;
    for (int e = RELOC_REGS; e < ENTRIES; e++) begin
      stash_count += 3'(entry_valid[e]);
    end
  end

`ifndef SYNTHESIS
  // Checks start once a reset has been seen, so that a simulation from a
  // random power-up state judges nothing before the reset has acted.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // A key is in at most one way of a level
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && decide) begin
      assert (!(hit[0] && hit[1]))
        else $error("key %h hits in both ways", stage_key);
    end
  end

  // A victim always finds a free relocation register
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && take_victim) begin
      assert (register_free)
        else $error("victim with all relocation registers busy");
    end
  end

  // Victim relocation commands leave two edges after the decision (read at A+11, eight after A+3)
  property victim_command_timing;
    @(posedge clk) disable iff (!checks_armed || !rst_n || clear_command)
      (relocation_issue && !relocation_retry) |-> $past(take_victim, 2);
  endproperty
  assert property (victim_command_timing)
    else $error("victim relocation command out of step with its decision");

  property victim_command_sent;
    @(posedge clk) disable iff (!checks_armed || !rst_n)
      ($past(take_victim && register_free, 2) && relocation_enable) |-> (relocation_issue && !relocation_retry);
  endproperty
  assert property (victim_command_sent)
    else $error("victim relocation command missing");

  // Matchable entries hold distinct keys
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          assert (!(entry_valid[i] && !entry_cancel[i] && entry_valid[j] && !entry_cancel[j]
                    && entry_key[i] == entry_key[j]))
            else $error("entries %0d and %0d hold key %h", i, j, entry_key[i]);
        end
      end
    end
  end
`endif

endmodule
