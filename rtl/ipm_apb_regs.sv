// ============================================================================
// ipm_apb_regs.sv
// APB3 register file in the pclk domain
// ============================================================================

module ipm_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clk_ready,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq_done,

  // command crossing
  output logic        cmd_send,
  output logic [52:0] cmd_word,
  input  logic        cmd_pending,

  // status crossing
  input  logic        status_take,
  input  logic [14:0] status,
  input  logic [31:0] solve_cycles,
  input  logic [31:0] iter_cycles,
  input  logic        status_end,
  output logic        status_clear
);

  // ---------------------------------------------------------------- map
  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SIZE   = 12'h00C;
  localparam logic [11:0] ADDR_TOL    = 12'h010;
  localparam logic [11:0] ADDR_IRQ    = 12'h014;
  localparam logic [11:0] ADDR_SOLVE  = 12'h018;
  localparam logic [11:0] ADDR_ITER   = 12'h01C;

  localparam logic [31:0] ID_VALUE    = 32'h4950_4D31;
  localparam logic [3:0]  RESET_NX    = 4'd8;
  localparam logic [2:0]  RESET_NU    = 3'd4;
  localparam logic [3:0]  RESET_N     = 4'd10;
  localparam logic [7:0]  RESET_LIMIT = 8'd30;
  localparam logic [31:0] RESET_TOL   = 32'h3727_C5AC;

  logic [3:0]  size_nx;
  logic [2:0]  size_nu;
  logic [3:0]  size_n;
  logic [7:0]  size_limit;
  logic [31:0] tol;
  logic        irq;
  logic        status_took;
  logic        status_known;
  logic        judged;

  logic        setup;
  logic        judge;
  logic        status_wait;
  logic        access_done;
  logic        write_access;
  logic        mapped;
  logic [31:0] read_value;
  logic [31:0] status_value;
  logic        busy;
  logic        write_start;
  logic        write_abort;
  logic        size_ok;
  logic        ctrl_error;
  logic        ctrl_issue;
  logic        ctrl_issue_q;
  logic        irq_set;
  logic        irq_clear;
  logic        read_clk;
  logic        size_clk;
  logic        tol_clk;

  // An access is judged in its setup cycle, or later with PREADY low: when
  // its setup cycle fell inside the reset, and for a CTRL write until the
  // clk side has sent its status after a reset, since a solve that pclk
  // does not know of may still be running.
  assign setup        = apb_psel & ~apb_penable;
  assign status_wait  = apb_pwrite & (apb_paddr == ADDR_CTRL) & clk_ready & ~status_known;
  assign judge        = (setup | (apb_psel & apb_penable & ~judged)) & ~status_wait;
  assign access_done  = apb_psel & apb_penable & judged;
  assign write_access = access_done & apb_pwrite;
  assign apb_pready   = judged;

  // ---------------------------------------------------------------- status
  assign busy = status[0] | cmd_pending | (clk_ready & ~status_known);

  assign status_value = {16'd0, status[14:7], ~clk_ready, status[6:1], busy};

  // ---------------------------------------------------------------- read mux
  always_comb begin
    mapped     = 1'b1;
    read_value = '0;
    case (apb_paddr)
      ADDR_ID:     read_value = ID_VALUE;
      ADDR_CTRL:   read_value = '0;
      ADDR_STATUS: read_value = status_value;
      ADDR_SIZE:   read_value = {size_limit, 4'd0, size_n, 5'd0, size_nu, 4'd0, size_nx};
      ADDR_TOL:    read_value = tol;
      ADDR_IRQ:    read_value = {31'd0, irq};
      ADDR_SOLVE:  read_value = solve_cycles;
      ADDR_ITER:   read_value = iter_cycles;
      default:     mapped     = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------- CTRL checks
  assign write_start = apb_pwdata[0];
  assign write_abort = apb_pwdata[1];

  assign size_ok = (size_nx >= 4'd1) && (size_nx <= 4'd8)
                && (size_nu >= 3'd1) && (size_nu <= 3'd4)
                && (size_n >= 4'd1) && (size_n <= 4'd10)
                && (size_limit != 8'd0);

  assign ctrl_error = ~clk_ready
                    | cmd_pending
                    | (write_start & write_abort)
                    | (write_start & busy)
                    | (write_start & ~size_ok);

  assign ctrl_issue = ~ctrl_error & (write_start | (write_abort & busy));

  // The access is judged in its setup cycle, so PRDATA and PSLVERR leave
  // from flops. The master holds the address and data into the access cycle.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pslverr  <= 1'b0;
      ctrl_issue_q <= 1'b0;
      judged       <= 1'b0;
    end else begin
      apb_pslverr  <= judge & (~mapped | (apb_pwrite & (apb_paddr == ADDR_CTRL) & ctrl_error));
      ctrl_issue_q <= judge & apb_pwrite & (apb_paddr == ADDR_CTRL) & ctrl_issue;
      judged       <= judge | (judged & ~access_done);
    end
  end

  ipm_clock_gate u_read_gate (
    .clk     (pclk),
    .en      (judge && !apb_pwrite),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n)
      apb_prdata <= '0;
    else
      apb_prdata <= read_value;
  end

  // ---------------------------------------------------------------- command
  assign cmd_send     = write_access & ctrl_issue_q;
  assign cmd_word     = {write_abort, write_start, tol, size_limit, size_n, size_nu, size_nx};
  assign status_clear = cmd_send & write_start;

  // ---------------------------------------------------------------- SIZE and TOL
  ipm_clock_gate u_size_gate (
    .clk     (pclk),
    .en      (write_access && apb_paddr == ADDR_SIZE),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (size_clk)
  );

  always_ff @(posedge size_clk or negedge rst_n) begin
    if (!rst_n) begin
      size_nx    <= RESET_NX;
      size_nu    <= RESET_NU;
      size_n     <= RESET_N;
      size_limit <= RESET_LIMIT;
    end else begin
      size_nx    <= apb_pwdata[3:0];
      size_nu    <= apb_pwdata[10:8];
      size_n     <= apb_pwdata[19:16];
      size_limit <= apb_pwdata[31:24];
    end
  end

  ipm_clock_gate u_tol_gate (
    .clk     (pclk),
    .en      (write_access && apb_paddr == ADDR_TOL),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (tol_clk)
  );

  always_ff @(posedge tol_clk or negedge rst_n) begin
    if (!rst_n)
      tol <= RESET_TOL;
    else
      tol <= apb_pwdata;
  end

  // ---------------------------------------------------------------- interrupt
  // The pending bit is set one cycle after the status word is taken, so a
  // read of STATUS never sees the interrupt ahead of its status.
  assign irq_set   = status_took & status_end;
  assign irq_clear = write_access & (apb_paddr == ADDR_IRQ) & apb_pwdata[0];

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      status_took  <= 1'b0;
      status_known <= 1'b0;
      irq          <= 1'b0;
    end else begin
      status_took  <= status_take;
      status_known <= clk_ready & (status_known | status_take);
      irq          <= irq_set | (irq & ~irq_clear);
    end
  end

  assign irq_done = irq;

endmodule
