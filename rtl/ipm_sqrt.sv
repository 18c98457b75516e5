// ============================================================================
// ipm_sqrt.sv
// Pipelined FP32 square root, radix-2 digit recurrence
// ============================================================================

module ipm_sqrt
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
  logic               entry_clk;
  logic [24:0]        entry_radicand;
  logic [26:0]        entry_remainder;
  logic [DIGITS-1:0]  entry_root;
  logic [7:0]         entry_exponent_out;
  logic               entry_fault;

  // stage data clocked with its valid bit
  ipm_clock_gate u_entry_gate (
    .clk     (clk),
    .en      (valid_in),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (entry_clk)
  );

  // an even unbiased exponent takes the significand one place up
  always_ff @(posedge entry_clk) begin
    entry_radicand     <= exponent[0] ? {1'b0, 1'b1, operand[22:0]} : {1'b1, operand[22:0], 1'b0};
    entry_remainder    <= '0;
    entry_root         <= '0;
    entry_exponent_out <= exponent_sum[8:1];
    entry_fault        <= zero | special | operand[31];
  end

  assign radicand[0]     = entry_radicand;
  assign remainder[0]    = entry_remainder;
  assign root[0]         = entry_root;
  assign exponent_out[0] = entry_exponent_out;
  assign fault[0]        = entry_fault;

  // ==========================================================================
  // Recurrence
  // ==========================================================================

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic [26:0]       next_remainder;
    logic [DIGITS-1:0] next_root;
    logic              step_clk;
    logic [24:0]       stage_radicand;
    logic [26:0]       stage_remainder;
    logic [DIGITS-1:0] stage_root;
    logic [7:0]        stage_exponent_out;
    logic              stage_fault;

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

    ipm_clock_gate u_gate (
      .clk     (clk),
      .en      (valid[step]),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (step_clk)
    );

    always_ff @(posedge step_clk) begin
      stage_radicand     <= radicand[step];
      stage_remainder    <= next_remainder;
      stage_root         <= next_root;
      stage_exponent_out <= exponent_out[step];
      stage_fault        <= fault[step];
    end

    assign radicand[step+1]     = stage_radicand;
    assign remainder[step+1]    = stage_remainder;
    assign root[step+1]         = stage_root;
    assign exponent_out[step+1] = stage_exponent_out;
    assign fault[step+1]        = stage_fault;
  end

  // ==========================================================================
  // Round and pack
  // ==========================================================================

  logic [31:0] rounded;
  logic        overflow;
  logic [31:0] rounded_q;
  logic        fault_q;
  logic        round_clk;
  logic        result_clk;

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
