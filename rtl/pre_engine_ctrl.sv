// Phase and epoch counters, the drain and clear sequence, and pkt_ready.
// A clear request stops acceptance, waits out the packets in flight, sends one
// lookup command with clear set and then waits for the partitions' metadata
// clear before the epoch restarts at the next acceptance edge.
module pre_engine_ctrl
  import pre_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic [31:0]        epoch_length,
  input  logic               flush_request,
  input  logic               pkt_valid,
  output logic [1:0]         phase,
  output logic               pkt_ready,
  output logic               accept,
  output logic [EPOCH_W-1:0] epoch,
  output logic               clear_command,
  output logic               relocation_enable,
  output logic               running,
  output logic               clearing,
  output logic               drained
);

  // The partition writes rows 0 to 255 from the edge after it captures the
  // clear, so 264 cycles leave a few cycles before the first lookup read.
  localparam int DRAIN_CYCLES = 12;
  localparam int CLEAR_CYCLES = 264;
  localparam int COUNT_W = 9;

  typedef enum logic [1:0] {
    DRAIN,
    CLEAR,
    RUN
  } state_t;

  state_t state;
  state_t state_next;
  logic [COUNT_W-1:0] count;
  logic clear_sent;

  // Frame phase, edge number modulo three
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  // Drain and clear sequence
  always_comb begin
    state_next = state;
    case (state)
      DRAIN: if (count == '0) state_next = CLEAR;
      CLEAR: if (clear_sent && count == '0) state_next = RUN;
      default: ;
    endcase
    if (flush_request) begin
      state_next = DRAIN;
    end
  end

  assign clear_command = state == CLEAR && !clear_sent && phase == 2'd1;
  assign drained = state == DRAIN && count == '0 && !flush_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DRAIN;
      count <= COUNT_W'(DRAIN_CYCLES - 1);
      clear_sent <= 1'b0;
    end else begin
      state <= state_next;
      if (flush_request) begin
        count <= COUNT_W'(DRAIN_CYCLES - 1);
        clear_sent <= 1'b0;
      end else if (clear_command) begin
        count <= COUNT_W'(CLEAR_CYCLES - 1);
        clear_sent <= 1'b1;
      end else if (state != RUN && count != '0) begin
        count <= count - 1'b1;
      end
    end
  end

  // Acceptance, high in the cycle before every edge 3k
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_ready <= 1'b0;
    end else begin
      pkt_ready <= enable && phase == 2'd2 && state_next == RUN;
    end
  end

  assign accept = pkt_valid && pkt_ready;
  assign running = state == RUN && enable;
  assign clearing = state != RUN;
  assign relocation_enable = state == RUN;

  // Epoch, counted from the first acceptance edge after the clear. The cycle
  // count runs down from the clamped length to 1, which is registered first.
  logic [31:0] reload;
  logic [31:0] left;
  logic started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload <= EPOCH_LENGTH_RESET;
    end else if (epoch_length < 32'(MIN_EPOCH_LENGTH)) begin
      reload <= 32'(MIN_EPOCH_LENGTH);
    end else begin
      reload <= epoch_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != RUN) begin
      started <= 1'b0;
      left <= reload;
      epoch <= '0;
    end else if (started || phase == 2'd0) begin
      started <= 1'b1;
      if (left == 32'd1) begin
        left <= reload;
        epoch <= epoch + 1'b1;
      end else begin
        left <= left - 32'd1;
      end
    end
  end

endmodule
