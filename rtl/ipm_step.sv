// ============================================================================
// ipm_step.sv
// Scalar registers, scalar sources and CHECK comparison
// ============================================================================

module ipm_step
  import ipm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [3:0]                   size_nx,
  input  logic [2:0]                   size_nu,
  input  logic [3:0]                   size_n,
  input  logic [31:0]                  tol,

  input  logic [LANES-1:0][4:0]        scalar_sel,
  output logic [LANES-1:0][31:0]       scalar_word,

  input  logic [4:0]                   check_x,
  input  logic [4:0]                   check_y,
  output logic                         check_less,

  input  logic                         sw_red_en,
  input  logic [2:0]                   sw_red_idx,
  input  logic                         sw_red_lane,
  input  logic [LANES-1:0][31:0]       red_result,
  input  logic                         sw_piv_en,
  input  logic [2:0]                   sw_piv_idx,
  input  logic [31:0]                  pivot_result
);

  localparam int SCALARS = 8;

  // ---------------------------------------------------------------- number formats
  function automatic logic [31:0] small_to_fp(input logic [3:0] value);
    case (value)
      4'd1:    return 32'h3F80_0000;
      4'd2:    return 32'h4000_0000;
      4'd3:    return 32'h4040_0000;
      4'd4:    return 32'h4080_0000;
      4'd5:    return 32'h40A0_0000;
      4'd6:    return 32'h40C0_0000;
      4'd7:    return 32'h40E0_0000;
      4'd8:    return 32'h4100_0000;
      4'd9:    return 32'h4110_0000;
      4'd10:   return 32'h4120_0000;
      4'd11:   return 32'h4130_0000;
      4'd12:   return 32'h4140_0000;
      4'd13:   return 32'h4150_0000;
      4'd14:   return 32'h4160_0000;
      4'd15:   return 32'h4170_0000;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // Maps a word onto an unsigned key in the order -inf < ... < -0.0 < +0.0
  // < ... < +inf, after reading a zero exponent as a zero of the same sign.
  function automatic logic [31:0] order_key(input logic [31:0] word);
    logic [31:0] flushed;
    flushed = (word[30:23] == 8'd0) ? {word[31], 31'd0} : word;
    return flushed[31] ? ~flushed : {1'b1, flushed[30:0]};
  endfunction

  // ---------------------------------------------------------------- scalar registers
  logic [SCALARS-1:0][31:0] scalar_q;
  logic [31:0]              red_word;

  assign red_word = red_result[sw_red_lane];

  // One clock gate a register, opened by either of its two writes
  for (genvar index = 0; index < SCALARS; index++) begin : g_scalar
    logic        piv_write;
    logic        red_write;
    logic        scalar_clk;
    logic [31:0] value;

    assign piv_write = sw_piv_en && int'(sw_piv_idx) == index;
    assign red_write = sw_red_en && int'(sw_red_idx) == index;

    ipm_clock_gate u_gate (
      .clk     (clk),
      .en      (piv_write || red_write),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (scalar_clk)
    );

    always_ff @(posedge scalar_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (piv_write) begin
        value <= pivot_result;
      end else begin
        value <= red_word;
      end
    end

    assign scalar_q[index] = value;
  end

  // ---------------------------------------------------------------- scalar sources
  logic [31:0] nx_word;
  logic [31:0] nu_word;
  logic [31:0] n_word;

  assign nx_word = small_to_fp(size_nx);
  assign nu_word = small_to_fp({1'b0, size_nu});
  assign n_word  = small_to_fp(size_n);

  function automatic logic [31:0] scalar_source(
    input logic [4:0]               index,
    input logic [31:0]              constant,
    input logic [SCALARS-1:0][31:0] scalars,
    input logic [31:0]              tolerance,
    input logic [31:0]              nx,
    input logic [31:0]              nu,
    input logic [31:0]              n
  );
    if (!index[4]) begin
      return constant;
    end
    case (index[3:0])
      4'd0, 4'd1, 4'd2, 4'd3,
      4'd4, 4'd5, 4'd6, 4'd7: return scalars[index[2:0]];
      4'd8:                   return tolerance;
      4'd9:                   return nx;
      4'd10:                  return nu;
      4'd11:                  return n;
      default:                return 32'h0000_0000;
    endcase
  endfunction

  // One constant port for each reader, because the program table has a
  // single const port and up to four constants are read in one cycle.
  logic [LANES-1:0][31:0] lane_constant;
  logic [31:0]            x_constant;
  logic [31:0]            y_constant;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ipm_seq_rom u_const (
      .addr       ('0),
      .instr      (),
      .const_idx  (scalar_sel[lane][3:0]),
      .const_word (lane_constant[lane])
    );

    assign scalar_word[lane] = scalar_source(scalar_sel[lane], lane_constant[lane], scalar_q,
                                             tol, nx_word, nu_word, n_word);
  end

  ipm_seq_rom u_const_x (
    .addr       ('0),
    .instr      (),
    .const_idx  (check_x[3:0]),
    .const_word (x_constant)
  );

  ipm_seq_rom u_const_y (
    .addr       ('0),
    .instr      (),
    .const_idx  (check_y[3:0]),
    .const_word (y_constant)
  );

  // ---------------------------------------------------------------- CHECK
  logic [31:0] x_word;
  logic [31:0] y_word;

  assign x_word     = scalar_source(check_x, x_constant, scalar_q, tol, nx_word, nu_word, n_word);
  assign y_word     = scalar_source(check_y, y_constant, scalar_q, tol, nx_word, nu_word, n_word);
  assign check_less = order_key(x_word) < order_key(y_word);

endmodule
