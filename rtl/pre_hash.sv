// Bucket index of one way: seed XOR, nibble S-boxes, byte fold
module pre_hash
  import pre_pkg::*;
(
  input  logic [KEY_W-1:0]    key,
  input  logic [KEY_W-1:0]    seed,
  input  logic                way,
  output logic [BUCKET_W-1:0] index
);

  localparam int NIBBLES = KEY_W / 4;
  localparam int BYTES = KEY_W / 8;

  function automatic logic [3:0] sbox(input logic [3:0] value);
    case (value)
      4'h0: return 4'hC;
      4'h1: return 4'h5;
      4'h2: return 4'h6;
      4'h3: return 4'hB;
      4'h4: return 4'h9;
      4'h5: return 4'h0;
      4'h6: return 4'hA;
      4'h7: return 4'hD;
      4'h8: return 4'h3;
      4'h9: return 4'hE;
      4'hA: return 4'hF;
      4'hB: return 4'h8;
      4'hC: return 4'h4;
      4'hD: return 4'h7;
      4'hE: return 4'h1;
      default: return 4'h2;
    endcase
  endfunction

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    logic [7:0] rotated;
    for (int b = 0; b < 8; b++) begin
      rotated[(b + amount) % 8] = value[b];
    end
    return rotated;
  endfunction

  logic [KEY_W-1:0] mixed;
  logic [KEY_W-1:0] substituted;

  assign mixed = key ^ seed;

  always_comb begin
    for (int n = 0; n < NIBBLES; n++) begin
      substituted[4*n +: 4] = sbox(mixed[4*n +: 4]);
    end
  end

  // Fold, way 1 rotates byte k left by k
  // Rotations alone keep the parity of the byte, so the two indices of a key
  // would always have equal parity and half the bucket pairs could never occur.
  // Way 1 therefore also adds the last byte shifted right by one.
  logic [7:0] last_byte;

  assign last_byte = substituted[KEY_W-1 -: 8];

  always_comb begin
    index = '0;
    for (int k = 0; k < BYTES; k++) begin
      index ^= way ? rotate_left(substituted[8*k +: 8], k) : substituted[8*k +: 8];
    end
    if (way) begin
      index ^= last_byte >> 1;
    end
  end

endmodule
