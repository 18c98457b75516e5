// ============================================================================
// fma_gate.sv
// FMA against its mutant, compared wherever a result is valid
// ============================================================================

module fma_gate_proof (
  input logic        clk,
  input logic        rst_n,
  input logic [31:0] a,
  input logic [31:0] b,
  input logic [31:0] c,
  input logic        neg,
  input logic [1:0]  op,
  input logic        valid_in,
  output logic       differ
);

  logic [31:0] result;
  logic        error;
  logic        valid_out;
  logic [31:0] mutant_result;
  logic        mutant_error;
  logic        mutant_valid_out;

  ipm_fma u_design (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .a         (a),
    .b         (b),
    .c         (c),
    .neg       (neg),
    .op        (op),
    .valid_in  (valid_in),
    .result    (result),
    .error     (error),
    .valid_out (valid_out)
  );

  ipm_fma_mutant u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .a         (a),
    .b         (b),
    .c         (c),
    .neg       (neg),
    .op        (op),
    .valid_in  (valid_in),
    .result    (mutant_result),
    .error     (mutant_error),
    .valid_out (mutant_valid_out)
  );

  // The lane reads the result only with valid_out, and the error and valid
  // bits in every cycle. The prover must show that differ never rises.
  assign differ = valid_out != mutant_valid_out
               || error != mutant_error
               || (valid_out && result != mutant_result);

endmodule
