// ============================================================================
// ipm_add4.sv
// FP32 four-input sum and minimum
// ============================================================================

module ipm_add4
  import ipm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][31:0] x,
  input  logic             mode,
  input  logic             valid_in,
  output logic [31:0]      result,
  output logic             error,
  output logic             valid_out
);

  // ==========================================================================
  // Stage 1: flush, align to the largest exponent, minimum
  // ==========================================================================

  logic [3:0][7:0]  exponent;
  logic [3:0][31:0] flushed;
  logic [3:0]       zero;
  logic [3:0]       special;
  logic [3:0]       nan;
  logic [7:0]       largest_01;
  logic [7:0]       largest_23;
  logic [7:0]       largest;
  logic [3:0][49:0] aligned;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      exponent[i] = x[i][30:23];
      zero[i]     = exponent[i] == 8'd0;
      special[i]  = exponent[i] == 8'hFF;
      nan[i]      = special[i] && (x[i][22:0] != 23'd0);
      flushed[i]  = zero[i] ? {x[i][31], 31'd0} : x[i];
    end
  end

  // zeros have exponent field 0, so they never win
  assign largest_01 = (exponent[1] > exponent[0]) ? exponent[1] : exponent[0];
  assign largest_23 = (exponent[3] > exponent[2]) ? exponent[3] : exponent[2];
  assign largest    = (largest_23 > largest_01) ? largest_23 : largest_01;

  // a shift of 50 or more empties the word
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      aligned[i] = zero[i] ? 50'd0 : ({1'b1, x[i][22:0], 26'd0} >> (largest - exponent[i]));
    end
  end

  function automatic logic less(input logic [31:0] left, input logic [31:0] right);
    if (left[31] != right[31]) begin
      return left[31];
    end else if (left[31]) begin
      return left[30:0] > right[30:0];
    end else begin
      return left[30:0] < right[30:0];
    end
  endfunction

  // the lower-numbered input wins a tie
  logic [31:0] minimum_01;
  logic [31:0] minimum_23;
  logic [31:0] minimum;

  assign minimum_01 = less(flushed[1], flushed[0]) ? flushed[1] : flushed[0];
  assign minimum_23 = less(flushed[3], flushed[2]) ? flushed[3] : flushed[2];
  assign minimum    = less(minimum_23, minimum_01) ? minimum_23 : minimum_01;

  logic [3:0][49:0] s1_aligned;
  logic [3:0]       s1_sign;
  logic [7:0]       s1_largest;
  logic             s1_all_zero;
  logic             s1_zero_sign;
  logic [31:0]      s1_minimum;
  logic             s1_mode;
  logic             s1_error;
  logic             s1_valid;
  logic             s1_clk;

  // A stage's data is read only with its valid bit, so it loads only then.
  ipm_clock_gate u_s1_gate (
    .clk     (clk),
    .en      (valid_in),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    for (int i = 0; i < 4; i++) begin
      s1_aligned[i] <= aligned[i];
      s1_sign[i]    <= x[i][31];
    end
    s1_largest   <= largest;
    s1_all_zero  <= &zero;
    s1_zero_sign <= &{x[0][31], x[1][31], x[2][31], x[3][31]};
    s1_minimum   <= minimum;
    s1_mode      <= mode;
    s1_error     <= mode ? |nan : |special;
  end

  always_ff @(posedge clk) s1_valid <= valid_in;

  // ==========================================================================
  // Stage 2: signed sum and magnitude
  // ==========================================================================

  logic [52:0] sum;
  logic [51:0] magnitude;

  always_comb begin
    sum = 53'd0;
    for (int i = 0; i < 4; i++) begin
      sum = sum + (s1_sign[i] ? (~53'(s1_aligned[i]) + 53'd1) : 53'(s1_aligned[i]));
    end
  end

  assign magnitude = sum[52] ? (~sum[51:0] + 52'd1) : sum[51:0];

  logic [51:0] s2_magnitude;
  logic        s2_sign;
  logic [7:0]  s2_largest;
  logic        s2_all_zero;
  logic        s2_zero_sign;
  logic [31:0] s2_minimum;
  logic        s2_mode;
  logic        s2_error;
  logic        s2_valid;
  logic        s2_clk;

  ipm_clock_gate u_s2_gate (
    .clk     (clk),
    .en      (s1_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_magnitude <= magnitude;
    s2_sign      <= sum[52];
    s2_largest   <= s1_largest;
    s2_all_zero  <= s1_all_zero;
    s2_zero_sign <= s1_zero_sign;
    s2_minimum   <= s1_minimum;
    s2_mode      <= s1_mode;
    s2_error     <= s1_error;
  end

  always_ff @(posedge clk) s2_valid <= s1_valid;

  // ==========================================================================
  // Stage 3: normalize, round and select
  // ==========================================================================

  logic [5:0]         leading_zeros;
  logic               sum_zero;
  logic [51:0]        normalized;
  logic signed [11:0] leading_exponent;
  logic [31:0]        rounded;
  logic               overflow;
  logic [31:0]        next_result;
  logic               next_error;
  logic               result_clk;

  ipm_fp_lzc #(
    .WIDTH (52)
  ) u_lzc (
    .value (s2_magnitude),
    .count (leading_zeros),
    .zero  (sum_zero)
  );

  assign normalized       = s2_magnitude << leading_zeros;
  assign leading_exponent = 12'(s2_largest) + 12'sd2 - 12'(leading_zeros);

  ipm_fp_round #(
    .WIDTH (52)
  ) u_round (
    .sign      (s2_sign),
    .magnitude (normalized),
    .sticky_in (1'b0),
    .exponent  (leading_exponent),
    .word      (rounded),
    .overflow  (overflow)
  );

  always_comb begin
    next_error = s2_error;
    if (s2_mode) begin
      next_result = s2_minimum;
    end else if (s2_all_zero) begin
      next_result = {s2_zero_sign, 31'd0};
    end else if (sum_zero) begin
      next_result = 32'd0;
    end else begin
      next_result = rounded;
      next_error  = s2_error | overflow;
    end
    if (next_error) begin
      next_result = FP_QNAN;
    end
  end

  ipm_clock_gate u_result_gate (
    .clk     (clk),
    .en      (s2_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) result <= next_result;

  always_ff @(posedge clk) begin
    error     <= next_error & s2_valid;
    valid_out <= s2_valid;
  end

endmodule
