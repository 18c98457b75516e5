// ============================================================================
// ipm_fma.sv
// FP32 fused multiply-add with MIN and CMIN
// ============================================================================

module ipm_fma
  import ipm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic        neg,
  input  logic [1:0]  op,
  input  logic        valid_in,
  output logic [31:0] result,
  output logic        error,
  output logic        valid_out
);

  // ==========================================================================
  // Stage 1: decode and flush
  // ==========================================================================

  logic [7:0]         a_exponent;
  logic [7:0]         b_exponent;
  logic [7:0]         c_exponent;
  logic               a_zero;
  logic               b_zero;
  logic               c_zero;
  logic               a_nan;
  logic               b_nan;
  logic               c_nan;
  logic               any_special;
  logic               product_sign;
  logic               product_zero;
  logic signed [10:0] shift_raw;
  logic               operation_error;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign c_exponent = c[30:23];
  assign a_zero     = a_exponent == 8'd0;
  assign b_zero     = b_exponent == 8'd0;
  assign c_zero     = c_exponent == 8'd0;
  assign a_nan      = (a_exponent == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan      = (b_exponent == 8'hFF) && (b[22:0] != 23'd0);
  assign c_nan      = (c_exponent == 8'hFF) && (c[22:0] != 23'd0);
  assign any_special = (a_exponent == 8'hFF) | (b_exponent == 8'hFF) | (c_exponent == 8'hFF);

  assign product_sign = a[31] ^ b[31] ^ neg;
  assign product_zero = a_zero | b_zero;

  assign shift_raw = 11'(a_exponent) + 11'(b_exponent) - 11'(c_exponent) - 11'sd100;

  always_comb begin
    case (op)
      PE_MIN:  operation_error = b_nan | c_nan;
      PE_CMIN: operation_error = a_nan | b_nan | c_nan;
      default: operation_error = any_special;
    endcase
  end

  logic [23:0]        s1_a_significand;
  logic [23:0]        s1_b_significand;
  logic [23:0]        s1_c_significand;
  logic signed [10:0] s1_shift_raw;
  logic               s1_product_zero;
  logic               s1_c_zero;
  logic               s1_subtract;
  logic               s1_product_sign;
  logic               s1_both_zero;
  logic               s1_zero_sign;
  logic [8:0]         s1_product_exponent;
  logic [7:0]         s1_c_exponent;
  logic [31:0]        s1_b;
  logic [31:0]        s1_c;
  logic               s1_a_below;
  logic [1:0]         s1_op;
  logic               s1_error;
  logic               s1_valid;
  logic               s1_clk;

  // Each stage's data is clocked only in the cycles that its valid bit
  // carries an operation in. The valid bits and the error flag load every
  // cycle, and the result is read only where valid_out is set.
  ipm_clock_gate u_s1_gate (
    .clk     (clk),
    .en      (valid_in),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_a_significand    <= a_zero ? 24'd0 : {1'b1, a[22:0]};
    s1_b_significand    <= b_zero ? 24'd0 : {1'b1, b[22:0]};
    s1_c_significand    <= c_zero ? 24'd0 : {1'b1, c[22:0]};
    s1_shift_raw        <= shift_raw;
    s1_product_zero     <= product_zero;
    s1_c_zero           <= c_zero;
    s1_subtract         <= product_sign ^ c[31];
    s1_product_sign     <= product_sign;
    s1_both_zero        <= product_zero & c_zero;
    s1_zero_sign        <= product_sign & c[31];
    s1_product_exponent <= 9'(a_exponent) + 9'(b_exponent);
    s1_c_exponent       <= c_exponent;
    s1_b                <= b_zero ? {b[31], 31'd0} : b;
    s1_c                <= c_zero ? {c[31], 31'd0} : c;
    s1_a_below          <= a[31] & !a_zero;
    s1_op               <= op;
    s1_error            <= operation_error;
  end

  always_ff @(posedge clk) s1_valid <= valid_in;

  // ==========================================================================
  // Stage 2: partial products, C alignment, MIN
  // ==========================================================================

  logic               c_dominant;
  logic [6:0]         shift;
  logic signed [11:0] base_exponent;
  logic [35:0]        product_low;
  logic [35:0]        product_high;
  logic [150:0]       c_shifted;
  logic [74:0]        c_window;
  logic               c_sticky;
  logic [76:0]        c_term;
  logic               b_less;
  logic [31:0]        minimum;

  // C is placed at most 50 places above the product. Further up, the product
  // only counts as a sticky bit and the window scale follows C
  assign c_dominant = s1_product_zero | (!s1_c_zero & s1_shift_raw[10]);

  always_comb begin
    if (c_dominant) begin
      shift = 7'd0;
    end else if (s1_shift_raw > 11'sd75) begin
      shift = 7'd75;
    end else begin
      shift = s1_shift_raw[6:0];
    end
  end

  // biased exponent of window bit 0 plus the bias
  assign base_exponent = c_dominant ? (12'(s1_c_exponent) - 12'sd74)
                                    : (12'(s1_product_exponent) - 12'sd174);

  assign product_low  = s1_a_significand * s1_b_significand[11:0];
  assign product_high = s1_a_significand * s1_b_significand[23:12];

  // shifted-out bits of C are jammed into window bit 0, which lies below
  // the product and keeps every rounding boundary on the same side
  assign c_shifted = {s1_c_significand, 127'd0} >> shift;
  assign c_sticky  = |c_shifted[75:0];
  assign c_window  = c_shifted[150:76] | 75'(c_sticky);
  assign c_term    = s1_subtract ? ~{2'b00, c_window} : {2'b00, c_window};

  // total order, equal words return C
  always_comb begin
    if (s1_b[31] != s1_c[31]) begin
      b_less = s1_b[31];
    end else if (s1_b[31]) begin
      b_less = s1_b[30:0] > s1_c[30:0];
    end else begin
      b_less = s1_b[30:0] < s1_c[30:0];
    end
  end

  always_comb begin
    if (s1_op == PE_CMIN && !s1_a_below) begin
      minimum = s1_c;
    end else if (b_less) begin
      minimum = s1_b;
    end else begin
      minimum = s1_c;
    end
  end

  logic [49:0]        s2_product_low;
  logic [35:0]        s2_product_high;
  logic [76:0]        s2_c_term;
  logic               s2_subtract;
  logic               s2_product_sign;
  logic               s2_both_zero;
  logic               s2_zero_sign;
  logic signed [11:0] s2_base_exponent;
  logic [31:0]        s2_minimum;
  logic               s2_min_op;
  logic               s2_error;
  logic               s2_valid;
  logic               s2_clk;

  ipm_clock_gate u_s2_gate (
    .clk     (clk),
    .en      (s1_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_product_low   <= c_dominant ? 50'(!s1_product_zero) : {13'd0, product_low, 1'b0};
    s2_product_high  <= c_dominant ? 36'd0 : product_high;
    s2_c_term        <= c_term;
    s2_subtract      <= s1_subtract;
    s2_product_sign  <= s1_product_sign;
    s2_both_zero     <= s1_both_zero;
    s2_zero_sign     <= s1_zero_sign;
    s2_base_exponent <= base_exponent;
    s2_minimum       <= minimum;
    s2_min_op        <= s1_op == PE_MIN || s1_op == PE_CMIN;
    s2_error         <= s1_error;
  end

  always_ff @(posedge clk) s2_valid <= s1_valid;

  // ==========================================================================
  // Stage 3: signed sum
  // ==========================================================================

  logic [76:0] sum;

  assign sum = 77'(s2_product_low) + {28'd0, s2_product_high, 13'd0} + s2_c_term + 77'(s2_subtract);

  logic [76:0]        s3_sum;
  logic               s3_product_sign;
  logic               s3_both_zero;
  logic               s3_zero_sign;
  logic signed [11:0] s3_base_exponent;
  logic [31:0]        s3_minimum;
  logic               s3_min_op;
  logic               s3_error;
  logic               s3_valid;
  logic               s3_clk;

  ipm_clock_gate u_s3_gate (
    .clk     (clk),
    .en      (s2_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_sum           <= sum;
    s3_product_sign  <= s2_product_sign;
    s3_both_zero     <= s2_both_zero;
    s3_zero_sign     <= s2_zero_sign;
    s3_base_exponent <= s2_base_exponent;
    s3_minimum       <= s2_minimum;
    s3_min_op        <= s2_min_op;
    s3_error         <= s2_error;
  end

  always_ff @(posedge clk) s3_valid <= s2_valid;

  // ==========================================================================
  // Stage 4: magnitude and leading zeros
  // ==========================================================================

  logic [75:0] magnitude;
  logic [6:0]  leading_zeros;
  logic        sum_zero;

  assign magnitude = s3_sum[76] ? (~s3_sum[75:0] + 76'd1) : s3_sum[75:0];

  ipm_fp_lzc #(
    .WIDTH (76)
  ) u_lzc (
    .value (magnitude),
    .count (leading_zeros),
    .zero  (sum_zero)
  );

  logic [75:0]        s4_magnitude;
  logic [6:0]         s4_leading_zeros;
  logic               s4_sum_zero;
  logic               s4_sign;
  logic               s4_both_zero;
  logic               s4_zero_sign;
  logic signed [11:0] s4_base_exponent;
  logic [31:0]        s4_minimum;
  logic               s4_min_op;
  logic               s4_error;
  logic               s4_valid;
  logic               s4_clk;

  ipm_clock_gate u_s4_gate (
    .clk     (clk),
    .en      (s3_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_magnitude     <= magnitude;
    s4_leading_zeros <= leading_zeros;
    s4_sum_zero      <= sum_zero;
    s4_sign          <= s3_product_sign ^ s3_sum[76];
    s4_both_zero     <= s3_both_zero;
    s4_zero_sign     <= s3_zero_sign;
    s4_base_exponent <= s3_base_exponent;
    s4_minimum       <= s3_minimum;
    s4_min_op        <= s3_min_op;
    s4_error         <= s3_error;
  end

  always_ff @(posedge clk) s4_valid <= s3_valid;

  // ==========================================================================
  // Stage 5: normalize, round and select
  // ==========================================================================

  logic [75:0]        normalized;
  logic signed [11:0] leading_exponent;
  logic [31:0]        rounded;
  logic               overflow;
  logic [31:0]        next_result;
  logic               next_error;
  logic               result_clk;

  assign normalized       = s4_magnitude << s4_leading_zeros;
  assign leading_exponent = s4_base_exponent + 12'sd75 - 12'(s4_leading_zeros);

  ipm_fp_round #(
    .WIDTH (76)
  ) u_round (
    .sign      (s4_sign),
    .magnitude (normalized),
    .sticky_in (1'b0),
    .exponent  (leading_exponent),
    .word      (rounded),
    .overflow  (overflow)
  );

  always_comb begin
    next_error = s4_error;
    if (s4_min_op) begin
      next_result = s4_minimum;
    end else if (s4_both_zero) begin
      next_result = {s4_zero_sign, 31'd0};
    end else if (s4_sum_zero) begin
      next_result = 32'd0;
    end else begin
      next_result = rounded;
      next_error  = s4_error | overflow;
    end
    if (next_error) begin
      next_result = FP_QNAN;
    end
  end

  ipm_clock_gate u_result_gate (
    .clk     (clk),
    .en      (s4_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) result <= next_result;

  always_ff @(posedge clk) begin
    error     <= next_error & s4_valid;
    valid_out <= s4_valid;
  end

endmodule
