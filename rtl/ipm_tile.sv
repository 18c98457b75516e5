// ============================================================================
// ipm_tile.sv
// Hardened tile of LANES processing elements
// ============================================================================

module ipm_tile
  import ipm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cmd_valid,
  input  logic [1:0]            cmd_op,
  input  logic                  cmd_neg,
  input  logic                  cmd_asel,
  input  logic                  cmd_bsel,
  input  logic [1:0]            cmd_csel,
  input  logic [RF_AW-1:0]      cmd_a,
  input  logic [RF_AW-1:0]      cmd_b,
  input  logic [RF_AW-1:0]      cmd_c,
  input  logic [RF_AW-1:0]      cmd_d,
  input  logic                  cmd_wr,
  input  logic                  cmd_ps,
  input  logic [LANES-1:0]      cmd_en,
  input  logic [32*LANES-1:0]   bc_data,

  output logic                  ps_valid,
  output logic [32*LANES-1:0]   ps_data,
  output logic [LANES-1:0]      ps_error,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [2:0]            scan_in,
  output logic [2:0]            scan_out
);

  // Stages 1 to 5 of the write-back pipe hold cycles T+2 to T+6
  localparam int PIPE = FMA_STAGES;

  typedef struct packed {
    logic [RF_AW-1:0] d;
    logic             wr;
    logic             ps;
    logic [LANES-1:0] en;
  } wb_t;

  logic                        rst_q;
  logic                        cmd_valid_q;
  logic [1:0]                  cmd_op_q;
  logic                        cmd_neg_q;
  logic [LANES-1:0]            cmd_asel_q;
  logic [LANES-1:0]            cmd_bsel_q;
  logic [LANES-1:0][1:0]       cmd_csel_q;
  logic [LANES-1:0][RF_AW-1:0] cmd_a_q;
  logic [LANES-1:0][RF_AW-1:0] cmd_b_q;
  logic [LANES-1:0][RF_AW-1:0] cmd_c_q;
  wb_t                         cmd_wb_q;
  logic                        cmd_clk;
  logic [LANES-1:0]            en_q;
  logic [LANES-1:0][31:0]      bc_q;
  logic [PIPE:1]               pipe_valid_q;
  logic [PIPE:1]               pipe_min_q;
  logic [PIPE:0]               pipe_valid;
  logic [PIPE:0]               pipe_min;
  wb_t                         pipe [PIPE+1];
  wb_t                         wb;

  // ---------------------------------------------------------------- input registers
  always_ff @(posedge clk) rst_q <= rst_n;

  // The operation code also picks the identity that an idle lane sends, so
  // it loads every cycle with the valid bit.
  always_ff @(posedge clk) begin
    if (!rst_q) cmd_valid_q <= 1'b0;
    else        cmd_valid_q <= cmd_valid;
    cmd_op_q <= cmd_op;
  end

  ipm_clock_gate u_cmd_gate (
    .clk     (clk),
    .en      (cmd_valid),
    .scan_en (scan_en),
    .rst_n   (rst_q),
    .gclk    (cmd_clk)
  );

  // Each lane takes its read addresses and operand selects from a copy of
  // its own, so that the read decode sits beside that lane's register file.
  // A single copy serving both register files lay in one lane's half, which
  // cost the other lane's read path over half a nanosecond. The copies stay
  // apart because synthesis keeps every register.
  always_ff @(posedge cmd_clk) begin
    cmd_neg_q  <= cmd_neg;
    cmd_asel_q <= {LANES{cmd_asel}};
    cmd_bsel_q <= {LANES{cmd_bsel}};
    cmd_csel_q <= {LANES{cmd_csel}};
    cmd_a_q    <= {LANES{cmd_a}};
    cmd_b_q    <= {LANES{cmd_b}};
    cmd_c_q    <= {LANES{cmd_c}};
    cmd_wb_q   <= '{d: cmd_d, wr: cmd_wr, ps: cmd_ps, en: cmd_en};
    bc_q       <= bc_data;
  end

  // ---------------------------------------------------------------- write-back pipe
  assign en_q       = cmd_wb_q.en;
  assign pipe[0]    = cmd_wb_q;
  assign pipe_valid = {pipe_valid_q, cmd_valid_q};
  assign pipe_min   = {pipe_min_q, cmd_op_q == PE_MIN || cmd_op_q == PE_CMIN};

  always_ff @(posedge clk) begin
    if (!rst_q) pipe_valid_q <= '0;
    else        pipe_valid_q <= pipe_valid[PIPE-1:0];
    pipe_min_q <= pipe_min[PIPE-1:0];
  end

  // The write-back fields of a stage are read only while its valid bit is set.
  for (genvar s = 1; s <= PIPE; s++) begin : g_pipe
    logic stage_clk;
    wb_t  stage;

    ipm_clock_gate u_gate (
      .clk     (clk),
      .en      (pipe_valid[s-1]),
      .scan_en (scan_en),
      .rst_n   (rst_q),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) stage <= pipe[s-1];

    assign pipe[s] = stage;
  end

  assign wb = pipe[PIPE];

  // ---------------------------------------------------------------- lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ipm_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_q),
      .scan_en    (scan_en),
      .issue      (cmd_valid_q & en_q[l]),
      .op         (cmd_op_q),
      .neg        (cmd_neg_q),
      .asel       (cmd_asel_q[l]),
      .bsel       (cmd_bsel_q[l]),
      .csel       (cmd_csel_q[l]),
      .addr_a     (cmd_a_q[l]),
      .addr_b     (cmd_b_q[l]),
      .addr_c     (cmd_c_q[l]),
      .bc_own     (bc_q[l]),
      .bc_other   (bc_q[LANES-1-l]),
      .done       (pipe_valid[PIPE] & wb.en[l]),
      .done_write (pipe_valid[PIPE] & wb.en[l] & wb.wr),
      .done_addr  (wb.d),
      .done_min   (pipe_min[PIPE]),
      .ps_word    (ps_data[32*l +: 32]),
      .ps_error   (ps_error[l])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_q) ps_valid <= 1'b0;
    else        ps_valid <= pipe_valid[PIPE] & wb.ps;
  end

  // ---------------------------------------------------------------- scan
  // Chains are stitched after placement and replace this tie.
  assign scan_out = '0;

  logic unused;
  assign unused = ^{test_mode, scan_in};

endmodule
