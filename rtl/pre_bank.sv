// Bank partition: one way of one level, 256 buckets of SLOTS slots held in the key and metadata SRAMs.
// The registered command word names the access of the next edge, and every read passes the same two
// stages: parity, key match and decay on the read row, then the choice of the two lowest entries.
// Lookups, relocation steps and the scrub share those stages. Two lookup rows, three side rows and
// the scrub row take every SRAM write of their bucket, so a write built from a kept row always
// carries the newer slots, and side rows record which slots changed since their read.
module pre_bank
  import pre_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [CMD_W-1:0] cmd_data,
  output logic [RES_W-1:0] res_data,
  input logic scan_en,
  input logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  localparam int AGE_W = 4;
  localparam int HISTORY = 6;
  localparam int SIDE_W = $clog2(SIDE_ROWS);
  localparam int CHANCE_FIRST = 3;
  localparam int CHANCE_LAST = 8;
  localparam int REPORT_AGE = 10;
  localparam int FIELD_W = META_PARITY_BIT + 1;

  typedef logic [BANK_SRAMS-1:0][SRAM_W-1:0] row_t;

  typedef enum logic [1:0] {
    READ_LOOKUP,
    READ_RELOC,
    READ_SCRUB
  } read_kind_t;

  function automatic logic [KEY_W-1:0] slot_key(row_t row, int slot);
    return row[slot / KEYS_PER_SRAM][KEY_W * (slot % KEYS_PER_SRAM) +: KEY_W];
  endfunction

  function automatic logic [META_FIELD_W-1:0] slot_meta(row_t row, int slot);
    return row[KEY_SRAMS + slot / METAS_PER_SRAM][META_FIELD_W * (slot % METAS_PER_SRAM) +: META_FIELD_W];
  endfunction

  function automatic logic [BANK_SRAMS-1:0] meta_chunks();
    logic [BANK_SRAMS-1:0] chunks;
    chunks = '0;
    for (int m = 0; m < META_SRAMS; m++) begin
      chunks[KEY_SRAMS + m] = 1'b1;
    end
    return chunks;
  endfunction

  // Reset and command input
  logic reset_n_q;
  cmd_t cmd_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      cmd_q <= '0;
    end else begin
      cmd_q <= cmd_t'(cmd_data);
    end
  end

  // Access of the next edge
  logic slot_lookup;
  logic slot_write;
  logic slot_reloc;
  logic clear_start;
  logic lookup_read_go;
  logic lookup_write_go;
  logic victim_read_go;
  logic retry_command;
  logic cancel_go;

  assign slot_lookup = cmd_q.access == ACCESS_LOOKUP;
  assign slot_write = cmd_q.access == ACCESS_WRITE;
  assign slot_reloc = cmd_q.access == ACCESS_RELOC;
  assign clear_start = slot_lookup && cmd_q.clear;
  assign lookup_read_go = slot_lookup && cmd_q.valid && !cmd_q.clear;
  assign lookup_write_go = slot_write && cmd_q.valid;
  assign victim_read_go = slot_reloc && cmd_q.valid && !cmd_q.retry;
  assign retry_command = slot_reloc && cmd_q.valid && cmd_q.retry;
  assign cancel_go = slot_write && cmd_q.cancel;

  // Metadata clear, one row an edge
  logic clear_busy;
  logic [BUCKET_W-1:0] clear_row;
  logic clear_write_go;
  logic [BUCKET_W-1:0] clear_bucket;

  assign clear_write_go = clear_start || clear_busy;
  assign clear_bucket = clear_start ? '0 : clear_row;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      clear_busy <= 1'b0;
      clear_row <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_row <= BUCKET_W'(1);
    end else if (clear_busy) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == BUCKET_W'(BUCKETS - 1)) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // Lookup reads of the last six edges, for the in-flight rule
  logic [HISTORY-1:0] history_valid;
  logic [HISTORY-1:0][BUCKET_W-1:0] history_bucket;
  logic lookup_row_sel;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      history_valid <= '0;
      lookup_row_sel <= 1'b0;
    end else begin
      history_valid <= {history_valid[HISTORY-2:0], lookup_read_go};
      if (slot_lookup) begin
        lookup_row_sel <= !lookup_row_sel;
      end
    end
  end

  always_ff @(posedge clk) begin
    history_bucket <= {history_bucket[HISTORY-2:0], cmd_q.bucket};
  end

  // Epoch tick and scrub state
  logic [EPOCH_W-1:0] last_epoch;
  logic epoch_tick;
  logic scrub_pending;
  logic scrub_active;
  logic scrub_loaded;
  logic [BUCKET_W-1:0] scrub_pointer;
  logic [EPOCH_W-1:0] scrub_epoch;
  logic [2:0] scrub_hold;
  logic scrub_slot_free;
  logic scrub_read_go;
  logic scrub_write_go;
  logic victim_read_slot;
  logic [SLOTS-1:0][FIELD_W-1:0] scrub_field;
  logic [SLOTS-1:0] scrub_changed;
  logic read_valid;
  read_kind_t read_kind;
  logic stage_scrub;

  assign epoch_tick = slot_lookup && (cmd_q.epoch != last_epoch);
  assign victim_read_slot = slot_reloc && victim_read_go;

  // The scrub yields only to lookup writes and victim reads. Those of one frame serve one packet,
  // whose write and victim are in different ways, so every frame leaves the scrub a slot.
  assign scrub_slot_free = ((slot_write && !lookup_write_go) || (slot_reloc && !victim_read_go))
      && !clear_write_go;
  assign scrub_read_go = scrub_pending && !scrub_active && scrub_slot_free;

  // No scrub write before t+5, the last R edge at which a relocation step of the old epoch
  // reads. That step would take the new stamps as 4095 epochs old and their scores as zero.
  assign scrub_write_go = scrub_loaded && scrub_slot_free && (scrub_hold == '0);

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      last_epoch <= '0;
    end else if (slot_lookup) begin
      last_epoch <= cmd_q.epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q || clear_start) begin
      scrub_pending <= 1'b0;
      scrub_active <= 1'b0;
      scrub_loaded <= 1'b0;
      scrub_pointer <= '0;
      scrub_hold <= '0;
    end else begin
      if (epoch_tick) begin
        scrub_pending <= 1'b1;
      end else if (scrub_read_go) begin
        scrub_pending <= 1'b0;
      end
      if (epoch_tick) begin
        scrub_hold <= 3'd4;
      end else if (scrub_hold != '0) begin
        scrub_hold <= scrub_hold - 1'b1;
      end
      if (scrub_read_go) begin
        scrub_active <= 1'b1;
      end else if (scrub_write_go) begin
        scrub_active <= 1'b0;
      end
      if (stage_scrub) begin
        scrub_loaded <= 1'b1;
      end else if (scrub_write_go) begin
        scrub_loaded <= 1'b0;
      end
      if (scrub_write_go) begin
        scrub_pointer <= scrub_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_read_go) begin
      scrub_epoch <= last_epoch;
    end
  end

  // Side row state
  logic [SIDE_ROWS-1:0] side_busy;
  logic [SIDE_ROWS-1:0] side_done;
  logic [SIDE_ROWS-1:0] side_pending;
  logic [SIDE_ROWS-1:0] side_replace;
  logic [SIDE_ROWS-1:0] side_cancelled;
  logic [SIDE_ROWS-1:0][AGE_W-1:0] side_age;
  logic [SIDE_ROWS-1:0][2:0] side_outcome;
  logic [SIDE_ROWS-1:0][SLOTS-1:0] side_changed;
  logic [SIDE_ROWS-1:0][SLOT_IDX_W-1:0] side_slot;
  logic [SIDE_ROWS-1:0][BUCKET_W-1:0] side_bucket;
  logic [SIDE_ROWS-1:0][EPOCH_W-1:0] side_epoch;
  logic [SIDE_ROWS-1:0][ID_W-1:0] side_id;
  logic [SIDE_ROWS-1:0][KEY_W-1:0] side_victim_key;
  logic [SIDE_ROWS-1:0][SCORE_W-1:0] side_victim_score;

  row_t lookup_row [LOOKUP_ROWS];
  row_t side_row [SIDE_ROWS];

  // In-flight flag of each side row for the next edge, covering the lookup reads of the seven edges
  // before it. It is registered a cycle early to keep the bucket compares off the grant path.
  // A step is never at a write chance in the cycle after its capture, so its bucket is set in time.
  logic [SIDE_ROWS-1:0] side_in_flight;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SIDE_ROWS; i++) begin
      logic found;
      found = lookup_read_go && (cmd_q.bucket == side_bucket[i]);
      for (int k = 0; k < HISTORY; k++) begin
        found |= history_valid[k] && (history_bucket[k] == side_bucket[i]);
      end
      side_in_flight[i] <= found;
    end
  end

  // Write chances, decided from registered state in the cycle before the edge
  logic [SIDE_ROWS-1:0][AGE_W-1:0] side_age_next;
  logic [SIDE_ROWS-1:0] side_chance;
  logic [SIDE_ROWS-1:0] side_cancel;
  logic [SIDE_ROWS-1:0] side_abandon;
  logic [SIDE_ROWS-1:0] side_eligible;
  logic [SIDE_ROWS-1:0] side_grant;
  logic [SIDE_ROWS-1:0] side_end;
  logic [SIDE_ROWS-1:0][2:0] side_end_outcome;
  logic [SIDE_ROWS-1:0] side_report;
  logic [SIDE_ROWS-1:0] side_release;
  logic slot_taken;

  // A scrub read at a W edge is captured at the R edge after it, which takes no relocation write
  assign slot_taken = victim_read_slot || (slot_write && lookup_write_go) || clear_write_go
      || scrub_read_go || scrub_write_go || (read_valid && read_kind == READ_SCRUB);

  always_comb begin
    for (int i = 0; i < SIDE_ROWS; i++) begin
      side_age_next[i] = side_age[i] + 1'b1;
      side_chance[i] = side_busy[i] && side_pending[i] && !side_done[i] && !slot_lookup
          && (side_age_next[i] >= AGE_W'(CHANCE_FIRST)) && (side_age_next[i] <= AGE_W'(CHANCE_LAST));
      side_cancel[i] = side_cancelled[i] || (cancel_go && (cmd_q.cancel_id == side_id[i]));
      side_abandon[i] = side_changed[i][side_slot[i]];
      side_eligible[i] = side_chance[i] && !side_cancel[i] && !side_abandon[i]
          && !side_in_flight[i];
    end

    // Oldest waiting write first
    for (int i = 0; i < SIDE_ROWS; i++) begin
      logic older_eligible;
      older_eligible = 1'b0;
      for (int j = 0; j < SIDE_ROWS; j++) begin
        if (j != i) begin
          older_eligible |= side_eligible[j] && (side_age[j] > side_age[i]);
        end
      end
      side_grant[i] = side_eligible[i] && !slot_taken && !older_eligible;
    end

    for (int i = 0; i < SIDE_ROWS; i++) begin
      side_end[i] = side_chance[i] && (side_cancel[i] || side_abandon[i] || side_grant[i]
          || (side_age_next[i] >= AGE_W'(CHANCE_LAST)));
      if (side_cancel[i]) begin
        side_end_outcome[i] = OUTCOME_CANCELLED;
      end else if (side_abandon[i]) begin
        side_end_outcome[i] = OUTCOME_ABANDONED;
      end else if (side_grant[i]) begin
        side_end_outcome[i] = side_replace[i] ? OUTCOME_REPLACED : OUTCOME_WRITTEN;
      end else begin
        side_end_outcome[i] = OUTCOME_ABANDONED;
      end
      side_report[i] = side_busy[i] && (side_age_next[i] == AGE_W'(REPORT_AGE));
      side_release[i] = side_report[i];
    end
  end

  // Reads of the relocation slot: victim, then the scrub, then waiting write, then retry
  logic retry_read_go;
  logic read_go;
  logic [BUCKET_W-1:0] read_address;

  assign retry_read_go = retry_command && !(|side_eligible) && !scrub_read_go && !scrub_write_go
      && !clear_write_go;
  assign read_go = lookup_read_go || victim_read_go || retry_read_go || scrub_read_go;
  assign read_address = scrub_read_go ? scrub_pointer : cmd_q.bucket;

  // Read tag, registered at the read edge
  logic read_step;
  logic read_refused;
  logic read_lookup_row;
  logic [BUCKET_W-1:0] read_bucket;
  logic [EPOCH_W-1:0] read_epoch;
  logic [KEY_W-1:0] read_key;
  logic [SCORE_W-1:0] read_score;
  logic [EPOCH_W-1:0] read_stamp;
  logic [ID_W-1:0] read_id;

  always_ff @(posedge clk) begin
    if (!reset_n_q || clear_start) begin
      read_valid <= 1'b0;
      read_step <= 1'b0;
      read_refused <= 1'b0;
      read_kind <= READ_LOOKUP;
    end else begin
      read_valid <= read_go;
      read_step <= victim_read_go || retry_command;
      read_refused <= retry_command && !retry_read_go;
      if (scrub_read_go) begin
        read_kind <= READ_SCRUB;
      end else if (slot_reloc) begin
        read_kind <= READ_RELOC;
      end else begin
        read_kind <= READ_LOOKUP;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_lookup_row <= lookup_row_sel;
    read_bucket <= read_address;
    read_epoch <= scrub_read_go ? last_epoch : cmd_q.epoch;
    read_key <= cmd_q.key;
    read_score <= cmd_q.score;
    read_stamp <= cmd_q.stamp;
    read_id <= cmd_q.id;
  end

  // Write port
  logic write_go;
  logic [BUCKET_W-1:0] write_bucket;
  logic [BANK_SRAMS-1:0] write_enable;
  logic [SLOTS-1:0] write_changed;
  row_t write_data;

  logic [BANK_SRAMS-1:0] clear_enable;
  logic [BANK_SRAMS-1:0] scrub_write_enable;
  logic [BANK_SRAMS-1:0] lookup_write_enable;
  logic [SIDE_ROWS-1:0][BANK_SRAMS-1:0] side_write_enable;
  logic [SIDE_W-1:0] grant_index;

  assign clear_enable = clear_write_go ? meta_chunks() : '0;
  assign scrub_write_enable = scrub_write_go ? meta_chunks() : '0;

  always_comb begin
    lookup_write_enable = '0;
    if (lookup_write_go) begin
      lookup_write_enable[KEY_SRAMS + int'(cmd_q.slot) / METAS_PER_SRAM] = 1'b1;
      lookup_write_enable[int'(cmd_q.slot) / KEYS_PER_SRAM] = cmd_q.write_key;
    end

    grant_index = '0;
    for (int i = 0; i < SIDE_ROWS; i++) begin
      side_write_enable[i] = '0;
      if (side_grant[i]) begin
        grant_index = SIDE_W'(i);
        side_write_enable[i][KEY_SRAMS + int'(side_slot[i]) / METAS_PER_SRAM] = 1'b1;
        side_write_enable[i][int'(side_slot[i]) / KEYS_PER_SRAM] = 1'b1;
      end
    end

    write_enable = clear_enable | scrub_write_enable | lookup_write_enable;
    for (int i = 0; i < SIDE_ROWS; i++) begin
      write_enable |= side_write_enable[i];
    end
    write_go = |write_enable;
  end

  function automatic row_t replace_slot(row_t base, logic [SLOT_IDX_W-1:0] slot, logic new_key,
                                        logic [KEY_W-1:0] key, logic [SCORE_W-1:0] score,
                                        logic [EPOCH_W-1:0] stamp);
    row_t row;
    logic [KEY_W-1:0] final_key;
    logic [META_FIELD_W-1:0] final_meta;

    final_key = new_key ? key : slot_key(base, int'(slot));
    final_meta = '0;
    final_meta[META_SCORE_LSB +: SCORE_W] = score;
    final_meta[META_STAMP_LSB +: EPOCH_W] = stamp;
    final_meta[META_VALID_BIT] = 1'b1;
    final_meta[META_PARITY_BIT] = ^{final_key, score, stamp, 1'b1};

    row = base;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == SLOT_IDX_W'(s)) begin
        row[s / KEYS_PER_SRAM][KEY_W * (s % KEYS_PER_SRAM) +: KEY_W] = final_key;
        row[KEY_SRAMS + s / METAS_PER_SRAM][META_FIELD_W * (s % METAS_PER_SRAM) +: META_FIELD_W]
            = final_meta;
      end
    end
    return row;
  endfunction

  // Lookup write data stands apart because it also feeds the capture merge
  row_t lookup_write_data;
  row_t step_write_data;
  row_t scrub_write_data;

  assign lookup_write_data = replace_slot(lookup_row[!lookup_row_sel], cmd_q.slot, cmd_q.write_key,
                                          cmd_q.key, cmd_q.score, cmd_q.stamp);

  assign step_write_data = replace_slot(side_row[grant_index], side_slot[grant_index], 1'b1,
                                        side_victim_key[grant_index], side_victim_score[grant_index],
                                        side_epoch[grant_index]);

  always_comb begin
    write_changed = '0;
    if (clear_write_go) begin
      write_bucket = clear_bucket;
      write_data = '0;
      write_changed = '1;
    end else if (lookup_write_go) begin
      write_bucket = cmd_q.bucket;
      write_data = lookup_write_data;
      write_changed[cmd_q.slot] = 1'b1;
    end else if (scrub_write_go) begin
      write_bucket = scrub_pointer;
      write_data = scrub_write_data;
      write_changed = scrub_changed;
    end else begin
      write_bucket = side_bucket[grant_index];
      write_data = step_write_data;
      write_changed[side_slot[grant_index]] = 1'b1;
    end
  end

  // SRAMs
  row_t sram_read_data;

  // Bits that hold no slot are written as zero and their read data is not used
  for (genvar m = 0; m < BANK_SRAMS; m++) begin : g_sram
    logic [SRAM_W-1:0] read_word;

    pre_sram u_sram (
      .clk(clk),
      .enable(read_go || write_enable[m]),
      .write_enable(write_enable[m]),
      .address(write_enable[m] ? write_bucket : read_address),
      .write_data(write_data[m] & column_mask(m)),
      .read_data(read_word)
    );

    assign sram_read_data[m] = read_word & column_mask(m);
  end

  // Row captured after a read, with the write of the same edge applied. Only lookup and scrub
  // writes can land on a captured row: relocation writes to a bucket just read by a lookup are
  // held back by the in-flight rule, side rows are captured at L edges, where nothing is written,
  // and the scrub row at L edges or at R edges that take no write.
  row_t capture_data;
  logic capture_merge;
  logic capture_scrub_merge;

  assign capture_merge = lookup_write_go && (cmd_q.bucket == read_bucket);
  assign capture_scrub_merge = scrub_write_go && (scrub_pointer == read_bucket);

  always_comb begin
    for (int c = 0; c < BANK_SRAMS; c++) begin
      if (capture_merge && lookup_write_enable[c]) begin
        capture_data[c] = lookup_write_data[c];
      end else if (capture_scrub_merge && scrub_write_enable[c]) begin
        capture_data[c] = scrub_write_data[c];
      end else begin
        capture_data[c] = sram_read_data[c];
      end
    end
  end

  // Compare stage
  logic [SLOTS-1:0] compare_match;
  logic [SLOTS-1:0] compare_empty;
  logic [SLOTS-1:0] compare_parity_error;
  logic [SLOTS-1:0][SCORE_W-1:0] compare_decayed;
  logic [SLOTS-1:0] compare_key_parity;
  logic [SCORE_W-1:0] victim_decayed;

  // The compare takes the written slot from the command, not from the merged row, to keep the
  // write data's parity off the path. The other slots of a merged chunk equal the read data, and
  // a scrub write leaves every decayed score as it was.
  for (genvar s = 0; s < SLOTS; s++) begin : g_compare
    logic written;
    logic [KEY_W-1:0] key;
    logic [META_FIELD_W-1:0] meta;

    assign written = capture_merge && (cmd_q.slot == SLOT_IDX_W'(s));

    always_comb begin
      key = slot_key(sram_read_data, s);
      meta = slot_meta(sram_read_data, s);
      if (written) begin
        if (cmd_q.write_key) begin
          key = cmd_q.key;
        end
        meta = '0;
        meta[META_SCORE_LSB +: SCORE_W] = cmd_q.score;
        meta[META_STAMP_LSB +: EPOCH_W] = cmd_q.stamp;
        meta[META_VALID_BIT] = 1'b1;
      end
    end

    pre_bank_compare u_compare (
      .slot_key(key),
      .slot_meta(meta),
      .lookup_key(read_key),
      .epoch(read_epoch),
      .written(written),
      .match(compare_match[s]),
      .empty(compare_empty[s]),
      .parity_error(compare_parity_error[s]),
      .decayed(compare_decayed[s]),
      .key_parity(compare_key_parity[s])
    );
  end

  pre_bank_decay u_victim_decay (
    .score(read_score),
    .stamp(read_stamp),
    .epoch(read_epoch),
    .decayed(victim_decayed)
  );

  logic capture_lookup;
  logic capture_side;
  logic [SIDE_ROWS-1:0] side_free;
  logic side_alloc;
  logic [SIDE_W-1:0] alloc_index;

  assign capture_lookup = read_valid && (read_kind == READ_LOOKUP);
  assign capture_side = read_valid && (read_kind == READ_RELOC);
  assign side_free = ~side_busy | side_release;
  assign side_alloc = read_step || capture_side;

  always_comb begin
    alloc_index = '0;
    for (int i = SIDE_ROWS - 1; i >= 0; i--) begin
      if (side_free[i]) begin
        alloc_index = SIDE_W'(i);
      end
    end
  end

  logic stage_lookup;
  logic stage_reloc;
  logic stage_lookup_row;
  logic [SIDE_W-1:0] stage_side;
  logic [SLOTS-1:0] stage_match;
  logic [SLOTS-1:0] stage_empty;
  logic stage_parity_error;
  logic [SLOTS-1:0][SCORE_W-1:0] stage_decayed;
  logic [SLOTS-1:0] stage_key_parity;

  always_ff @(posedge clk) begin
    if (!reset_n_q || clear_start) begin
      stage_lookup <= 1'b0;
      stage_reloc <= 1'b0;
      stage_scrub <= 1'b0;
    end else begin
      stage_lookup <= capture_lookup;
      stage_reloc <= capture_side;
      stage_scrub <= read_valid && (read_kind == READ_SCRUB);
    end
  end

  always_ff @(posedge clk) begin
    stage_lookup_row <= read_lookup_row;
    stage_side <= alloc_index;
    stage_match <= compare_match;
    stage_empty <= compare_empty;
    stage_parity_error <= |compare_parity_error;
    stage_decayed <= compare_decayed;
    stage_key_parity <= compare_key_parity;
  end

  // Choice stage
  logic lowest_valid;
  logic [SLOT_IDX_W-1:0] lowest_slot;
  logic second_valid;
  logic [SLOT_IDX_W-1:0] second_slot;
  logic [SCORE_W-1:0] lowest_score;
  logic empty_found;
  logic [SLOT_IDX_W-1:0] empty_slot;
  logic hit;
  logic [SLOT_IDX_W-1:0] hit_slot;

  pre_bank_lowest u_lowest (
    .entry_valid(~stage_empty),
    .entry_score(stage_decayed),
    .lowest_valid(lowest_valid),
    .lowest_slot(lowest_slot),
    .second_valid(second_valid),
    .second_slot(second_slot)
  );

  assign lowest_score = stage_decayed[lowest_slot];

  always_comb begin
    empty_found = |stage_empty;
    empty_slot = '0;
    hit = |stage_match;
    hit_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (stage_empty[s]) begin
        empty_slot = SLOT_IDX_W'(s);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      hit_slot |= stage_match[s] ? SLOT_IDX_W'(s) : '0;
    end
  end

  // Scrub row: the fields as read, then restamped, then updated by every write to the bucket
  logic [SLOTS-1:0][FIELD_W-1:0] scrub_restamped;
  logic [SLOTS-1:0] scrub_merge;
  logic scrub_capture;

  assign scrub_capture = read_valid && (read_kind == READ_SCRUB);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      scrub_restamped[s] = '0;
      if (!stage_empty[s] && (stage_decayed[s] != '0)) begin
        scrub_restamped[s][META_SCORE_LSB +: SCORE_W] = stage_decayed[s];
        scrub_restamped[s][META_STAMP_LSB +: EPOCH_W] = scrub_epoch;
        scrub_restamped[s][META_VALID_BIT] = 1'b1;
        scrub_restamped[s][META_PARITY_BIT] = stage_key_parity[s]
            ^ (^{stage_decayed[s], scrub_epoch, 1'b1});
      end
      scrub_merge[s] = scrub_active && !scrub_write_go && write_go && (write_bucket == scrub_pointer)
          && write_changed[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (scrub_capture) begin
        scrub_field[s] <= slot_meta(capture_data, s)[FIELD_W-1:0];
      end else if (scrub_merge[s]) begin
        scrub_field[s] <= slot_meta(write_data, s)[FIELD_W-1:0];
        scrub_changed[s] <= 1'b0;
      end else if (stage_scrub) begin
        scrub_field[s] <= scrub_restamped[s];
        scrub_changed[s] <= scrub_restamped[s] != scrub_field[s];
      end
    end
  end

  always_comb begin
    scrub_write_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      scrub_write_data[KEY_SRAMS + s / METAS_PER_SRAM][META_FIELD_W * (s % METAS_PER_SRAM) +: FIELD_W]
          = scrub_field[s];
    end
  end

  // Side row state
  always_ff @(posedge clk) begin
    if (!reset_n_q || clear_start) begin
      side_busy <= '0;
      side_done <= '0;
      side_pending <= '0;
      side_replace <= '0;
      side_cancelled <= '0;
      side_age <= '0;
      side_outcome <= '0;
      side_changed <= '0;
      side_slot <= '0;
      side_id <= '0;
    end else begin
      for (int i = 0; i < SIDE_ROWS; i++) begin
        if (side_busy[i]) begin
          if (side_age[i] != '1) begin
            side_age[i] <= side_age_next[i];
          end
          if (write_go && !side_done[i] && (write_bucket == side_bucket[i])) begin
            side_changed[i] <= side_changed[i] | write_changed;
          end
          if (!side_done[i] && cancel_go && (cmd_q.cancel_id == side_id[i])) begin
            side_cancelled[i] <= 1'b1;
          end
          if (side_end[i]) begin
            side_done[i] <= 1'b1;
            side_pending[i] <= 1'b0;
            side_outcome[i] <= side_end_outcome[i];
          end
        end
        if (side_release[i]) begin
          side_busy[i] <= 1'b0;
        end
      end

      // Choice of a relocation step
      if (stage_reloc) begin
        if (empty_found) begin
          side_pending[stage_side] <= 1'b1;
          side_replace[stage_side] <= 1'b0;
          side_slot[stage_side] <= empty_slot;
        end else if (lowest_valid && (side_victim_score[stage_side] > lowest_score)) begin
          side_pending[stage_side] <= 1'b1;
          side_replace[stage_side] <= 1'b1;
          side_slot[stage_side] <= lowest_slot;
        end else begin
          side_done[stage_side] <= 1'b1;
          side_outcome[stage_side] <= OUTCOME_DROPPED;
        end
      end
      if (side_alloc) begin
        side_busy[alloc_index] <= 1'b1;
        side_done[alloc_index] <= read_refused;
        side_pending[alloc_index] <= 1'b0;
        side_replace[alloc_index] <= 1'b0;
        side_cancelled[alloc_index] <= 1'b0;
        side_age[alloc_index] <= AGE_W'(1);
        side_outcome[alloc_index] <= OUTCOME_REFUSED;
        side_changed[alloc_index] <= '0;
        side_id[alloc_index] <= read_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (side_alloc) begin
      side_bucket[alloc_index] <= read_bucket;
      side_epoch[alloc_index] <= read_epoch;
      side_victim_key[alloc_index] <= read_key;
      side_victim_score[alloc_index] <= victim_decayed;
    end
  end

  // Kept rows
  logic [LOOKUP_ROWS-1:0] lookup_valid;
  logic [LOOKUP_ROWS-1:0][BUCKET_W-1:0] lookup_bucket;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      lookup_valid <= '0;
    end else if (capture_lookup) begin
      lookup_valid[read_lookup_row] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_lookup) begin
      lookup_bucket[read_lookup_row] <= read_bucket;
    end
  end

  for (genvar j = 0; j < LOOKUP_ROWS; j++) begin : g_lookup_row
    logic capture;
    logic [BANK_SRAMS-1:0] merge;

    assign capture = capture_lookup && (read_lookup_row == 1'(j));
    assign merge = (lookup_valid[j] && (lookup_bucket[j] == write_bucket)) ? write_enable : '0;

    pre_bank_row u_row (
      .clk(clk),
      .scan_en(scan_en),
      .capture(capture),
      .capture_data(capture_data),
      .merge_enable(merge),
      .merge_data(write_data),
      .load_enable('0),
      .load_data('0),
      .row_data(lookup_row[j])
    );
  end

  for (genvar i = 0; i < SIDE_ROWS; i++) begin : g_side_row
    logic capture;
    logic [BANK_SRAMS-1:0] merge;

    assign capture = capture_side && (alloc_index == SIDE_W'(i));
    assign merge = (side_busy[i] && !side_done[i] && (side_bucket[i] == write_bucket)) ? write_enable : '0;

    pre_bank_row u_row (
      .clk(clk),
      .scan_en(scan_en),
      .capture(capture),
      .capture_data(capture_data),
      .merge_enable(merge),
      .merge_data(write_data),
      .load_enable('0),
      .load_data('0),
      .row_data(side_row[i])
    );
  end

  // Result word
  res_t res_q;
  res_t res_next;

  always_comb begin
    res_next = '0;
    res_next.kind = RES_NONE;
    if (stage_lookup) begin
      res_next.kind = RES_LOOKUP;
      res_next.hit = hit;
      res_next.hit_slot = hit_slot;
      res_next.hit_score = hit ? stage_decayed[hit_slot] : '0;
      res_next.empty = stage_empty;
      res_next.parity_error = stage_parity_error;
      if (lowest_valid) begin
        res_next.lowest.valid = 1'b1;
        res_next.lowest.slot = lowest_slot;
        res_next.lowest.score = lowest_score;
        res_next.lowest.key = slot_key(lookup_row[stage_lookup_row], int'(lowest_slot));
      end
      if (second_valid) begin
        res_next.second.valid = 1'b1;
        res_next.second.slot = second_slot;
        res_next.second.score = stage_decayed[second_slot];
        res_next.second.key = slot_key(lookup_row[stage_lookup_row], int'(second_slot));
      end
    end else begin
      for (int i = 0; i < SIDE_ROWS; i++) begin
        if (side_report[i]) begin
          res_next.kind = RES_REPORT;
          res_next.report_id = side_id[i];
          res_next.outcome = side_outcome[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      res_q <= '0;
    end else begin
      res_q <= res_next;
    end
  end

  assign res_data = res_q;
  assign scan_out = '0;

`ifndef SYNTHESIS
  // Checks start once a reset has been held for four cycles, so that a simulation from a
  // random power-up state judges nothing before the reset has acted. A single low cycle is
  // not enough: from such a state the hub's reset copy can pulse low for one cycle before
  // its synchronizer has settled.
  logic checks_armed = 1'b0;
  logic [2:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      if (reset_cycles != 3'd7) begin
        reset_cycles <= reset_cycles + 1'b1;
      end
      if (reset_cycles >= 3'd3) begin
        checks_armed <= 1'b1;
      end
    end else begin
      reset_cycles <= '0;
    end
  end

  // Edges since the last epoch tick. The scrub of a tick must be written by t+8 when the
  // scrub was idle at the tick and the tick before came an epoch earlier; ticks closer than
  // that come only from the epoch's restart at a clear.
  int tick_age = 1000;
  logic scrub_bounded = 1'b0;

  always_ff @(posedge clk) begin
    if (epoch_tick) begin
      tick_age <= 0;
      scrub_bounded <= (tick_age >= MIN_EPOCH_LENGTH - 1) && !scrub_pending && !scrub_active;
    end else begin
      tick_age <= tick_age + 1;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (checks_armed && reset_n_q) begin
      for (int m = 0; m < BANK_SRAMS; m++) begin
        logic [SIDE_ROWS+5:0] users;
        users = '0;
        users[5:0] = {lookup_read_go, victim_read_go, retry_read_go, scrub_read_go,
                      clear_enable[m], lookup_write_enable[m]};
        for (int i = 0; i < SIDE_ROWS; i++) begin
          users[i + 6] = side_write_enable[i][m];
        end
        assert ($countones(users) <= 1)
        else $error("two accesses to SRAM %0d in one cycle", m);
      end
      if (read_valid && !lookup_write_go && write_go) begin
        assert ((scrub_write_go && read_kind == READ_LOOKUP) || (write_bucket != read_bucket))
        else $error("relocation or scrub write meets the capture of its bucket");
      end
      if (scrub_bounded && (scrub_pending || scrub_active)) begin
        assert (tick_age < 8)
        else $error("scrub not written back within eight edges of its tick");
      end
      if (side_alloc) begin
        assert (|side_free)
        else $error("no side row free for a read");
      end
      if (stage_lookup) begin
        assert ($onehot0(stage_match))
        else $error("more than one slot matches the lookup key");
      end
      if (stage_lookup) begin
        assert (!(|side_report))
        else $error("a report meets a lookup result");
      end
      for (int i = 0; i < SIDE_ROWS; i++) begin
        if (side_report[i]) begin
          assert (side_done[i])
          else $error("relocation step reported before it ended");
        end
      end
      if (lookup_write_go) begin
        assert (lookup_valid[!lookup_row_sel] && (lookup_bucket[!lookup_row_sel] == cmd_q.bucket))
        else $error("lookup write without its kept row");
      end
    end
  end

`endif

  logic unused;
  assign unused = ^scan_in;

endmodule
