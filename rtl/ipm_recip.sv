// ============================================================================
// ipm_recip.sv
// Pipelined FP32 reciprocal, radix-2 digit recurrence
// ============================================================================

module ipm_recip
  import ipm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  logic               entry_clk;
  logic [23:0]        entry_divisor;
  logic [23:0]        entry_remainder;
  logic [DIGITS-1:0]  entry_quotient;
  logic signed [11:0] entry_exponent_out;
  logic               entry_sign;
  logic               entry_fault;

  // stage data clocked with its valid bit
  ipm_clock_gate u_entry_gate (
    .clk     (clk),
    .en      (valid_in),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (entry_clk)
  );

  // the partial remainder starts at 0.5, below every divisor
  always_ff @(posedge entry_clk) begin
    entry_divisor      <= {1'b1, operand[22:0]};
    entry_remainder    <= 24'h40_0000;
    entry_quotient     <= '0;
    entry_exponent_out <= 12'sd253 - 12'(exponent);
    entry_sign         <= operand[31];
    entry_fault        <= zero | special;
  end

  assign divisor[0]      = entry_divisor;
  assign remainder[0]    = entry_remainder;
  assign quotient[0]     = entry_quotient;
  assign exponent_out[0] = entry_exponent_out;
  assign sign[0]         = entry_sign;
  assign fault[0]        = entry_fault;

  // ==========================================================================
  // Recurrence
  // ==========================================================================

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic [23:0]        next_remainder;
    logic [DIGITS-1:0]  next_quotient;
    logic               step_clk;
    logic [23:0]        stage_divisor;
    logic [23:0]        stage_remainder;
    logic [DIGITS-1:0]  stage_quotient;
    logic signed [11:0] stage_exponent_out;
    logic               stage_sign;
    logic               stage_fault;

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

    ipm_clock_gate u_gate (
      .clk     (clk),
      .en      (valid[step]),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (step_clk)
    );

    always_ff @(posedge step_clk) begin
      stage_divisor      <= divisor[step];
      stage_remainder    <= next_remainder;
      stage_quotient     <= next_quotient;
      stage_exponent_out <= exponent_out[step];
      stage_sign         <= sign[step];
      stage_fault        <= fault[step];
    end

    assign divisor[step+1]      = stage_divisor;
    assign remainder[step+1]    = stage_remainder;
    assign quotient[step+1]     = stage_quotient;
    assign exponent_out[step+1] = stage_exponent_out;
    assign sign[step+1]         = stage_sign;
    assign fault[step+1]        = stage_fault;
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
  logic               round_clk;
  logic               result_clk;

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

  ipm_clock_gate u_round_gate (
    .clk     (clk),
    .en      (valid[STEPS]),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (round_clk)
  );

  ipm_clock_gate u_result_gate (
    .clk     (clk),
    .en      (valid[STEPS+1]),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (result_clk)
  );

  always_ff @(posedge round_clk) begin
    rounded_q <= (fault[STEPS] | overflow) ? FP_QNAN : rounded;
    fault_q   <= fault[STEPS] | overflow;
  end

  always_ff @(posedge result_clk) result <= rounded_q;

  always_ff @(posedge clk) error <= fault_q & valid[STEPS+1];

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
