// ============================================================================
// ipm_host_ctrl.sv
// Solver control, status word and load stream in clk
// ============================================================================

module ipm_host_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        scan_en,

  // command crossing
  input  logic        cmd_take,
  input  logic [1:0]  cmd_code,
  input  logic [50:0] cmd_config,
  output logic        cmd_release,

  // status crossing
  output logic        status_send,
  output logic [79:0] status_word,
  input  logic        status_pending,

  // solver
  output logic        start,
  output logic        abort,
  output logic [3:0]  cfg_nx,
  output logic [2:0]  cfg_nu,
  output logic [3:0]  cfg_n,
  output logic [7:0]  cfg_iter_limit,
  output logic [31:0] cfg_tol,
  input  logic        solver_busy,
  input  logic        solver_done,
  input  logic [2:0]  solver_code,
  input  logic        solver_converged,
  input  logic [7:0]  solver_iterations,
  input  logic [31:0] solver_cycles,
  input  logic [31:0] solver_iter_cycles,

  // solution stream
  output logic        stream_go,
  output logic [31:0] stream_status,
  input  logic        stream_finish,

  // load stream
  input  logic        ld_valid,
  output logic        ld_ready,
  input  logic [63:0] ld_data,
  output logic        host_we,
  output logic [2:0]  host_mem,
  output logic [8:0]  host_waddr,
  output logic [31:0] host_wdata
);

  typedef enum logic [1:0] {
    HOST_IDLE   = 2'd0,
    HOST_RUN    = 2'd1,
    HOST_STREAM = 2'd2
  } host_state_e;

  localparam logic [3:0] KIND_WRITE = 4'd1;
  localparam logic [3:0] LAST_MEM   = 4'd5;

  host_state_e state;
  host_state_e state_next;

  logic        cmd_took;
  logic        run_start;
  logic        run_abort;
  logic        dirty;
  logic        report_end;
  logic        report_sent;
  logic        done;
  logic [2:0]  code;
  logic        converged;
  logic [7:0]  iterations;
  logic [31:0] solve_cycles;
  logic [31:0] iter_cycles;
  logic [14:0] status;
  logic        solve_end;
  logic        ld_accept;
  logic        config_clk;
  logic        report_clk;
  logic        load_clk;

  // ---------------------------------------------------------------- commands
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n)
      cmd_took <= 1'b0;
    else
      cmd_took <= cmd_take;
  end

  // A START that finds a solve still running is dropped. This can only
  // follow a presetn during the solve, which clears the pclk copy of BUSY.
  assign run_start = cmd_took & cmd_code[0] & (state == HOST_IDLE);
  assign run_abort = cmd_took & cmd_code[1] & (state == HOST_RUN);

  // A command is acknowledged only once the status word that it caused has
  // been taken in pclk, so BUSY never drops between the START write and the
  // running status.
  assign cmd_release = ~cmd_took & ~dirty & ~status_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      abort <= 1'b0;
    end else begin
      start <= run_start;
      abort <= run_abort;
    end
  end

  ipm_clock_gate u_config_gate (
    .clk     (clk),
    .en      (run_start),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_nx         <= '0;
      cfg_nu         <= '0;
      cfg_n          <= '0;
      cfg_iter_limit <= '0;
      cfg_tol        <= '0;
    end else begin
      cfg_nx         <= cmd_config[3:0];
      cfg_nu         <= cmd_config[6:4];
      cfg_n          <= cmd_config[10:7];
      cfg_iter_limit <= cmd_config[18:11];
      cfg_tol        <= cmd_config[50:19];
    end
  end

  // ---------------------------------------------------------------- solve state
  always_comb begin
    state_next = state;
    case (state)
      HOST_IDLE:   if (run_start) state_next = HOST_RUN;
      HOST_RUN:    if (solver_done) state_next = HOST_STREAM;
      HOST_STREAM: if (stream_finish) state_next = HOST_IDLE;
      default:     state_next = HOST_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state <= HOST_IDLE;
    else
      state <= state_next;
  end

  assign stream_go = (state == HOST_RUN) & solver_done;
  assign solve_end = (state == HOST_STREAM) & stream_finish;

  // The solver holds its results from solver_done until the next start.
  assign stream_status = {16'd0, solver_iterations, 1'b0, solver_code, solver_converged,
                          solver_code != 3'd0, 1'b1, 1'b0};

  // ---------------------------------------------------------------- status fields
  // The end flag is kept until the handshake that carries it has ended, so
  // a presetn that cuts the handshake short sends it again.
  assign report_sent = report_end & ~status_pending & ~dirty;

  ipm_clock_gate u_report_gate (
    .clk     (clk),
    .en      (run_start || solve_end || report_sent),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (report_clk)
  );

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      done         <= 1'b0;
      code         <= '0;
      converged    <= 1'b0;
      iterations   <= '0;
      solve_cycles <= '0;
      iter_cycles  <= '0;
      report_end   <= 1'b0;
    end else if (run_start) begin
      done         <= 1'b0;
      code         <= '0;
      converged    <= 1'b0;
      iterations   <= '0;
      solve_cycles <= '0;
      iter_cycles  <= '0;
      report_end   <= 1'b0;
    end else if (solve_end) begin
      done         <= 1'b1;
      code         <= solver_code;
      converged    <= solver_converged;
      iterations   <= solver_iterations;
      solve_cycles <= solver_cycles;
      iter_cycles  <= solver_iter_cycles;
      report_end   <= 1'b1;
    end else begin
      report_end   <= 1'b0;
    end
  end

  // STATUS without its CLK_RESET bit, which the pclk side adds
  assign status = {iterations, code, converged, code != 3'd0, done, state != HOST_IDLE};

  assign status_word = {report_end, iter_cycles, solve_cycles, status};

  // ---------------------------------------------------------------- status send
  // dirty comes out of either reset set, so the status is sent again after
  // rst_n and after presetn.
  assign status_send = dirty & ~status_pending;

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n)
      dirty <= 1'b1;
    else if (run_start || solve_end)
      dirty <= 1'b1;
    else if (status_send)
      dirty <= 1'b0;
  end

  // ---------------------------------------------------------------- load stream
  assign ld_accept = ld_valid & ld_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_ready <= 1'b0;
      host_we  <= 1'b0;
    end else begin
      ld_ready <= (state_next == HOST_IDLE) & ~solver_busy;
      host_we  <= ld_accept & (ld_data[63:60] == KIND_WRITE) & (ld_data[59:56] <= LAST_MEM);
    end
  end

  ipm_clock_gate u_load_gate (
    .clk     (clk),
    .en      (ld_accept),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_mem   <= '0;
      host_waddr <= '0;
      host_wdata <= '0;
    end else begin
      host_mem   <= ld_data[58:56];
      host_waddr <= ld_data[40:32];
      host_wdata <= ld_data[31:0];
    end
  end

endmodule
