// Lancetfish-PRE shared constants and bus layouts
package pre_pkg;

  // Table geometry
  localparam int SLOTS = 5;
  localparam int LEVELS = 4;
  localparam int WAYS = 2;
  localparam int BUCKETS = 256;
  localparam int BUCKET_W = 8;
  localparam int SLOT_IDX_W = 3;
  localparam int KEY_W = 64;
  localparam int SCORE_W = 16;
  localparam int EPOCH_W = 12;
  localparam int META_FIELD_W = 32;
  localparam int SRAM_W = 128;
  localparam int KEYS_PER_SRAM = SRAM_W / KEY_W;
  localparam int METAS_PER_SRAM = SRAM_W / META_FIELD_W;
  localparam int KEY_SRAMS = (SLOTS + KEYS_PER_SRAM - 1) / KEYS_PER_SRAM;
  localparam int META_SRAMS = (SLOTS + METAS_PER_SRAM - 1) / METAS_PER_SRAM;
  localparam int BANK_SRAMS = KEY_SRAMS + META_SRAMS;
  localparam int ROW_KEY_W = KEY_SRAMS * SRAM_W;
  localparam int ROW_META_W = META_SRAMS * SRAM_W;

  // Bits of SRAM column c that hold a slot. At a SLOTS that does not fill the last key or
  // metadata SRAM, the rest of its row is written as zero and never read.
  function automatic logic [SRAM_W-1:0] column_mask(int c);
    logic [SRAM_W-1:0] mask;
    mask = '0;
    if (c < KEY_SRAMS) begin
      for (int k = 0; k < KEYS_PER_SRAM; k++) begin
        if (c * KEYS_PER_SRAM + k < SLOTS) mask[k * KEY_W +: KEY_W] = '1;
      end
    end else begin
      for (int f = 0; f < METAS_PER_SRAM; f++) begin
        if ((c - KEY_SRAMS) * METAS_PER_SRAM + f < SLOTS) mask[f * META_FIELD_W +: META_FIELD_W] = '1;
      end
    end
    return mask;
  endfunction

  // Metadata field of one slot, bits inside its 32-bit field
  localparam int META_SCORE_LSB = 0;
  localparam int META_STAMP_LSB = 16;
  localparam int META_VALID_BIT = 28;
  localparam int META_PARITY_BIT = 29;

  // Decay: a stamp this many epochs old or older reads as zero
  localparam int DECAY_LIMIT = 16;

  // Level controller
  localparam int RELOC_REGS = 6;
  localparam int STASH_ENTRIES = 4;
  localparam int ID_W = 4;
  localparam int STASH_ID_BASE = 8;
  localparam int MAX_ATTEMPTS = 4;

  // Partition kept rows
  localparam int LOOKUP_ROWS = 2;
  localparam int SIDE_ROWS = 3;

  // Scan chains
  localparam int BANK_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = 24;

  // Configuration
  localparam int SEED_WORDS = 16;
  localparam int WEIGHTS = 4;
  localparam int MIN_EPOCH_LENGTH = 16;
  localparam logic [31:0] EPOCH_LENGTH_RESET = 32'd1_000_000;

  // Access that the edge after a command's capture gives the bank
  localparam logic [1:0] ACCESS_LOOKUP = 2'd0;
  localparam logic [1:0] ACCESS_WRITE = 2'd1;
  localparam logic [1:0] ACCESS_RELOC = 2'd2;

  // Result word kinds
  localparam logic [1:0] RES_NONE = 2'd0;
  localparam logic [1:0] RES_LOOKUP = 2'd1;
  localparam logic [1:0] RES_REPORT = 2'd2;

  // Relocation outcomes
  localparam logic [2:0] OUTCOME_WRITTEN = 3'd1;
  localparam logic [2:0] OUTCOME_REPLACED = 3'd2;
  localparam logic [2:0] OUTCOME_DROPPED = 3'd3;
  localparam logic [2:0] OUTCOME_ABANDONED = 3'd4;
  localparam logic [2:0] OUTCOME_REFUSED = 3'd5;
  localparam logic [2:0] OUTCOME_CANCELLED = 3'd6;

  // Command word, hub to partition, one every cycle
  typedef struct packed {
    logic [1:0] access;
    logic valid;
    logic clear;
    logic [BUCKET_W-1:0] bucket;
    logic [KEY_W-1:0] key;
    logic [EPOCH_W-1:0] epoch;
    logic [SLOT_IDX_W-1:0] slot;
    logic write_key;
    logic [SCORE_W-1:0] score;
    logic [EPOCH_W-1:0] stamp;
    logic [ID_W-1:0] id;
    logic retry;
    logic cancel;
    logic [ID_W-1:0] cancel_id;
  } cmd_t;

  localparam int CMD_W = $bits(cmd_t);

  // One of a bucket's two lowest entries
  typedef struct packed {
    logic valid;
    logic [SLOT_IDX_W-1:0] slot;
    logic [SCORE_W-1:0] score;
    logic [KEY_W-1:0] key;
  } candidate_t;

  // Result word, partition to hub, one every cycle
  typedef struct packed {
    logic [1:0] kind;
    logic hit;
    logic [SLOT_IDX_W-1:0] hit_slot;
    logic [SCORE_W-1:0] hit_score;
    logic [SLOTS-1:0] empty;
    logic parity_error;
    candidate_t lowest;
    candidate_t second;
    logic [ID_W-1:0] report_id;
    logic [2:0] outcome;
  } res_t;

  localparam int RES_W = $bits(res_t);

endpackage
