// -----------------------------------------------------------------------------
// wme_reset_sync.sv
// Synchronizer chain with asynchronous clear
// -----------------------------------------------------------------------------
module wme_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic              clk,
  input  logic              clear_n,
  output logic [STAGES-1:0] stages
);

  // Every stage clears at once and fills with ones from stage 0
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
    end
  end

endmodule
