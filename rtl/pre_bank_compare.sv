// Parity, key match and decay of one slot of a freshly read row
module pre_bank_compare
  import pre_pkg::*;
(
  input logic [KEY_W-1:0] slot_key,
  input logic [META_FIELD_W-1:0] slot_meta,
  input logic [KEY_W-1:0] lookup_key,
  input logic [EPOCH_W-1:0] epoch,
  input logic written,
  output logic match,
  output logic empty,
  output logic parity_error,
  output logic [SCORE_W-1:0] decayed,
  output logic key_parity
);

  logic valid;

  assign valid = slot_meta[META_VALID_BIT];
  assign key_parity = ^slot_key;
  // A slot written at the capture edge carries parity made by the write, so it is not checked
  assign parity_error = valid && !written && (key_parity ^ (^slot_meta[META_PARITY_BIT:0]));
  assign empty = !valid || parity_error;
  assign match = !empty && (slot_key == lookup_key);

  pre_bank_decay u_decay (
    .score(slot_meta[META_SCORE_LSB +: SCORE_W]),
    .stamp(slot_meta[META_STAMP_LSB +: EPOCH_W]),
    .epoch(epoch),
    .decayed(decayed)
  );

  logic unused;
  assign unused = ^slot_meta[META_FIELD_W-1:META_PARITY_BIT+1];

endmodule
