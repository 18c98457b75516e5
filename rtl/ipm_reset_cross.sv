// ============================================================================
// ipm_reset_cross.sv
// Reset of one domain's crossing logic by both resets
// ============================================================================

module ipm_reset_cross (
  input  logic clk,
  input  logic rst_n,
  input  logic other_rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic       caught;
  logic [1:0] stage;

  // The other domain's reset clears only this flop at once, so a pulse of
  // any length is held until a clk edge, and it reaches the output through
  // two more flops. The output therefore asserts and releases on clk edges
  // for the other reset, and the logic that it clears never sees a clear
  // that lands inside the window of one of its own edges.
  always_ff @(posedge clk or negedge other_rst_n) begin
    if (!other_rst_n) caught <= 1'b0;
    else              caught <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stage <= 2'b00;
    else        stage <= {stage[0], caught};
  end

  // test mode bypass
  assign rst_n_sync = test_mode ? (rst_n & other_rst_n) : stage[1];

endmodule
