// Packet register, key cut, length class and the eight lookup hashes
module pre_ingress
  import pre_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [1:0]                               phase,
  input  logic                                     accept,
  input  logic [KEY_W-1:0]                         prefix,
  input  logic [15:0]                              pkt_len,
  input  logic [EPOCH_W-1:0]                       epoch,
  input  logic [WEIGHTS-1:0][SCORE_W-1:0]          weight,
  input  logic [LEVELS-1:0][WAYS-1:0][KEY_W-1:0]   seed,
  output logic                                     lookup_valid,
  output logic [LEVELS-1:0][KEY_W-1:0]             lookup_key,
  output logic [LEVELS-1:0][WAYS-1:0][BUCKET_W-1:0] lookup_bucket,
  output logic [EPOCH_W-1:0]                       lookup_epoch,
  output logic                                     stage_valid,
  output logic [LEVELS-1:0][KEY_W-1:0]             stage_key,
  output logic [LEVELS-1:0][WAYS-1:0][BUCKET_W-1:0] stage_bucket,
  output logic [SCORE_W-1:0]                       stage_weight,
  output logic [EPOCH_W-1:0]                       stage_epoch
);

  logic [KEY_W-1:0] address;
  logic [1:0] length_class;
  logic [SCORE_W-1:0] lookup_weight;

  // Packet at the acceptance edge; the epoch is taken even without a packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      address <= '0;
      length_class <= '0;
      lookup_epoch <= '0;
    end else if (phase == 2'd0) begin
      lookup_valid <= accept;
      lookup_epoch <= epoch;
      if (accept) begin
        address <= prefix;
        if (pkt_len < 16'd128) begin
          length_class <= 2'd0;
        end else if (pkt_len < 16'd512) begin
          length_class <= 2'd1;
        end else if (pkt_len < 16'd1024) begin
          length_class <= 2'd2;
        end else begin
          length_class <= 2'd3;
        end
      end
    end
  end

  assign lookup_weight = weight[length_class];

  function automatic logic [LEVELS-1:0][KEY_W-1:0] cut(input logic [KEY_W-1:0] prefix64);
    return {{prefix64[63:32], 32'h0}, {prefix64[63:16], 16'h0}, {prefix64[63:8], 8'h0}, prefix64};
  endfunction

  // Prefix keys, zero-filled
  assign lookup_key = cut(address);

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      pre_hash u_hash (
        .key(lookup_key[l]),
        .seed(seed[l][w]),
        .way(1'(w)),
        .index(lookup_bucket[l][w])
      );
    end
  end

  // Lookup stages at A+1 and A+4, which the level controllers decide from at A+7
  logic stage1_valid;
  logic [KEY_W-1:0] stage1_address;
  logic [LEVELS-1:0][WAYS-1:0][BUCKET_W-1:0] stage1_bucket;
  logic [SCORE_W-1:0] stage1_weight;
  logic [EPOCH_W-1:0] stage1_epoch;
  logic [KEY_W-1:0] stage_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_address <= '0;
      stage1_bucket <= '0;
      stage1_weight <= '0;
      stage1_epoch <= '0;
      stage_valid <= 1'b0;
      stage_address <= '0;
      stage_bucket <= '0;
      stage_weight <= '0;
      stage_epoch <= '0;
    end else if (phase == 2'd1) begin
      stage1_valid <= lookup_valid;
      stage1_address <= address;
      stage1_bucket <= lookup_bucket;
      stage1_weight <= lookup_weight;
      stage1_epoch <= lookup_epoch;
      stage_valid <= stage1_valid;
      stage_address <= stage1_address;
      stage_bucket <= stage1_bucket;
      stage_weight <= stage1_weight;
      stage_epoch <= stage1_epoch;
    end
  end

  assign stage_key = cut(stage_address);

endmodule
