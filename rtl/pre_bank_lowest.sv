// Two lowest valid entries, ordered by score and then by slot index
module pre_bank_lowest
  import pre_pkg::*;
(
  input logic [SLOTS-1:0] entry_valid,
  input logic [SLOTS-1:0][SCORE_W-1:0] entry_score,
  output logic lowest_valid,
  output logic [SLOT_IDX_W-1:0] lowest_slot,
  output logic second_valid,
  output logic [SLOT_IDX_W-1:0] second_slot
);

  // ahead[i][j]: entry i orders ahead of entry j
  logic [SLOTS-1:0][SLOTS-1:0] ahead;
  logic [SLOTS-1:0] is_lowest;
  logic [SLOTS-1:0] is_second;

  always_comb begin
    ahead = '0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        ahead[i][j] = entry_valid[i] && (entry_score[i] <= entry_score[j]);
        ahead[j][i] = entry_valid[j] && (entry_score[j] < entry_score[i]);
      end
    end
  end

  // Rank 0 and rank 1 among the valid entries
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      logic one_ahead;
      logic two_ahead;
      one_ahead = 1'b0;
      two_ahead = 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        if (i != j) begin
          two_ahead = two_ahead | (one_ahead & ahead[i][j]);
          one_ahead = one_ahead | ahead[i][j];
        end
      end
      is_lowest[j] = entry_valid[j] && !one_ahead;
      is_second[j] = entry_valid[j] && one_ahead && !two_ahead;
    end
  end

  always_comb begin
    lowest_slot = '0;
    second_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      lowest_slot |= is_lowest[s] ? SLOT_IDX_W'(s) : '0;
      second_slot |= is_second[s] ? SLOT_IDX_W'(s) : '0;
    end
  end

  assign lowest_valid = |is_lowest;
  assign second_valid = |is_second;

endmodule
