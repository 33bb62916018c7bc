// clk side of the configuration, the counters and the read snapshot.
// The configuration copy and its handshake end belong to the AHB reset domain
// and are kept through rst_n; the counters and the snapshot end reset with the engine.
module pre_cfg_clk
  import pre_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    hreset_n,

  input  logic                                    config_request,
  input  logic [4:0]                              config_index,
  input  logic [31:0]                             config_word,
  output logic                                    config_acknowledge,

  input  logic                                    snapshot_request,
  input  logic [9:0]                              snapshot_address,
  output logic                                    snapshot_acknowledge,
  output logic [31:0]                             snapshot_word,

  input  logic                                    drained,
  input  logic                                    running,
  input  logic                                    clearing,
  input  logic [EPOCH_W-1:0]                      epoch,
  input  logic                                    accept,
  input  logic [LEVELS-1:0][7:0][1:0]             increment,
  input  logic [LEVELS-1:0][2:0]                  stash_count,

  output logic                                    enable,
  output logic [31:0]                             epoch_length,
  output logic [WEIGHTS-1:0][SCORE_W-1:0]         weight,
  output logic [LEVELS-1:0][WAYS-1:0][KEY_W-1:0]  seed,
  output logic                                    flush_request
);

  localparam int WEIGHT_BASE = 2;
  localparam int SEED_BASE = 6;

  // Configuration copy
  logic config_request_sync;
  logic [SEED_WORDS-1:0][31:0] seed_word;
  logic seed_wait;
  logic flush_pulse;
  logic clear_counters;
  logic config_pending;
  logic config_seed;

  pre_sync u_config_request_sync (
    .clk(clk),
    .rst_n(hreset_n),
    .d(config_request),
    .q(config_request_sync)
  );

  assign config_pending = config_request_sync != config_acknowledge;
  assign config_seed = config_index >= 5'(SEED_BASE);

  // The copy resets eight edges after hresetn stops acceptance. A packet accepted at that edge is
  // still hashed and weighted at A+1, and hashes its victim's sibling bucket at A+8, with the
  // configuration under which it was accepted. Writes wait in the handshake until the copy is reset.
  localparam int COPY_RESET_DELAY = 8;

  logic [COPY_RESET_DELAY-1:0] copy_reset_line;
  logic copy_reset_n;
  logic config_take;
  logic config_done;

  always_ff @(posedge clk) begin
    copy_reset_line <= {copy_reset_line[COPY_RESET_DELAY-2:0], hreset_n};
  end

  assign copy_reset_n = copy_reset_line[COPY_RESET_DELAY-1];
  assign config_take = hreset_n && (&copy_reset_line) && config_pending;

  // A seed is taken only once the engine has drained, so no packet in flight
  // sees it; the engine then clears the table.
  assign config_done = config_take && (!config_seed || (seed_wait && (drained || !rst_n)));

  always_ff @(posedge clk) begin
    if (!hreset_n) begin
      config_acknowledge <= 1'b0;
    end else if (config_done) begin
      config_acknowledge <= config_request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!copy_reset_n) begin
      enable <= 1'b0;
      epoch_length <= EPOCH_LENGTH_RESET;
      weight <= {16'd16, 16'd8, 16'd4, 16'd1};
      seed_word <= '0;
      seed_wait <= 1'b0;
      flush_pulse <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      flush_pulse <= 1'b0;
      clear_counters <= 1'b0;
      if (config_take) begin
        if (!config_seed) begin
          if (config_index == 5'd0) begin
            enable <= config_word[0];
            flush_pulse <= config_word[1];
            clear_counters <= config_word[2];
          end else if (config_index == 5'd1) begin
            epoch_length <= config_word;
          end else begin
            weight[config_index[1:0] - 2'(WEIGHT_BASE)] <= config_word[SCORE_W-1:0];
          end
        end else if (!seed_wait) begin
          seed_wait <= 1'b1;
          flush_pulse <= 1'b1;
        end else if (drained || !rst_n) begin
          seed_wait <= 1'b0;
          seed_word[4'(config_index - 5'(SEED_BASE))] <= config_word;
        end
      end
    end
  end

  assign flush_request = flush_pulse || !hreset_n;

  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      for (int w = 0; w < WAYS; w++) begin
        seed[l][w] = {seed_word[4*l + 2*w + 1], seed_word[4*l + 2*w]};
      end
    end
  end

  // Counters, saturating
  logic [31:0] packets;
  logic [LEVELS-1:0][7:0][31:0] counter;
  logic accepted;

  function automatic logic [31:0] saturate_add(input logic [31:0] value, input logic [1:0] step);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'(step);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      accepted <= 1'b0;
      packets <= '0;
      counter <= '0;
    end else begin
      accepted <= accept;
      packets <= saturate_add(packets, {1'b0, accepted});
      for (int l = 0; l < LEVELS; l++) begin
        for (int c = 0; c < 8; c++) begin
          counter[l][c] <= saturate_add(counter[l][c], increment[l][c]);
        end
      end
    end
  end

  // Snapshot for counter, STATUS and EPOCH reads
  logic snapshot_reset_n;
  logic snapshot_request_sync;
  logic [31:0] status;
  logic [31:0] selected;

  assign snapshot_reset_n = rst_n && hreset_n;

  pre_sync u_snapshot_request_sync (
    .clk(clk),
    .rst_n(snapshot_reset_n),
    .d(snapshot_request),
    .q(snapshot_request_sync)
  );

  always_comb begin
    status = '0;
    status[0] = running;
    status[1] = clearing;
    for (int l = 0; l < LEVELS; l++) begin
      status[16 + 3*l +: 3] = stash_count[l];
    end
  end

  always_comb begin
    selected = '0;
    if (snapshot_address == 10'h001) begin
      selected = status;
    end else if (snapshot_address == 10'h003) begin
      selected = 32'(epoch);
    end else if (snapshot_address == 10'h040) begin
      selected = packets;
    end else if (snapshot_address[9:5] == 5'h03) begin
      selected = counter[snapshot_address[4:3]][snapshot_address[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!snapshot_reset_n) begin
      snapshot_acknowledge <= 1'b0;
      snapshot_word <= '0;
    end else if (snapshot_request_sync != snapshot_acknowledge) begin
      snapshot_acknowledge <= snapshot_request_sync;
      snapshot_word <= selected;
    end
  end

`ifndef SYNTHESIS
  // The slave launches the snapshot address at the hclk edge that toggles the request and
  // holds it until the acknowledge returns, so at each capture the address is the one that
  // stood when the synchronizer's first stage took the request, two edges before. The top's
  // functional constraints bound the address-to-word paths by that.
  logic checks_armed = 1'b0;
  logic [1:0] edges_out_of_reset;

  always_ff @(posedge clk) begin
    if (!snapshot_reset_n) begin
      checks_armed <= 1'b1;
      edges_out_of_reset <= '0;
    end else begin
      edges_out_of_reset <= {edges_out_of_reset[0], 1'b1};
    end
  end

  property snapshot_address_settled;
    @(posedge clk) disable iff (!checks_armed || !snapshot_reset_n)
      (snapshot_request_sync != snapshot_acknowledge && edges_out_of_reset[1])
        |-> (snapshot_address == $past(snapshot_address, 2));
  endproperty
  assert property (snapshot_address_settled)
    else $error("snapshot address changed within two clk edges of its capture");
`endif

endmodule
