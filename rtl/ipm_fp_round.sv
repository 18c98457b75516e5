// ============================================================================
// ipm_fp_round.sv
// Round to nearest even, flush and pack
// ============================================================================

module ipm_fp_round #(
  parameter int WIDTH = 76
) (
  input  logic               sign,
  input  logic [WIDTH-1:0]   magnitude,
  input  logic               sticky_in,
  input  logic signed [11:0] exponent,
  output logic [31:0]        word,
  output logic               overflow
);

  logic [23:0]        kept;
  logic               round_bit;
  logic               sticky;
  logic               increment;
  logic [24:0]        rounded;
  logic signed [11:0] final_exponent;

  // magnitude arrives with its leading one in the top bit
  assign kept      = magnitude[WIDTH-1 -: 24];
  assign round_bit = magnitude[WIDTH-25];
  assign sticky    = (|magnitude[WIDTH-26:0]) | sticky_in;
  assign increment = round_bit & (sticky | kept[0]);
  assign rounded   = {1'b0, kept} + 25'(increment);

  // a carry out of the significand leaves 1.000 and one more binade
  assign final_exponent = exponent + 12'(rounded[24]);

  assign overflow = final_exponent > 12'sd254;

  always_comb begin
    if (final_exponent < 12'sd1) begin
      word = {sign, 31'b0};
    end else begin
      word = {sign, final_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
