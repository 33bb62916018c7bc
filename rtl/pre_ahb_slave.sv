// AHB-Lite slave on hclk: register copies and the hclk ends of the crossings.
// Configuration reads come from the local copy without wait states. Writes
// wait for the clk side to take the word, and counter, STATUS and EPOCH reads
// wait for a snapshot, which ends in ERROR while the engine is held in reset.
module pre_ahb_slave
  import pre_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        config_request,
  output logic [4:0]  config_index,
  output logic [31:0] config_word,
  input  logic        config_acknowledge,

  output logic        snapshot_request,
  output logic [9:0]  snapshot_address,
  input  logic        snapshot_acknowledge,
  input  logic [31:0] snapshot_word
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    WRITE_WAIT,
    SNAPSHOT_WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;

  // Engine reset seen from hclk
  logic engine_ready;

  pre_sync u_engine_reset_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .d(rst_n),
    .q(engine_ready)
  );

  // Address decode
  logic [9:0] word;
  logic is_ctrl;
  logic is_length;
  logic is_weight;
  logic is_seed;
  logic writable;
  logic snapshot;
  logic [4:0] index;

  assign word = haddr[11:2];

  // Reads return the whole word, and BUSY is taken like IDLE
  logic unused_bits;
  assign unused_bits = ^{haddr[1:0], htrans[0]};
  assign is_ctrl = word == 10'h000;
  assign is_length = word == 10'h002;
  assign is_weight = word[9:2] == 8'h01;
  assign is_seed = word[9:4] == 6'h01;
  assign writable = is_ctrl || is_length || is_weight || is_seed;
  assign snapshot = word == 10'h001 || word == 10'h003 || word == 10'h040 || word[9:5] == 5'h03;

  always_comb begin
    if (is_ctrl) begin
      index = 5'd0;
    end else if (is_length) begin
      index = 5'd1;
    end else if (is_weight) begin
      index = 5'd2 + 5'(word[1:0]);
    end else begin
      index = 5'd6 + 5'(word[3:0]);
    end
  end

  // hclk copy of the configuration
  logic enable;
  logic [31:0] epoch_length;
  logic [WEIGHTS-1:0][SCORE_W-1:0] weight;
  logic [SEED_WORDS-1:0][31:0] seed_word;
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (is_ctrl) begin
      read_data[0] = enable;
    end else if (is_length) begin
      read_data = epoch_length;
    end else if (is_weight) begin
      read_data[SCORE_W-1:0] = weight[word[1:0]];
    end else if (is_seed) begin
      read_data = seed_word[word[3:0]];
    end
  end

  logic transfer;
  logic accepting;
  logic config_done;
  logic snapshot_done;
  logic config_acknowledge_sync;
  logic snapshot_acknowledge_sync;

  assign transfer = hsel && htrans[1] && hready;
  assign accepting = state == IDLE || state == ERROR_SECOND;
  assign config_done = config_acknowledge_sync == config_request;
  assign snapshot_done = snapshot_acknowledge_sync == snapshot_request;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      hrdata <= '0;
      config_request <= 1'b0;
      config_index <= '0;
      config_word <= '0;
      enable <= 1'b0;
      epoch_length <= EPOCH_LENGTH_RESET;
      weight <= {16'd16, 16'd8, 16'd4, 16'd1};
      seed_word <= '0;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          state <= IDLE;
          hrdata <= read_data;
          if (transfer) begin
            if (hwrite) begin
              if (writable && hsize == 3'd2) begin
                state <= WRITE_DATA;
                config_index <= index;
              end else begin
                state <= ERROR_FIRST;
              end
            end else if (!writable) begin
              state <= (snapshot && engine_ready) ? SNAPSHOT_WAIT : ERROR_FIRST;
            end
          end
        end

        WRITE_DATA: begin
          config_word <= hwdata;
          config_request <= !config_request;
          state <= WRITE_WAIT;
          if (config_index == 5'd0) begin
            enable <= hwdata[0];
          end else if (config_index == 5'd1) begin
            epoch_length <= hwdata;
          end else if (config_index < 5'd6) begin
            weight[config_index[1:0] - 2'd2] <= hwdata[SCORE_W-1:0];
          end else begin
            seed_word[4'(config_index - 5'd6)] <= hwdata;
          end
        end

        WRITE_WAIT: begin
          if (config_done) begin
            state <= IDLE;
          end
        end

        SNAPSHOT_WAIT: begin
          if (!engine_ready) begin
            state <= ERROR_FIRST;
          end else if (snapshot_done) begin
            hrdata <= snapshot_word;
            state <= IDLE;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign hreadyout = accepting;
  assign hresp = state == ERROR_FIRST || state == ERROR_SECOND;

  // Configuration handshake end, AHB reset domain
  pre_sync u_config_acknowledge_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(config_acknowledge),
    .q(config_acknowledge_sync)
  );

  // Snapshot handshake end, reset by either reset
  logic snapshot_reset_n;

  assign snapshot_reset_n = hresetn && engine_ready;

  pre_sync u_snapshot_acknowledge_sync (
    .clk(hclk),
    .rst_n(snapshot_reset_n),
    .d(snapshot_acknowledge),
    .q(snapshot_acknowledge_sync)
  );

  always_ff @(posedge hclk) begin
    if (!snapshot_reset_n) begin
      snapshot_request <= 1'b0;
      snapshot_address <= '0;
    end else if (accepting && transfer && !hwrite && !writable && snapshot) begin
      snapshot_request <= !snapshot_request;
      snapshot_address <= word;
    end
  end

endmodule
