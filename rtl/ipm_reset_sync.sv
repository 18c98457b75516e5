// ============================================================================
// ipm_reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module ipm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) stage <= 2'b00;
    else        stage <= {stage[0], 1'b1};
  end

  // test mode bypass
  assign rst_n_sync = test_mode ? rst_n : stage[1];

endmodule
