// ============================================================================
// ipm_sqrt.sv
// Pipelined FP32 square root, radix-2 digit recurrence
// ============================================================================

module ipm_sqrt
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
  localparam int DIGITS   = 25;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [7:0] exponent;
  logic       zero;
  logic       special;
  logic [8:0] exponent_sum;

  assign exponent     = operand[30:23];
  assign zero         = exponent == 8'd0;
  assign special      = exponent == 8'hFF;
  assign exponent_sum = 9'(exponent) + 9'd127;

  logic [24:0]        radicand     [STEPS+1];
  logic [26:0]        remainder    [STEPS+1];
  logic [DIGITS-1:0]  root         [STEPS+1];
  logic [7:0]         exponent_out [STEPS+1];
  logic               fault        [STEPS+1];
  logic [STEPS+2:0]   valid;

  // an even unbiased exponent takes the significand one place up
  always_ff @(posedge clk) begin
    radicand[0]     <= exponent[0] ? {1'b0, 1'b1, operand[22:0]} : {1'b1, operand[22:0], 1'b0};
    remainder[0]    <= '0;
    root[0]         <= '0;
    exponent_out[0] <= exponent_sum[8:1];
    fault[0]        <= zero | special | operand[31];
  end

  // ==========================================================================
  // Recurrence
  // ==========================================================================

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic [26:0]       next_remainder;
    logic [DIGITS-1:0] next_root;

    always_comb begin
      logic [49:0] wide;
      logic [28:0] shifted;
      logic [28:0] trial;
      wide           = {radicand[step], 25'd0};
      next_remainder = remainder[step];
      next_root      = root[step];
      for (int digit = 0; digit < PER_STEP; digit++) begin
        if (step * PER_STEP + digit < DIGITS) begin
          shifted = {next_remainder, wide[49 - 2 * (step * PER_STEP + digit) -: 2]};
          trial   = {2'b00, next_root, 2'b01};
          if (shifted >= trial) begin
            next_remainder = 27'(shifted - trial);
            next_root      = {next_root[DIGITS-2:0], 1'b1};
          end else begin
            next_remainder = shifted[26:0];
            next_root      = {next_root[DIGITS-2:0], 1'b0};
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      radicand[step+1]     <= radicand[step];
      remainder[step+1]    <= next_remainder;
      root[step+1]         <= next_root;
      exponent_out[step+1] <= exponent_out[step];
      fault[step+1]        <= fault[step];
    end
  end

  // ==========================================================================
  // Round and pack
  // ==========================================================================

  logic [31:0] rounded;
  logic        overflow;
  logic [31:0] rounded_q;
  logic        fault_q;

  ipm_fp_round #(
    .WIDTH (DIGITS + 1)
  ) u_round (
    .sign      (1'b0),
    .magnitude ({root[STEPS], 1'b0}),
    .sticky_in (remainder[STEPS] != 27'd0),
    .exponent  (12'(exponent_out[STEPS])),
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
