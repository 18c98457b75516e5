// ============================================================================
// ipm_pivot.sv
// Pivot unit, reciprocal and square root
// ============================================================================

module ipm_pivot
  import ipm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  op,
  input  logic [31:0] operand,
  output logic [31:0] result,
  output logic        result_valid,
  output logic        err_sqrt,
  output logic        err_recip
);

  logic [31:0] recip_result;
  logic        recip_valid;
  logic [31:0] sqrt_result;
  logic        sqrt_valid;

  ipm_recip u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (op == PIV_RECIP),
    .operand   (operand),
    .result    (recip_result),
    .error     (err_recip),
    .valid_out (recip_valid)
  );

  ipm_sqrt u_sqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (op == PIV_SQRT),
    .operand   (operand),
    .result    (sqrt_result),
    .error     (err_sqrt),
    .valid_out (sqrt_valid)
  );

  assign result       = recip_valid ? recip_result : sqrt_result;
  assign result_valid = recip_valid | sqrt_valid;

endmodule
