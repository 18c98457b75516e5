// ============================================================================
// ipm_lane.sv
// One processing element, register file and FMA
// ============================================================================

module ipm_lane
  import ipm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // command input register, cycle T+1
  input  logic             issue,
  input  logic [1:0]       op,
  input  logic             neg,
  input  logic             asel,
  input  logic             bsel,
  input  logic [1:0]       csel,
  input  logic [RF_AW-1:0] addr_a,
  input  logic [RF_AW-1:0] addr_b,
  input  logic [RF_AW-1:0] addr_c,
  input  logic [31:0]      bc_own,
  input  logic [31:0]      bc_other,

  // write-back, cycle T+6
  input  logic             done,
  input  logic             done_write,
  input  logic [RF_AW-1:0] done_addr,
  input  logic             done_min,

  // partial sum, cycle T+7
  output logic [31:0]      ps_word,
  output logic             ps_error
);

  logic [31:0] rf_a;
  logic [31:0] rf_b;
  logic [31:0] rf_c;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [31:0] result;
  logic        result_error;
  logic        result_valid;

  // ---------------------------------------------------------------- register file
  ipm_regfile u_rf (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_en    (done_write),
    .write_addr  (done_addr),
    .write_data  (result),
    .read_addr_a (addr_a),
    .read_addr_b (addr_b),
    .read_addr_c (addr_c),
    .read_data_a (rf_a),
    .read_data_b (rf_b),
    .read_data_c (rf_c)
  );

  // ---------------------------------------------------------------- operands
  assign operand_a = asel ? FP_ONE : rf_a;
  assign operand_b = bsel ? bc_own : rf_b;

  always_comb begin
    case (csel)
      CSEL_RF:       operand_c = rf_c;
      CSEL_BC_OTHER: operand_c = bc_other;
      default:       operand_c = FP_NEG_ZERO;
    endcase
  end

  // ---------------------------------------------------------------- FMA pipeline
  ipm_fma u_fma (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .a         (operand_a),
    .b         (operand_b),
    .c         (operand_c),
    .neg       (neg),
    .op        (op),
    .valid_in  (issue),
    .result    (result),
    .error     (result_error),
    .valid_out (result_valid)
  );

  // ---------------------------------------------------------------- partial sum
  // A lane that took no part sends the identity of the reduction, so rows
  // outside the problem drop out of every sum and minimum.
  always_ff @(posedge clk) begin
    if (done)          ps_word <= result;
    else if (done_min) ps_word <= FP_POS_INF;
    else               ps_word <= FP_NEG_ZERO;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) ps_error <= 1'b0;
    else        ps_error <= done & result_error;
  end

  // ---------------------------------------------------------------- checks
`ifndef SYNTHESIS
  // The FMA's own valid pipe has no reset, so the comparison waits until
  // every command that was in flight at a reset has left it.
  logic [FMA_STAGES:0] settled = '0;

  always_ff @(posedge clk) begin
    settled <= rst_n ? {settled[FMA_STAGES-1:0], 1'b1} : '0;
    if (settled[FMA_STAGES] && result_valid !== done)
      $error("%m: FMA valid_out %b disagrees with the piped lane enable %b", result_valid, done);
  end
`endif

endmodule
