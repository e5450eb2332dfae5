// ---------------------------------------------------------------------------
// cdeq_reset.sv: core reset port register and pipeline
// ---------------------------------------------------------------------------
module cdeq_reset #(
  parameter int STAGES = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [STAGES-1:0] stage_rst_n
);

  // Stage 0 is the port register. Stage k travels beside data that has been
  // registered k times after the port, so every stage leaves reset exactly
  // when the first sample that follows the reset reaches it.
  always_ff @(posedge clk) begin
    stage_rst_n <= {stage_rst_n[STAGES-2:0], rst_n};
  end

endmodule
