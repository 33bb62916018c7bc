// Score register for the policer, A+8 and A+9
module pre_merge
  import pre_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [1:0]                      phase,
  input  logic [LEVELS-1:0]               decision_valid,
  input  logic [LEVELS-1:0][SCORE_W-1:0]  decision_score,
  output logic                            score_valid,
  output logic [LEVELS-1:0][SCORE_W-1:0]  score
);

  logic merge_valid;
  logic [LEVELS-1:0][SCORE_W-1:0] merge_score;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_score <= '0;
      score_valid <= 1'b0;
      score <= '0;
    end else begin
      merge_valid <= phase == 2'd2 && (&decision_valid);
      merge_score <= decision_score;
      score_valid <= merge_valid;
      score <= merge_valid ? merge_score : '0;
    end
  end

endmodule
