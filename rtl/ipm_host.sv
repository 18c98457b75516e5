// ============================================================================
// ipm_host.sv
// Host interface: APB registers, streams and crossings
// ============================================================================

module ipm_host (
  // load stream
  input  logic        ld_valid,
  output logic        ld_ready,
  input  logic [63:0] ld_data,

  // solution stream
  output logic        sol_valid,
  input  logic        sol_ready,
  output logic [63:0] sol_data,

  // clocks, resets and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        pclk,
  input  logic        presetn,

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

  // solver
  output logic        clk_rst_n,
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

  // SRAM access while the solver is idle
  output logic        host_we,
  output logic [2:0]  host_mem,
  output logic [8:0]  host_waddr,
  output logic [31:0] host_wdata,
  output logic        host_re,
  output logic [8:0]  host_raddr,
  input  logic [31:0] host_rdata
);

  logic        apb_rst_n;
  logic        clk_rst_pclk_n;
  logic        host_rst_n;
  logic        link_raw_n;
  logic        link_pclk_rst_n;
  logic        link_clk_rst_n;

  logic        cmd_send;
  logic [52:0] cmd_word;
  logic        cmd_pending;
  logic        cmd_req;
  logic [52:0] cmd_held;
  logic        cmd_ack;
  logic        cmd_take;
  logic [1:0]  cmd_code;
  logic        cmd_release;

  logic        status_send;
  logic [79:0] status_word;
  logic        status_pending;
  logic        status_req;
  logic [79:0] status_held;
  logic        status_ack;
  logic        status_take;
  logic        status_clear;
  logic [79:0] status_copy;

  logic        stream_go;
  logic [31:0] stream_status;
  logic        stream_finish;

  // ---------------------------------------------------------------- resets
  ipm_reset_sync u_clk_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (clk_rst_n)
  );

  ipm_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  ipm_reset_sync u_clk_reset_in_pclk (
    .clk        (pclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (clk_rst_pclk_n)
  );

  // The clk logic of the host is one region of the reset distribution.
  ipm_reset_stage u_host_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rst_n_sync   (clk_rst_n),
    .rst_n_region (host_rst_n)
  );

  // Either reset clears both halves of both crossings. The pclk half is
  // cleared at once by either pin and released through a synchronizer. The
  // clk half is cleared at once only by rst_n, which clears the rest of the
  // clk domain too, and by presetn only through flops of its own clock, so
  // no clk register that takes data from a crossing sees a clear that
  // presetn placed inside the window of one of its edges.
  assign link_raw_n = rst_n & presetn;

  ipm_reset_cross u_link_reset_clk (
    .clk         (clk),
    .rst_n       (rst_n),
    .other_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n_sync  (link_clk_rst_n)
  );

  ipm_reset_sync u_link_reset_pclk (
    .clk        (pclk),
    .rst_n      (link_raw_n),
    .test_mode  (test_mode),
    .rst_n_sync (link_pclk_rst_n)
  );

  // ---------------------------------------------------------------- pclk side
  ipm_apb_regs u_regs (
    .pclk         (pclk),
    .rst_n        (apb_rst_n),
    .scan_en      (scan_en),
    .clk_ready    (clk_rst_pclk_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq_done     (irq_done),
    .cmd_send     (cmd_send),
    .cmd_word     (cmd_word),
    .cmd_pending  (cmd_pending),
    .status_take  (status_take),
    .status       (status_copy[14:0]),
    .solve_cycles (status_copy[46:15]),
    .iter_cycles  (status_copy[78:47]),
    .status_end   (status_copy[79]),
    .status_clear (status_clear)
  );

  ipm_handshake_src #(.WIDTH(53)) u_cmd_src (
    .clk       (pclk),
    .rst_n     (link_pclk_rst_n),
    .scan_en   (scan_en),
    .send      (cmd_send),
    .send_data (cmd_word),
    .pending   (cmd_pending),
    .acked     (),
    .req       (cmd_req),
    .data      (cmd_held),
    .ack       (cmd_ack)
  );

  ipm_handshake_dst #(.WIDTH(80)) u_status_dst (
    .clk         (pclk),
    .rst_n       (link_pclk_rst_n),
    .scan_en     (scan_en),
    .req         (status_req),
    .data        (status_held),
    .ack         (status_ack),
    .release_ack (1'b1),
    .clear       (status_clear),
    .take        (status_take),
    .word        (status_copy)
  );

  // ---------------------------------------------------------------- clk side
  ipm_handshake_dst #(.WIDTH(2)) u_cmd_dst (
    .clk         (clk),
    .rst_n       (link_clk_rst_n),
    .scan_en     (scan_en),
    .req         (cmd_req),
    .data        (cmd_held[52:51]),
    .ack         (cmd_ack),
    .release_ack (cmd_release),
    .clear       (1'b0),
    .take        (cmd_take),
    .word        (cmd_code)
  );

  ipm_handshake_src #(.WIDTH(80)) u_status_src (
    .clk       (clk),
    .rst_n     (link_clk_rst_n),
    .scan_en   (scan_en),
    .send      (status_send),
    .send_data (status_word),
    .pending   (status_pending),
    .acked     (),
    .req       (status_req),
    .data      (status_held),
    .ack       (status_ack)
  );

  ipm_host_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (host_rst_n),
    .link_rst_n         (link_clk_rst_n),
    .scan_en            (scan_en),
    .cmd_take           (cmd_take),
    .cmd_code           (cmd_code),
    .cmd_config         (cmd_held[50:0]),
    .cmd_release        (cmd_release),
    .status_send        (status_send),
    .status_word        (status_word),
    .status_pending     (status_pending),
    .start              (start),
    .abort              (abort),
    .cfg_nx             (cfg_nx),
    .cfg_nu             (cfg_nu),
    .cfg_n              (cfg_n),
    .cfg_iter_limit     (cfg_iter_limit),
    .cfg_tol            (cfg_tol),
    .solver_busy        (solver_busy),
    .solver_done        (solver_done),
    .solver_code        (solver_code),
    .solver_converged   (solver_converged),
    .solver_iterations  (solver_iterations),
    .solver_cycles      (solver_cycles),
    .solver_iter_cycles (solver_iter_cycles),
    .stream_go          (stream_go),
    .stream_status      (stream_status),
    .stream_finish      (stream_finish),
    .ld_valid           (ld_valid),
    .ld_ready           (ld_ready),
    .ld_data            (ld_data),
    .host_we            (host_we),
    .host_mem           (host_mem),
    .host_waddr         (host_waddr),
    .host_wdata         (host_wdata)
  );

  ipm_host_stream u_stream (
    .clk         (clk),
    .rst_n       (host_rst_n),
    .scan_en     (scan_en),
    .go          (stream_go),
    .cfg_nx      (cfg_nx),
    .cfg_nu      (cfg_nu),
    .cfg_n       (cfg_n),
    .status_beat (stream_status),
    .finish      (stream_finish),
    .host_re     (host_re),
    .host_raddr  (host_raddr),
    .host_rdata  (host_rdata),
    .sol_valid   (sol_valid),
    .sol_ready   (sol_ready),
    .sol_data    (sol_data)
  );

endmodule
