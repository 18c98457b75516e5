// ============================================================================
// ipm_host_window_tb.sv
// presetn inside the window of a command's clk edge
// ============================================================================

`timescale 1ns / 1ps

module ipm_host_window_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real CLK_HALF_NS    = 6.0;
  localparam real PCLK_HALF_NS   = 12.5;
  localparam real PCLK_OFFSET_NS = 3.7;
  localparam real DRIVE_NS       = 1.0;
  localparam real WINDOW_NS      = 0.3;
  localparam int  APB_WAIT_MAX   = 64;
  localparam int  SOLVE_WAIT_MAX = 4000;

  localparam logic [11:0] REG_CTRL   = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SIZE   = 12'h00C;
  localparam logic [11:0] REG_TOL    = 12'h010;
  localparam logic [11:0] REG_IRQ    = 12'h014;

  localparam logic [3:0] KIND_STATUS = 4'd15;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;

  logic        ld_valid;
  logic        ld_ready;
  logic [63:0] ld_data;
  logic        sol_valid;
  logic        sol_ready;
  logic [63:0] sol_data;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq_done;

  logic        clk_rst_n;
  logic        start;
  logic        abort;
  logic [3:0]  cfg_nx;
  logic [2:0]  cfg_nu;
  logic [3:0]  cfg_n;
  logic [7:0]  cfg_iter_limit;
  logic [31:0] cfg_tol;
  logic        solver_busy;
  logic        solver_done;
  logic [2:0]  solver_code;
  logic        solver_converged;
  logic [7:0]  solver_iterations;
  logic [31:0] solver_cycles;
  logic [31:0] solver_iter_cycles;

  logic        host_we;
  logic [2:0]  host_mem;
  logic [8:0]  host_waddr;
  logic [31:0] host_wdata;
  logic        host_re;
  logic [8:0]  host_raddr;
  logic [31:0] host_rdata;

  ipm_host u_host (
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .*
  );

  host_solver_model u_solver (
    .rst_n     (clk_rst_n),
    .seed      (32'd11),
    .run_min   (20),
    .run_max   (60),
    .error_pct (0),
    .*
  );

  assign ld_valid  = 1'b0;
  assign ld_data   = 64'h0;
  assign sol_ready = 1'b1;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors;
  int window_changes;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("HOST WINDOW FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic finish_run(input int points);
    if (errors == 0 && points > 0) begin
      $display("host window: %0d points, no errors", points);
      $display("HOST WINDOW PASS");
    end else begin
      $display("HOST WINDOW FAIL: %0d errors in %0d points", errors, points);
      $error("HOST WINDOW FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_rise_time;

  // The rise time is updated ahead of the edge, so a change that the edge
  // causes carries the same time.
  initial begin
    clk           = 1'b0;
    clk_rise_time = -1.0;
    forever begin
      #(CLK_HALF_NS);
      clk_rise_time = $realtime;
      clk           = 1'b1;
      #(CLK_HALF_NS);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_OFFSET_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // ==========================================================================
  // Timing checker
  // ==========================================================================

  // Data and enable inputs of the rst_n registers of the host clk logic,
  // and the link-cleared registers that feed them. A change that no clk
  // edge caused and that lands in the last WINDOW_NS before the next edge
  // would reach a register inside its setup and hold window.
  bit window_armed;

  task automatic check_change(input string name);
    real before_edge;
    if (!window_armed || $realtime == clk_rise_time) return;
    before_edge = clk_rise_time + 2.0 * CLK_HALF_NS - $realtime;
    if (before_edge <= WINDOW_NS) begin
      window_changes = window_changes + 1;
      fail($sformatf("%s changed %0.3f ns before a clk edge, not at an edge", name, before_edge));
    end
  endtask

  always @(u_host.u_ctrl.cmd_took)          check_change("cmd_took");
  always @(u_host.u_ctrl.cmd_code)          check_change("cmd_code");
  always @(u_host.u_ctrl.dirty)             check_change("dirty");
  always @(u_host.u_ctrl.status_pending)    check_change("status_pending");
  always @(u_host.u_ctrl.run_start)         check_change("run_start");
  always @(u_host.u_ctrl.run_abort)         check_change("run_abort");
  always @(u_host.u_ctrl.state_next)        check_change("state_next");
  always @(u_host.u_ctrl.stream_go)         check_change("stream_go");
  always @(u_host.u_ctrl.solve_end)         check_change("solve_end");
  always @(u_host.u_ctrl.u_config_gate.en)  check_change("configuration gate enable");
  always @(u_host.u_ctrl.u_report_gate.en)  check_change("report gate enable");

  // ==========================================================================
  // Solution stream count
  // ==========================================================================

  int          sol_beats;
  logic [63:0] sol_last;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && sol_valid === 1'b1 && sol_ready === 1'b1) begin
      sol_beats = sol_beats + 1;
      sol_last  = sol_data;
    end
  end

  // ==========================================================================
  // APB3 master
  // ==========================================================================

  // Inputs change DRIVE_NS after a pclk edge and outputs are sampled at the
  // falling edge.
  task automatic apb_access(input  bit          write,
                            input  logic [11:0] addr,
                            input  logic [31:0] wdata,
                            output logic [31:0] rdata,
                            output logic        slverr);
    int waits;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_penable = 1'b1;
    @(negedge pclk);
    waits = 0;
    while (apb_pready !== 1'b1 && waits < APB_WAIT_MAX) begin
      waits = waits + 1;
      @(negedge pclk);
    end
    if (apb_pready !== 1'b1) fail($sformatf("PREADY %b after %0d wait states at 0x%03h", apb_pready, waits, addr));
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    @(posedge pclk);
    #(DRIVE_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b1, addr, wdata, rdata, slverr);
    if (slverr !== 1'b0) fail($sformatf("write of 0x%08h to 0x%03h got PSLVERR", wdata, addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic slverr;
    apb_access(1'b0, addr, 32'h0, rdata, slverr);
    if (slverr !== 1'b0) fail($sformatf("read of 0x%03h got PSLVERR", addr));
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input string what,
                             output logic [31:0] status);
    int reads;
    reads = 0;
    apb_read(REG_STATUS, status);
    while ((status & mask) !== value && reads < SOLVE_WAIT_MAX / 4) begin
      reads = reads + 1;
      apb_read(REG_STATUS, status);
    end
    if ((status & mask) !== value) fail($sformatf("STATUS 0x%08h, waiting for %s", status, what));
  endtask

  // ==========================================================================
  // One point
  // ==========================================================================

  // SIZE and TOL differ at every point, so a solve on an earlier point's
  // values is found.
  function automatic logic [31:0] point_size(input int point);
    return {8'(10 + point), 4'd0, 4'(1 + point % 10), 5'd0, 3'(1 + point % 4), 4'd0, 4'(1 + point % 8)};
  endfunction

  function automatic logic [31:0] point_tol(input int point);
    return 32'h3A00_0000 + 32'(point * 7919);
  endfunction

  // START is written after the given number of idle pclk cycles, and
  // presetn falls the given time before the clk edge that ends the cycle in
  // which the clk side holds the command (cmd_took high). Once the clk side
  // has taken the request (cmd_took high or the request synchronized), the
  // command must run once on its own SIZE and TOL and report its end. Before
  // that, it may also be dropped in both domains.
  task automatic window_point(input int point, input int idle_cycles, input real before_edge_ns);
    logic [31:0] size;
    logic [31:0] tol;
    logic [31:0] status;
    logic [31:0] rdata;
    logic [50:0] expected_config;
    real         fall_time;
    bit          request_taken;
    int          starts_before;
    int          beats_expected;
    int          waited;
    string       what;

    size            = point_size(point);
    tol             = point_tol(point);
    expected_config = {tol, size[31:24], size[19:16], size[10:8], size[3:0]};
    beats_expected  = int'(size[19:16]) * (int'(size[10:8]) + int'(size[3:0])) + 1;
    what            = $sformatf("point %0d, presetn %0.3f ns before the edge", point, before_edge_ns);

    apb_write(REG_SIZE, size);
    apb_write(REG_TOL, tol);
    repeat (idle_cycles) @(posedge pclk);
    starts_before = u_solver.starts;
    sol_beats     = 0;
    sol_last      = 'x;
    apb_write(REG_CTRL, 32'h1);

    waited = 0;
    while (u_host.u_ctrl.cmd_took !== 1'b1 && waited < 40) begin
      @(posedge clk);
      #(0.001);
      waited = waited + 1;
    end
    if (u_host.u_ctrl.cmd_took !== 1'b1) begin
      fail($sformatf("%s: the clk side never took the command", what));
      return;
    end
    fall_time = clk_rise_time + 2.0 * CLK_HALF_NS - before_edge_ns;
    #(fall_time - $realtime);
    if (u_host.u_ctrl.cmd_took !== 1'b1) fail($sformatf("%s: cmd_took low when presetn fell", what));
    request_taken = (u_host.u_ctrl.cmd_took === 1'b1) || (u_host.u_cmd_dst.req_sync === 1'b1);
    presetn       = 1'b0;
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    #(5.17);
    presetn = 1'b1;

    // the release, then the idle or the ended status
    poll_status(32'h0000_0001, 32'h0, $sformatf("BUSY clear, %s", what), status);
    repeat (100) @(posedge clk);
    if (u_solver.starts == starts_before) begin
      if (request_taken) fail($sformatf("%s: command dropped after the clk side took its request", what));
      apb_read(REG_STATUS, status);
      if (status !== 32'h0) fail($sformatf("%s: STATUS 0x%08h after a dropped command", what, status));
      if (irq_done !== 1'b0) fail($sformatf("%s: irq_done after a dropped command", what));
      if (sol_beats != 0) fail($sformatf("%s: %0d solution beats after a dropped command", what, sol_beats));
      $display("%s: command dropped", what);
      return;
    end

    if (u_solver.starts != starts_before + 1) begin
      fail($sformatf("%s: %0d starts", what, u_solver.starts - starts_before));
    end
    if (u_solver.cfg_snapshot !== expected_config) begin
      fail($sformatf("%s: the solve took configuration 0x%013h, expected 0x%013h", what,
                     u_solver.cfg_snapshot, expected_config));
    end
    waited = 0;
    while (irq_done !== 1'b1 && waited < SOLVE_WAIT_MAX) begin
      @(posedge pclk);
      waited = waited + 1;
    end
    if (irq_done !== 1'b1) begin
      fail($sformatf("%s: the solve ran but irq_done never rose", what));
      return;
    end
    apb_read(REG_STATUS, status);
    if (status !== {16'd0, solver_iterations, 1'b0, solver_code, solver_converged, solver_code != 3'd0, 2'b10}) begin
      fail($sformatf("%s: STATUS 0x%08h at the interrupt", what, status));
    end
    if (sol_beats != beats_expected || sol_last[63:60] !== KIND_STATUS || sol_last[31:0] !== status) begin
      fail($sformatf("%s: %0d of %0d solution beats, last 0x%016h", what, sol_beats, beats_expected, sol_last));
    end
    apb_write(REG_IRQ, 32'h1);
    apb_read(REG_IRQ, rdata);
    if (rdata !== 32'h0) fail($sformatf("%s: IRQ 0x%08h after the clear", what, rdata));
    $display("%s: command ran once, STATUS 0x%08h", what, status);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real         offsets [4];
    int          points;
    logic [31:0] status;

    errors         = 0;
    window_changes = 0;
    window_armed   = 1'b0;
    sol_beats      = 0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = 12'h0;
    apb_pwdata     = 32'h0;
    rst_n          = 1'b0;
    presetn        = 1'b0;

    repeat (8) @(posedge clk);
    #(2.3);
    presetn = 1'b1;
    #(4.1);
    rst_n = 1'b1;
    poll_status(32'hFFFF_FFFF, 32'h0, "idle after power-up", status);
    window_armed = 1'b1;

    offsets = '{0.05, 0.1, 0.15, 0.2};
    points  = 0;
    for (int idle = 0; idle < 3; idle++) begin
      foreach (offsets[o]) begin
        window_point(points, idle, offsets[o]);
        points = points + 1;
      end
    end
    $display("host window: %0d changes inside the window", window_changes);
    finish_run(points);
  end

endmodule
