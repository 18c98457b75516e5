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
    logic             valid;
    logic             min;
    logic [RF_AW-1:0] d;
    logic             wr;
    logic             ps;
    logic [LANES-1:0] en;
  } wb_t;

  logic                   rst_q;
  pe_cmd_t                cmd_q;
  logic [LANES-1:0]       en_q;
  logic [LANES-1:0][31:0] bc_q;
  wb_t                    pipe [PIPE+1];
  wb_t                    wb;

  // ---------------------------------------------------------------- input registers
  always_ff @(posedge clk) rst_q <= rst_n;

  always_ff @(posedge clk) begin
    if (!rst_q) cmd_q.valid <= 1'b0;
    else        cmd_q.valid <= cmd_valid;
    cmd_q.op   <= cmd_op;
    cmd_q.neg  <= cmd_neg;
    cmd_q.asel <= cmd_asel;
    cmd_q.bsel <= cmd_bsel;
    cmd_q.csel <= cmd_csel;
    cmd_q.a    <= cmd_a;
    cmd_q.b    <= cmd_b;
    cmd_q.c    <= cmd_c;
    cmd_q.d    <= cmd_d;
    cmd_q.wr   <= cmd_wr;
    cmd_q.ps   <= cmd_ps;
    en_q       <= cmd_en;
    bc_q       <= bc_data;
  end

  // ---------------------------------------------------------------- write-back pipe
  assign pipe[0] = '{
    valid: cmd_q.valid,
    min:   cmd_q.op == PE_MIN || cmd_q.op == PE_CMIN,
    d:     cmd_q.d,
    wr:    cmd_q.wr,
    ps:    cmd_q.ps,
    en:    en_q
  };

  for (genvar s = 1; s <= PIPE; s++) begin : g_pipe
    always_ff @(posedge clk) begin
      pipe[s] <= pipe[s-1];
      if (!rst_q) pipe[s].valid <= 1'b0;
    end
  end

  assign wb = pipe[PIPE];

  // ---------------------------------------------------------------- lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ipm_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_q),
      .scan_en    (scan_en),
      .issue      (cmd_q.valid & en_q[l]),
      .op         (cmd_q.op),
      .neg        (cmd_q.neg),
      .asel       (cmd_q.asel),
      .bsel       (cmd_q.bsel),
      .csel       (cmd_q.csel),
      .addr_a     (cmd_q.a),
      .addr_b     (cmd_q.b),
      .addr_c     (cmd_q.c),
      .bc_own     (bc_q[l]),
      .bc_other   (bc_q[LANES-1-l]),
      .done       (wb.valid & wb.en[l]),
      .done_write (wb.valid & wb.en[l] & wb.wr),
      .done_addr  (wb.d),
      .done_min   (wb.min),
      .ps_word    (ps_data[32*l +: 32]),
      .ps_error   (ps_error[l])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_q) ps_valid <= 1'b0;
    else        ps_valid <= wb.valid & wb.ps;
  end

  // ---------------------------------------------------------------- scan
  // Chains are stitched after placement and replace this tie.
  assign scan_out = '0;

  logic unused;
  assign unused = ^{test_mode, scan_in};

endmodule
