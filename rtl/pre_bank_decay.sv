// Decayed score of one entry at a given epoch
module pre_bank_decay
  import pre_pkg::*;
(
  input logic [SCORE_W-1:0] score,
  input logic [EPOCH_W-1:0] stamp,
  input logic [EPOCH_W-1:0] epoch,
  output logic [SCORE_W-1:0] decayed
);

  logic [EPOCH_W-1:0] age;

  assign age = epoch - stamp;
  assign decayed = (age >= EPOCH_W'(DECAY_LIMIT)) ? '0 : score >> age[3:0];

endmodule
