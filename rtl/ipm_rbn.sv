// ============================================================================
// ipm_rbn.sv
// Reduction and broadcast network between the tiles
// ============================================================================

module ipm_rbn
  import ipm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [TILES-1:0]                  ps_valid,
  input  logic [TILES-1:0][LANES*32-1:0]    ps_data,
  input  logic [TILES-1:0][LANES-1:0]       ps_error,
  input  logic                              red_mode,
  output logic [LANES-1:0][31:0]            red_result,
  output logic                              red_error,
  output logic                              tile_error,

  input  logic [LANES-1:0][2:0]             bc_sel,
  input  logic [31:0]                       read_a_data,
  input  logic [31:0]                       read_b_data,
  input  logic [31:0]                       pivot_result,
  input  logic [LANES-1:0][31:0]            scalar_word,
  output logic [LANES*32-1:0]               bc_data
);

  logic                              capture_valid;
  logic                              capture_mode;
  logic [TILES-1:0][LANES-1:0][31:0] capture_data;
  logic [TILES-1:0][LANES-1:0]       capture_error;
  logic [LANES-1:0]                  lane_error;
  logic [LANES-1:0]                  lane_valid;
  logic [LANES-1:0][31:0]            bc_q;
  logic                              capture_clk;

  // ---------------------------------------------------------------- capture, T+8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_error <= '0;
    end else begin
      capture_valid <= |ps_valid;
      capture_error <= ps_error;
    end
  end

  // The words and the mode are read only with capture_valid.
  ipm_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (|ps_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_mode <= red_mode;
    capture_data <= ps_data;
  end

  assign tile_error = |capture_error;

  // ---------------------------------------------------------------- reduction, T+9 to T+11
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [3:0][31:0] operands;

    for (genvar t = 0; t < TILES; t++) begin : g_tile
      assign operands[t] = capture_data[t][l];
    end

    ipm_add4 u_add4 (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .x         (operands),
      .mode      (capture_mode),
      .valid_in  (capture_valid),
      .result    (red_result[l]),
      .error     (lane_error[l]),
      .valid_out (lane_valid[l])
    );
  end

  assign red_error = |(lane_error & lane_valid);

  // ---------------------------------------------------------------- broadcast launch
  for (genvar l = 0; l < LANES; l++) begin : g_bc
    always_ff @(posedge clk) begin
      case (bc_sel[l])
        BC_NEG_ZERO: bc_q[l] <= FP_NEG_ZERO;
        BC_RED0:     bc_q[l] <= red_result[0];
        BC_RED1:     bc_q[l] <= red_result[1];
        BC_READ_A:   bc_q[l] <= read_a_data;
        BC_READ_B:   bc_q[l] <= read_b_data;
        BC_PIVOT:    bc_q[l] <= pivot_result;
        BC_SCALAR:   bc_q[l] <= scalar_word[l];
        default:     bc_q[l] <= 32'h0000_0000;
      endcase
    end
  end

  assign bc_data = bc_q;

endmodule
