// ============================================================================
// ipm_reset_stage.sv
// Re-timing flop of one region's synchronized reset
// ============================================================================

module ipm_reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic rst_n_sync,
  output logic rst_n_region
);

  // Every region has its own copy of this flop, placed beside the region,
  // so synthesis must not join the copies although they hold equal values.
  (* keep *) logic stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stage <= 1'b0;
    else        stage <= rst_n_sync;
  end

  // test mode bypass
  assign rst_n_region = test_mode ? rst_n : stage;

endmodule
