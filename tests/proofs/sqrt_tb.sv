// ============================================================================
// sqrt_tb.sv
// Square root against its mutant over an operand range
// ============================================================================

module sqrt_tb;

  import ipm_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        valid_in = 1'b0;
  logic [31:0] operand = '0;

  logic [31:0] result;
  logic        error;
  logic        valid_out;
  logic [31:0] mutant_result;
  logic        mutant_error;
  logic        mutant_valid_out;

  ipm_sqrt u_design (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .valid_in  (valid_in),
    .operand   (operand),
    .result    (result),
    .error     (error),
    .valid_out (valid_out)
  );

  ipm_sqrt_mutant u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .valid_in  (valid_in),
    .operand   (operand),
    .result    (mutant_result),
    .error     (mutant_error),
    .valid_out (mutant_valid_out)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------- compare
  longint unsigned compared = 0;
  longint unsigned differ   = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (valid_out !== mutant_valid_out || error !== mutant_error
          || (valid_out && result !== mutant_result)) begin
        differ++;
        if (differ <= 10) begin
          $display("DIFFER valid %b/%b error %b/%b result 0x%08h/0x%08h", valid_out, mutant_valid_out,
                   error, mutant_error, result, mutant_result);
        end
      end
      if (valid_out) compared++;
    end
  end

  // ---------------------------------------------------------------- sweep
  // Every significand under each sign and exponent below. The rounding path
  // sees only the significand and the exponent's low bit, so 0x7F and 0x80
  // give every radicand. The others take in zero, the largest and smallest
  // normal exponents, infinity and NaN, and negative operands.
  localparam int PREFIXES = 8;
  localparam logic [8:0] PREFIX [PREFIXES] = '{9'h07F, 9'h080, 9'h000, 9'h001,
                                               9'h0FE, 9'h0FF, 9'h17F, 9'h180};

  longint unsigned count;

  initial begin
    count = longint'(PREFIXES) << 23;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int prefix = 0; prefix < PREFIXES; prefix++) begin
      for (int significand = 0; significand < (1 << 23); significand++) begin
        valid_in <= 1'b1;
        operand  <= {PREFIX[prefix], 23'(significand)};
        @(posedge clk);
      end
    end
    valid_in <= 1'b0;
    repeat (24) @(posedge clk);

    if (compared != count) begin
      $display("PROOF FAIL: %0d results compared of %0d operands", compared, count);
      $fatal(1);
    end
    if (differ != 0) begin
      $display("PROOF FAIL: %0d cycles differ", differ);
      $fatal(1);
    end
    $display("PROOF PASS: %0d operands, every result equal", count);
    $finish;
  end

endmodule
