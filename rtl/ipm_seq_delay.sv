// ============================================================================
// ipm_seq_delay.sv
// Fixed-length shift register for sequencer delay lines
// ============================================================================

module ipm_seq_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [DEPTH-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    if (RESET && !rst_n) begin
      stage <= '0;
    end else begin
      stage[0] <= d;
      for (int index = 1; index < DEPTH; index++) begin
        stage[index] <= stage[index-1];
      end
    end
  end

  assign q = stage[DEPTH-1];

endmodule
