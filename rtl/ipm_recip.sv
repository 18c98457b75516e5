// ============================================================================
// ipm_recip.sv
// Pipelined FP32 reciprocal, radix-2 digit recurrence
// ============================================================================

module ipm_recip
  import ipm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_in,
  input  logic [31:0] operand,
  output logic [31:0] result,
  output logic        error,
  output logic        valid_out
);

  localparam int STEPS    = 13;
  localparam int PER_STEP = 2;
  localparam int DIGITS   = STEPS * PER_STEP;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [7:0] exponent;
  logic       zero;
  logic       special;

  assign exponent = operand[30:23];
  assign zero     = exponent == 8'd0;
  assign special  = exponent == 8'hFF;

  logic [23:0]        divisor      [STEPS+1];
  logic [23:0]        remainder    [STEPS+1];
  logic [DIGITS-1:0]  quotient     [STEPS+1];
  logic signed [11:0] exponent_out [STEPS+1];
  logic               sign         [STEPS+1];
  logic               fault        [STEPS+1];
  logic [STEPS+2:0]   valid;

  // the partial remainder starts at 0.5, below every divisor
  always_ff @(posedge clk) begin
    divisor[0]      <= {1'b1, operand[22:0]};
    remainder[0]    <= 24'h40_0000;
    quotient[0]     <= '0;
    exponent_out[0] <= 12'sd253 - 12'(exponent);
    sign[0]         <= operand[31];
    fault[0]        <= zero | special;
  end

  // ==========================================================================
  // Recurrence
  // ==========================================================================

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic [23:0]       next_remainder;
    logic [DIGITS-1:0] next_quotient;

    always_comb begin
      logic [24:0] doubled;
      next_remainder = remainder[step];
      next_quotient  = quotient[step];
      for (int digit = 0; digit < PER_STEP; digit++) begin
        doubled = {next_remainder, 1'b0};
        if (doubled >= {1'b0, divisor[step]}) begin
          next_remainder = 24'(doubled - {1'b0, divisor[step]});
          next_quotient  = {next_quotient[DIGITS-2:0], 1'b1};
        end else begin
          next_remainder = doubled[23:0];
          next_quotient  = {next_quotient[DIGITS-2:0], 1'b0};
        end
      end
    end

    always_ff @(posedge clk) begin
      divisor[step+1]      <= divisor[step];
      remainder[step+1]    <= next_remainder;
      quotient[step+1]     <= next_quotient;
      exponent_out[step+1] <= exponent_out[step];
      sign[step+1]         <= sign[step];
      fault[step+1]        <= fault[step];
    end
  end

  // ==========================================================================
  // Round and pack
  // ==========================================================================

  logic [DIGITS-1:0]  final_quotient;
  logic [DIGITS-1:0]  magnitude;
  logic signed [11:0] leading_exponent;
  logic [31:0]        rounded;
  logic               overflow;
  logic [31:0]        rounded_q;
  logic               fault_q;

  // the top quotient bit is set only for a divisor of exactly 1.0
  assign final_quotient   = quotient[STEPS];
  assign magnitude        = final_quotient[DIGITS-1] ? final_quotient : {final_quotient[DIGITS-2:0], 1'b0};
  assign leading_exponent = exponent_out[STEPS] + 12'(final_quotient[DIGITS-1]);

  ipm_fp_round #(
    .WIDTH (DIGITS)
  ) u_round (
    .sign      (sign[STEPS]),
    .magnitude (magnitude),
    .sticky_in (remainder[STEPS] != 24'd0),
    .exponent  (leading_exponent),
    .word      (rounded),
    .overflow  (overflow)
  );

  always_ff @(posedge clk) begin
    rounded_q <= (fault[STEPS] | overflow) ? FP_QNAN : rounded;
    fault_q   <= fault[STEPS] | overflow;
    result    <= rounded_q;
    error     <= fault_q & valid[STEPS+1];
  end

  // ==========================================================================
  // Valid
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[STEPS+1:0], valid_in};
  end

  assign valid_out = valid[STEPS+2];

endmodule
