// Lancetfish-PRE top level: hub logic and the eight bank partitions
module lancetfish_pre
  import pre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pkt_valid,
  output logic                   pkt_ready,
  input  logic [127:0]           pkt_addr,
  input  logic [15:0]            pkt_len,
  output logic                   score_valid,
  output logic [15:0]            score_p64,
  output logic [15:0]            score_p56,
  output logic [15:0]            score_p48,
  output logic [15:0]            score_p32,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int BANKS = LEVELS * WAYS;

  // Resets
  logic rst_n_sync;
  logic rst_engine_n;
  logic rst_ingress_n;
  logic rst_config_n;
  logic rst_merge_n;
  logic [LEVELS-1:0] rst_level_n;
  logic [LEVELS-1:0][WAYS-1:0] rst_bank_n;
  logic hreset_clk_n;

  pre_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n_sync)
  );

  // One reset copy for each unit and partition. A single hub register drove the
  // whole strip and missed setup, and these copies are placed beside their loads.
  always_ff @(posedge clk) begin
    rst_engine_n <= rst_n_sync;
    rst_ingress_n <= rst_n_sync;
    rst_config_n <= rst_n_sync;
    rst_merge_n <= rst_n_sync;
    rst_level_n <= {LEVELS{rst_n_sync}};
    rst_bank_n <= {LEVELS*WAYS{rst_n_sync}};
  end

  pre_sync u_hreset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(hresetn),
    .q(hreset_clk_n)
  );

  // Configuration, counters and snapshot
  logic config_request;
  logic [4:0] config_index;
  logic [31:0] config_word;
  logic config_acknowledge;
  logic snapshot_request;
  logic [9:0] snapshot_address;
  logic snapshot_acknowledge;
  logic [31:0] snapshot_word;

  logic enable;
  logic [31:0] epoch_length;
  logic [WEIGHTS-1:0][SCORE_W-1:0] weight;
  logic [LEVELS-1:0][WAYS-1:0][KEY_W-1:0] seed;
  logic flush_request;

  pre_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .rst_n(rst_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .config_request(config_request),
    .config_index(config_index),
    .config_word(config_word),
    .config_acknowledge(config_acknowledge),
    .snapshot_request(snapshot_request),
    .snapshot_address(snapshot_address),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_word(snapshot_word)
  );

  // Engine control
  logic [1:0] phase;
  logic pkt_ready_q;
  logic accept;
  logic [EPOCH_W-1:0] epoch;
  logic clear_command;
  logic relocation_enable;
  logic running;
  logic clearing;
  logic drained;

  pre_engine_ctrl u_engine_ctrl (
    .clk(clk),
    .rst_n(rst_engine_n),
    .enable(enable),
    .epoch_length(epoch_length),
    .flush_request(flush_request),
    .pkt_valid(pkt_valid),
    .phase(phase),
    .pkt_ready(pkt_ready_q),
    .accept(accept),
    .epoch(epoch),
    .clear_command(clear_command),
    .relocation_enable(relocation_enable),
    .running(running),
    .clearing(clearing),
    .drained(drained)
  );

  // Ingress and lookup hashes
  logic lookup_valid;
  logic [LEVELS-1:0][KEY_W-1:0] lookup_key;
  logic [LEVELS-1:0][WAYS-1:0][BUCKET_W-1:0] lookup_bucket;
  logic [EPOCH_W-1:0] lookup_epoch;
  logic stage_valid;
  logic [LEVELS-1:0][KEY_W-1:0] stage_key;
  logic [LEVELS-1:0][WAYS-1:0][BUCKET_W-1:0] stage_bucket;
  logic [SCORE_W-1:0] stage_weight;
  logic [EPOCH_W-1:0] stage_epoch;

  pre_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_ingress_n),
    .phase(phase),
    .accept(accept),
    .prefix(pkt_addr[127:64]),
    .pkt_len(pkt_len),
    .epoch(epoch),
    .weight(weight),
    .seed(seed),
    .lookup_valid(lookup_valid),
    .lookup_key(lookup_key),
    .lookup_bucket(lookup_bucket),
    .lookup_epoch(lookup_epoch),
    .stage_valid(stage_valid),
    .stage_key(stage_key),
    .stage_bucket(stage_bucket),
    .stage_weight(stage_weight),
    .stage_epoch(stage_epoch)
  );

  // Level controllers and partitions
  logic [LEVELS-1:0][WAYS-1:0][CMD_W-1:0] cmd_data;
  logic [LEVELS-1:0][WAYS-1:0][RES_W-1:0] res_data;
  logic [LEVELS-1:0] decision_valid;
  logic [LEVELS-1:0][SCORE_W-1:0] decision_score;
  logic [LEVELS-1:0][7:0][1:0] increment;
  logic [LEVELS-1:0][2:0] stash_count;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    pre_level_ctrl u_level_ctrl (
      .clk(clk),
      .rst_n(rst_level_n[l]),
      .phase(phase),
      .clear_command(clear_command),
      .relocation_enable(relocation_enable),
      .lookup_valid(lookup_valid),
      .lookup_key(lookup_key[l]),
      .lookup_bucket(lookup_bucket[l]),
      .lookup_epoch(lookup_epoch),
      .stage_valid(stage_valid),
      .stage_key(stage_key[l]),
      .stage_bucket(stage_bucket[l]),
      .stage_weight(stage_weight),
      .stage_epoch(stage_epoch),
      .seed(seed[l]),
      .cmd_data(cmd_data[l]),
      .res_data(res_data[l]),
      .decision_valid(decision_valid[l]),
      .decision_score(decision_score[l]),
      .increment(increment[l]),
      .stash_count(stash_count[l])
    );
  end

  pre_bank u_bank_l0_w0 (
    .clk(clk), .rst_n(rst_bank_n[0][0]), .cmd_data(cmd_data[0][0]), .res_data(res_data[0][0]),
    .scan_en(scan_en), .scan_in(scan_in[1:0]), .scan_out(scan_out[1:0])
  );
  pre_bank u_bank_l0_w1 (
    .clk(clk), .rst_n(rst_bank_n[0][1]), .cmd_data(cmd_data[0][1]), .res_data(res_data[0][1]),
    .scan_en(scan_en), .scan_in(scan_in[3:2]), .scan_out(scan_out[3:2])
  );
  pre_bank u_bank_l1_w0 (
    .clk(clk), .rst_n(rst_bank_n[1][0]), .cmd_data(cmd_data[1][0]), .res_data(res_data[1][0]),
    .scan_en(scan_en), .scan_in(scan_in[5:4]), .scan_out(scan_out[5:4])
  );
  pre_bank u_bank_l1_w1 (
    .clk(clk), .rst_n(rst_bank_n[1][1]), .cmd_data(cmd_data[1][1]), .res_data(res_data[1][1]),
    .scan_en(scan_en), .scan_in(scan_in[7:6]), .scan_out(scan_out[7:6])
  );
  pre_bank u_bank_l2_w0 (
    .clk(clk), .rst_n(rst_bank_n[2][0]), .cmd_data(cmd_data[2][0]), .res_data(res_data[2][0]),
    .scan_en(scan_en), .scan_in(scan_in[9:8]), .scan_out(scan_out[9:8])
  );
  pre_bank u_bank_l2_w1 (
    .clk(clk), .rst_n(rst_bank_n[2][1]), .cmd_data(cmd_data[2][1]), .res_data(res_data[2][1]),
    .scan_en(scan_en), .scan_in(scan_in[11:10]), .scan_out(scan_out[11:10])
  );
  pre_bank u_bank_l3_w0 (
    .clk(clk), .rst_n(rst_bank_n[3][0]), .cmd_data(cmd_data[3][0]), .res_data(res_data[3][0]),
    .scan_en(scan_en), .scan_in(scan_in[13:12]), .scan_out(scan_out[13:12])
  );
  pre_bank u_bank_l3_w1 (
    .clk(clk), .rst_n(rst_bank_n[3][1]), .cmd_data(cmd_data[3][1]), .res_data(res_data[3][1]),
    .scan_en(scan_en), .scan_in(scan_in[15:14]), .scan_out(scan_out[15:14])
  );

  // Top chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:2*BANKS] = '0;

  // Configuration, counters and snapshot on the clk side
  pre_cfg_clk u_cfg_clk (
    .clk(clk),
    .rst_n(rst_config_n),
    .hreset_n(hreset_clk_n),
    .config_request(config_request),
    .config_index(config_index),
    .config_word(config_word),
    .config_acknowledge(config_acknowledge),
    .snapshot_request(snapshot_request),
    .snapshot_address(snapshot_address),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_word(snapshot_word),
    .drained(drained),
    .running(running),
    .clearing(clearing),
    .epoch(epoch),
    .accept(accept),
    .increment(increment),
    .stash_count(stash_count),
    .enable(enable),
    .epoch_length(epoch_length),
    .weight(weight),
    .seed(seed),
    .flush_request(flush_request)
  );

  // Scores for the policer
  logic score_valid_q;
  logic [LEVELS-1:0][SCORE_W-1:0] score;

  pre_merge u_merge (
    .clk(clk),
    .rst_n(rst_merge_n),
    .phase(phase),
    .decision_valid(decision_valid),
    .decision_score(decision_score),
    .score_valid(score_valid_q),
    .score(score)
  );

  // rst_n reaches the registers only four edges after it falls, and they are
  // unknown at power-up, so the port itself holds both valid signals low. The
  // scores are left to the registers because a gate on all 64 of them does not
  // fit between the port delays.
  assign pkt_ready = pkt_ready_q && rst_n;
  assign score_valid = score_valid_q && rst_n;
  assign score_p64 = score[0];
  assign score_p56 = score[1];
  assign score_p48 = score[2];
  assign score_p32 = score[3];

  // The /64 key is the longest prefix, and the top chains have no flops yet
  logic unused_inputs;
  assign unused_inputs = ^{pkt_addr[63:0], scan_in[SCAN_CHAINS-1:2*BANKS]};

endmodule
