// ============================================================================
// tb_host.sv
// Unit testbench of the host interface
// ============================================================================

`timescale 1ns/1ps

module tb;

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
  localparam logic [31:0] SIZE_RESET  = 32'h1E0A_0408;
  localparam logic [31:0] SIZE_MASK   = 32'hFF0F_070F;
  localparam logic [31:0] TOL_RESET   = 32'h3727_C5AC;
  localparam logic [31:0] CLK_RESET   = 32'h0000_0080;

  localparam int MAX_BEATS = 130;

  // ---------------------------------------------------------------- signals
  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        test_mode;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq_done;

  logic        ld_valid;
  logic        ld_ready;
  logic [63:0] ld_data;
  logic        sol_valid;
  logic        sol_ready;
  logic [63:0] sol_data;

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

  // ---------------------------------------------------------------- bench state
  logic [31:0] seed;
  logic [31:0] rng_main;
  logic [31:0] rng_ready;
  logic [31:0] rng_load;
  realtime     clk_phase;
  realtime     pclk_phase;

  int          run_min;
  int          run_max;
  int          error_pct;
  int          ready_pct;
  int          load_pct;
  bit          load_on;

  int          errors;
  int          test_errors;
  int          passed;
  int          failed;
  string       test_name;
  string       missed [$];

  // expected solve
  logic [3:0]  solve_nx;
  logic [2:0]  solve_nu;
  logic [3:0]  solve_n;
  logic [7:0]  solve_limit;
  logic [31:0] solve_tol;
  int          starts_expected;

  logic [63:0] beats [0:MAX_BEATS];
  int          beat_count;
  int          beat_index;
  int          status_beats;
  realtime     status_beat_time;
  logic [31:0] last_status;
  logic [31:0] last_cycles;
  logic [31:0] last_iter_cycles;
  int          dones;

  // load shadow
  logic [31:0] shadow [0:5][0:511];
  logic        expect_we;
  logic [2:0]  expect_mem;
  logic [8:0]  expect_addr;
  logic [31:0] expect_data;
  int          loads_accepted;
  int          loads_written;

  int          irq_rises;
  realtime     irq_rise_time;
  bit          outputs_known_in_reset;

  // ---------------------------------------------------------------- random numbers
  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] random_main();
    rng_main = xorshift(rng_main);
    return rng_main;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_main() % 32'(high - low + 1));
  endfunction

  // ---------------------------------------------------------------- design
  ipm_host dut (
    .ld_valid           (ld_valid),
    .ld_ready           (ld_ready),
    .ld_data            (ld_data),
    .sol_valid          (sol_valid),
    .sol_ready          (sol_ready),
    .sol_data           (sol_data),
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .scan_en            (1'b0),
    .pclk               (pclk),
    .presetn            (presetn),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .irq_done           (irq_done),
    .clk_rst_n          (clk_rst_n),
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
    .host_we            (host_we),
    .host_mem           (host_mem),
    .host_waddr         (host_waddr),
    .host_wdata         (host_wdata),
    .host_re            (host_re),
    .host_raddr         (host_raddr),
    .host_rdata         (host_rdata)
  );

  host_solver_model u_solver (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .seed               (seed),
    .run_min            (run_min),
    .run_max            (run_max),
    .error_pct          (error_pct),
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
    .host_we            (host_we),
    .host_mem           (host_mem),
    .host_waddr         (host_waddr),
    .host_wdata         (host_wdata),
    .host_re            (host_re),
    .host_raddr         (host_raddr),
    .host_rdata         (host_rdata)
  );

  // ---------------------------------------------------------------- reporting
  task automatic check(input bit condition, input string text);
    if (!condition) begin
      errors      = errors + 1;
      test_errors = test_errors + 1;
      $display("%t ERROR [%s] %s", $realtime, test_name, text);
    end
  endtask

  task automatic begin_test(input string name);
    test_name   = name;
    test_errors = 0;
    $display("%t ---- %s", $realtime, name);
  endtask

  task automatic end_test();
    if (test_errors == 0 && u_solver.faults == 0) begin
      passed = passed + 1;
      $display("PASS %s", test_name);
    end else begin
      failed = failed + 1;
      missed.push_back(test_name);
      $display("FAIL %s (%0d errors, %0d model faults)", test_name, test_errors, u_solver.faults);
      u_solver.faults = 0;
    end
  endtask

  // ---------------------------------------------------------------- APB
  // Called within a nanosecond after a pclk rising edge: the setup phase is
  // the cycle that begins there. Inputs change 1 ns after an edge and the
  // response is sampled at the falling edge of the access cycle, to keep
  // clear of races with the design's flops. The task returns 1 ns after
  // the edge that ends the access.
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    for (int waits = 0; ; waits++) begin
      @(negedge pclk);
      if (apb_pready === 1'b1)
        break;
      if (waits == 64) begin
        check(1'b0, "PREADY low for 64 cycles");
        break;
      end
      @(posedge pclk);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    @(posedge pclk);
    apb_access(1'b1, addr, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output logic error);
    @(posedge pclk);
    apb_access(1'b0, addr, '0, data, error);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic error_value);
    logic [31:0] data;
    logic        error;
    apb_read(addr, data, error);
    check(data === value, $sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", addr, data, value));
    check(error === error_value, $sformatf("read 0x%03h PSLVERR %b, expected %b", addr, error, error_value));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input logic error_value);
    logic error;
    apb_write(addr, value, error);
    check(error === error_value, $sformatf("write 0x%03h = 0x%08h PSLVERR %b, expected %b", addr, value, error, error_value));
  endtask

  // ---------------------------------------------------------------- solve helpers
  task automatic set_size(input int nx, input int nu, input int n, input int limit);
    expect_write(ADDR_SIZE, {8'(limit), 4'd0, 4'(n), 5'd0, 3'(nu), 4'd0, 4'(nx)}, 1'b0);
  endtask

  task automatic note_solve_size();
    logic [31:0] data;
    logic        error;
    apb_read(ADDR_SIZE, data, error);
    solve_nx    = data[3:0];
    solve_nu    = data[10:8];
    solve_n     = data[19:16];
    solve_limit = data[31:24];
    apb_read(ADDR_TOL, solve_tol, error);
  endtask

  task automatic start_solve();
    logic [31:0] data;
    logic        error;
    note_solve_size();
    apb_write(ADDR_CTRL, 32'h1, error);
    check(error === 1'b0, "START refused");
    if (!error)
      starts_expected = starts_expected + 1;
    apb_read(ADDR_STATUS, data, error);
    check(data === 32'h1, $sformatf("STATUS 0x%08h right after START, expected BUSY alone", data));
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_irq(input int limit);
    int count;
    count = 0;
    while (irq_done !== 1'b1 && count < limit) begin
      @(posedge pclk);
      count = count + 1;
    end
    check(irq_done === 1'b1, "no done interrupt");
  endtask

  task automatic finish_solve();
    logic [31:0] data;
    logic        error;
    wait_irq(40000);
    @(posedge pclk);
    #1;
    check(irq_rise_time > status_beat_time, "interrupt before the status beat was accepted");
    expect_read(ADDR_STATUS, last_status, 1'b0);
    expect_read(ADDR_SOLVE, last_cycles, 1'b0);
    expect_read(ADDR_ITER, last_iter_cycles, 1'b0);
    expect_read(ADDR_IRQ, 32'h1, 1'b0);
    apb_write(ADDR_IRQ, 32'h1, error);
    check(error === 1'b0, "IRQ clear refused");
    check(irq_done === 1'b0, "irq_done still high in the first cycle after the clear");
    @(posedge pclk);
    apb_access(1'b0, ADDR_IRQ, '0, data, error);
    check(data === 32'h0, "IRQ still pending after the clear");
    check(u_solver.starts == starts_expected,
          $sformatf("solver saw %0d starts, expected %0d", u_solver.starts, starts_expected));
  endtask

  task automatic run_solve(input int nx, input int nu, input int n, input int limit);
    set_size(nx, nu, n, limit);
    start_solve();
    finish_solve();
  endtask

  task automatic clear_irq();
    logic error;
    apb_write(ADDR_IRQ, 32'h1, error);
  endtask

  // ---------------------------------------------------------------- clocks and stimulus
  initial begin
    clk         = 1'b0;
    pclk        = 1'b0;
    rst_n       = 1'b0;
    presetn     = 1'b0;
    test_mode   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    sol_ready   = 1'b0;
    ld_valid    = 1'b0;
    ld_data     = '0;
    errors      = 0;
    passed      = 0;
    failed      = 0;
    run_min     = 20;
    run_max     = 300;
    error_pct   = 25;
    ready_pct   = 60;
    load_pct    = 50;
    load_on     = 1'b0;
    starts_expected = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = $urandom;
    rng_main   = xorshift(seed ^ 32'h1357_9BDF);
    rng_ready  = xorshift(seed ^ 32'h2468_ACE0);
    rng_load   = xorshift(seed ^ 32'h0F0F_3C3C);
    clk_phase  = real'(random_main() % 12000) / 1000.0;
    pclk_phase = real'(random_main() % 25000) / 1000.0;
    $display("seed %0d, clk phase %0.3f ns, pclk phase %0.3f ns", seed, clk_phase, pclk_phase);
    fork
      begin
        #(clk_phase);
        forever #6.0 clk = ~clk;
      end
      begin
        #(pclk_phase);
        forever #12.5 pclk = ~pclk;
      end
    join_none
  end

  // sink back-pressure
  always @(posedge clk) begin
    rng_ready = xorshift(rng_ready);
    sol_ready <= (rng_ready % 100) < 32'(ready_pct);
  end

  // load source, holding each beat until it is taken
  always @(posedge clk) begin
    if (!ld_valid || ld_ready) begin
      rng_load = xorshift(rng_load);
      if (load_on && (rng_load % 100) < 32'(load_pct)) begin
        logic [3:0]  kind;
        logic [3:0]  memory;
        logic [31:0] bits;
        rng_load = xorshift(rng_load);
        bits     = rng_load;
        kind     = (bits[3:0] < 4'd12) ? 4'd1 : bits[7:4];
        memory   = (bits[11:8] < 4'd13) ? 4'(bits[11:8] % 6) : {bits[12], bits[14:12]};
        rng_load = xorshift(rng_load);
        ld_data  <= {kind, memory, bits[30:16], bits[31:30] == 2'd3 ? rng_load[8:0] : {2'd0, rng_load[6:0]}, xorshift(rng_load)};
        ld_valid <= 1'b1;
      end else begin
        ld_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- monitors
  // load writes, one cycle after the beat is taken
  always @(posedge clk) begin
    if (clk_rst_n) begin
      check(host_we === expect_we, $sformatf("host_we %b, expected %b", host_we, expect_we));
      if (expect_we && host_we)
        check({host_mem, host_waddr, host_wdata} === {expect_mem, expect_addr, expect_data},
              "load write fields differ from the beat");
    end
    expect_we <= 1'b0;
    if (clk_rst_n && ld_valid && ld_ready) begin
      loads_accepted = loads_accepted + 1;
      if (ld_data[63:60] == 4'd1 && ld_data[59:56] <= 4'd5) begin
        expect_we   <= 1'b1;
        expect_mem  <= ld_data[58:56];
        expect_addr <= ld_data[40:32];
        expect_data <= ld_data[31:0];
        shadow[ld_data[58:56]][ld_data[40:32]] = ld_data[31:0];
        loads_written = loads_written + 1;
      end
    end
  end

  // Both must drop when rst_n is asserted and stay low until the release.
  // The checks follow the signals' own edges, because a random reset edge
  // can land on a clock edge.
  always @(posedge ld_ready or posedge sol_valid) begin
    #0.01;
    if (!rst_n || !clk_rst_n)
      check(ld_ready === 1'b0 && sol_valid === 1'b0, "ld_ready or sol_valid rose in clk reset");
  end

  always @(posedge clk) begin
    if (clk_rst_n && solver_busy)
      check(ld_ready === 1'b0, "ld_ready high while the solver runs");
    if (clk_rst_n && beat_count != 0)
      check(ld_ready === 1'b0, "ld_ready high during the solution stream");
  end

  always @(negedge rst_n) begin
    #0.1;
    check(ld_ready === 1'b0 && sol_valid === 1'b0, "ld_ready or sol_valid not cleared at once by rst_n");
  end

  // start pulses and configuration
  logic start_q;
  logic abort_q;

  always @(posedge clk) begin
    start_q <= start;
    abort_q <= abort;
    if (clk_rst_n) begin
      check(!(start && start_q), "start longer than one cycle");
      check(!(abort && abort_q), "abort longer than one cycle");
      check(!(start && abort), "start and abort together");
      if (start)
        check({cfg_nx, cfg_nu, cfg_n, cfg_iter_limit, cfg_tol} ===
              {solve_nx, solve_nu, solve_n, solve_limit, solve_tol}, "configuration differs from SIZE and TOL");
    end
  end

  // solution stream
  logic        sol_valid_q;
  logic        sol_ready_q;
  logic [63:0] sol_data_q;

  always @(posedge clk) begin
    sol_valid_q <= sol_valid;
    sol_ready_q <= sol_ready;
    sol_data_q  <= sol_data;
    if (!clk_rst_n) begin
      beat_count = 0;
      beat_index = 0;
    end else begin
      if (sol_valid_q && !sol_ready_q)
        check(sol_valid === 1'b1 && sol_data === sol_data_q, "solution beat changed before it was taken");
      if (sol_valid && sol_ready) begin
        if (beat_index >= beat_count) begin
          check(1'b0, $sformatf("unexpected solution beat 0x%016h", sol_data));
        end else begin
          check(sol_data === beats[beat_index],
                $sformatf("beat %0d is 0x%016h, expected 0x%016h", beat_index, sol_data, beats[beat_index]));
          beat_index = beat_index + 1;
          if (beat_index == beat_count) begin
            status_beats     = status_beats + 1;
            status_beat_time = $realtime;
            beat_count       = 0;
            beat_index       = 0;
          end
        end
      end
      if (solver_done) begin
        int count;
        check(beat_count == 0, "solver_done while a stream is still expected");
        dones = dones + 1;
        count = 0;
        for (int k = 0; k < int'(solve_n); k++)
          for (int j = 0; j < int'(solve_nu); j++) begin
            beats[count] = {4'd2, 8'd0, 4'(k), 5'd0, 3'(j), 8'd0, u_solver.mem[4][12 * k + 8 + j]};
            count = count + 1;
          end
        for (int k = 1; k <= int'(solve_n); k++)
          for (int i = 0; i < int'(solve_nx); i++) begin
            beats[count] = {4'd3, 8'd0, 4'(k), 5'd0, 3'(i), 8'd0, u_solver.mem[4][12 * k + i]};
            count = count + 1;
          end
        last_status = {16'd0, solver_iterations, 1'b0, solver_code, solver_converged,
                       solver_code != 3'd0, 1'b1, 1'b0};
        last_cycles      = solver_cycles;
        last_iter_cycles = solver_iter_cycles;
        beats[count] = {4'd15, 28'd0, last_status};
        beat_count   = count + 1;
        beat_index   = 0;
        for (int w = 0; w < 136; w++)
          shadow[4][w] = u_solver.mem[4][w];
      end
    end
  end

  // BUSY from the START write until the end of the solve is reported. An
  // idle word that was already on its way when START was written does not
  // end the watch, only one that follows the running word.
  logic busy_expected;
  logic busy_reported;

  always @(posedge pclk) begin
    if (!dut.apb_rst_n || !dut.clk_rst_pclk_n) begin
      busy_expected <= 1'b0;
      busy_reported <= 1'b0;
    end else if (dut.cmd_send && dut.cmd_word[51]) begin
      busy_expected <= 1'b1;
      busy_reported <= 1'b0;
    end else if (dut.status_take && dut.status_held[0]) begin
      busy_reported <= 1'b1;
    end else if (dut.status_take && busy_reported) begin
      busy_expected <= 1'b0;
      busy_reported <= 1'b0;
    end
    if (busy_expected && dut.apb_rst_n && dut.clk_rst_pclk_n)
      check(dut.u_regs.status_value[0] === 1'b1, "BUSY dropped while a solve runs");
  end

  // interrupt order
  int coincidences;

  always @(posedge pclk) begin
    if (dut.u_regs.irq_set && dut.u_regs.irq_clear)
      coincidences = coincidences + 1;
  end

  // A presetn can clear the bit again before the next pclk edge.
  always @(posedge irq_done) begin
    irq_rises     = irq_rises + 1;
    irq_rise_time = $realtime;
  end

  always @(posedge pclk) begin
    // The bit is set one cycle after the word is taken, and the copy can
    // only have been cleared since by a reset.
    if (dut.u_regs.irq_set === 1'b1)
      check(dut.status_copy[1] === 1'b1, "interrupt set without DONE in the status copy");
  end

  // ---------------------------------------------------------------- handshake phase probes
  function automatic int command_phase();
    if (dut.cmd_req && !dut.u_cmd_dst.taken)
      return 1;
    if (dut.cmd_req && !dut.cmd_ack)
      return 2;
    if (dut.cmd_req && dut.cmd_ack)
      return 3;
    if (!dut.cmd_req && dut.cmd_ack)
      return 4;
    if (dut.cmd_pending)
      return 5;
    return 0;
  endfunction

  function automatic int status_phase();
    if (dut.status_req && !dut.u_status_dst.taken)
      return 1;
    if (dut.status_req && !dut.status_ack)
      return 2;
    if (dut.status_req && dut.status_ack)
      return 3;
    if (!dut.status_req && dut.status_ack)
      return 4;
    if (dut.status_pending)
      return 5;
    return 0;
  endfunction

  int command_phase_hits [2][6];
  int status_phase_hits  [2][6];

  // ---------------------------------------------------------------- resets
  task automatic pulse_rst_n(input int low_ns);
    rst_n = 1'b0;
    #(real'(low_ns) + real'(random_main() % 1000) / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(input int low_ns);
    presetn = 1'b0;
    #(real'(low_ns) + real'(random_main() % 1000) / 1000.0);
    presetn = 1'b1;
  endtask

  task automatic random_delay(input int max_ps);
    #(real'(random_main() % 32'(max_ps)) / 1000.0);
  endtask

  // ---------------------------------------------------------------- tests
  function automatic bit outputs_known();
    return !$isunknown({ld_ready, sol_valid, sol_data, apb_prdata, apb_pready, apb_pslverr, irq_done,
                        clk_rst_n, start, abort, cfg_nx, cfg_nu, cfg_n, cfg_iter_limit, cfg_tol,
                        host_we, host_mem, host_waddr, host_wdata, host_re, host_raddr});
  endfunction

  task automatic test_reset_values();
    begin_test("reset_values");
    check(outputs_known_in_reset, "an output was unknown in reset");
    check(outputs_known(), "an output is unknown after reset");
    expect_read(ADDR_ID, ID_VALUE, 1'b0);
    expect_read(ADDR_CTRL, 32'h0, 1'b0);
    expect_read(ADDR_STATUS, 32'h0, 1'b0);
    expect_read(ADDR_SIZE, SIZE_RESET, 1'b0);
    expect_read(ADDR_TOL, TOL_RESET, 1'b0);
    expect_read(ADDR_IRQ, 32'h0, 1'b0);
    expect_read(ADDR_SOLVE, 32'h0, 1'b0);
    expect_read(ADDR_ITER, 32'h0, 1'b0);
    check(irq_done === 1'b0, "irq_done set after reset");
    check(sol_valid === 1'b0, "sol_valid set after reset");
    wait_clk(2);
    check(ld_ready === 1'b1, "ld_ready low while idle");
    check(start === 1'b0 && abort === 1'b0, "command pulse after reset");
    end_test();
  endtask

  task automatic test_register_access();
    logic [31:0] value;
    begin_test("register_access");
    for (int i = 0; i < 6; i++) begin
      value = random_main();
      expect_write(ADDR_SIZE, value, 1'b0);
      expect_read(ADDR_SIZE, value & SIZE_MASK, 1'b0);
      value = random_main();
      expect_write(ADDR_TOL, value, 1'b0);
      expect_read(ADDR_TOL, value, 1'b0);
    end
    expect_write(ADDR_ID, random_main(), 1'b0);
    expect_write(ADDR_STATUS, random_main(), 1'b0);
    expect_write(ADDR_SOLVE, random_main(), 1'b0);
    expect_write(ADDR_ITER, random_main(), 1'b0);
    expect_write(ADDR_IRQ, 32'hFFFF_FFFF, 1'b0);
    expect_read(ADDR_ID, ID_VALUE, 1'b0);
    expect_read(ADDR_STATUS, 32'h0, 1'b0);
    expect_read(ADDR_SOLVE, 32'h0, 1'b0);
    expect_read(ADDR_ITER, 32'h0, 1'b0);
    expect_read(ADDR_IRQ, 32'h0, 1'b0);
    expect_read(ADDR_TOL, value, 1'b0);
    expect_write(ADDR_SIZE, SIZE_RESET, 1'b0);
    expect_write(ADDR_TOL, TOL_RESET, 1'b0);
    check(u_solver.starts == starts_expected, "a register write started the solver");
    end_test();
  endtask

  task automatic test_unmapped();
    logic [11:0] addr;
    begin_test("unmapped_addresses");
    for (int i = 0; i < 12; i++) begin
      addr = (i < 3) ? 12'(i * 5 + 1) : (i < 5) ? 12'h020 + 12'(i * 4) : 12'(random_main() % 4064) + 12'h020;
      expect_read(addr, 32'h0, 1'b1);
      expect_write(addr, 32'hFFFF_FFFF, 1'b1);
    end
    expect_write(12'hFFC, 32'h1, 1'b1);
    expect_write(12'h005, 32'h1, 1'b1);
    expect_read(ADDR_SIZE, SIZE_RESET, 1'b0);
    expect_read(ADDR_TOL, TOL_RESET, 1'b0);
    expect_read(ADDR_STATUS, 32'h0, 1'b0);
    wait_clk(20);
    check(u_solver.starts == starts_expected, "an unmapped write started the solver");
    end_test();
  endtask

  task automatic test_ctrl_errors();
    logic [31:0] data;
    logic        error;
    int          starts_before;
    begin_test("ctrl_errors");
    starts_before = u_solver.starts;
    expect_write(ADDR_CTRL, 32'h3, 1'b1);
    expect_write(ADDR_CTRL, 32'h0, 1'b0);
    expect_write(ADDR_CTRL, 32'h2, 1'b0);
    for (int field = 0; field < 8; field++) begin
      case (field)
        0: set_size(0, 4, 10, 30);
        1: set_size(9, 4, 10, 30);
        2: set_size(8, 0, 10, 30);
        3: set_size(8, 5, 10, 30);
        4: set_size(8, 4, 0, 30);
        5: set_size(8, 4, 11, 30);
        6: set_size(8, 4, 10, 0);
        default: set_size(15, 7, 15, 0);
      endcase
      expect_write(ADDR_CTRL, 32'h1, 1'b1);
    end
    wait_clk(30);
    check(u_solver.starts == starts_before, "a refused CTRL write reached the solver");
    check(u_solver.idle_aborts == 0, "ABORT while idle reached the solver");
    expect_read(ADDR_STATUS, 32'h0, 1'b0);

    // pending command, then START while BUSY
    run_min = 300;
    run_max = 400;
    set_size(3, 2, 4, 12);
    note_solve_size();
    @(posedge pclk);
    apb_access(1'b1, ADDR_CTRL, 32'h1, data, error);
    check(error === 1'b0, "START refused");
    starts_expected = starts_expected + 1;
    apb_access(1'b1, ADDR_CTRL, 32'h2, data, error);
    check(error === 1'b1, "ABORT accepted while START pending");
    apb_access(1'b0, ADDR_STATUS, '0, data, error);
    check(data[0] === 1'b1, "BUSY clear while START pending");
    apb_access(1'b1, ADDR_CTRL, 32'h1, data, error);
    check(error === 1'b1, "START accepted while START pending");
    wait_pclk(40);
    expect_write(ADDR_CTRL, 32'h1, 1'b1);
    expect_write(ADDR_CTRL, 32'h3, 1'b1);
    expect_read(ADDR_STATUS, 32'h1, 1'b0);
    finish_solve();
    run_min = 20;
    run_max = 300;
    end_test();
  endtask

  task automatic test_load_stream();
    int mismatches;
    begin_test("load_stream");
    load_pct = 70;
    load_on  = 1'b1;
    wait_clk(1500);
    load_on  = 1'b0;
    wait_clk(20);
    mismatches = 0;
    for (int m = 0; m < 6; m++)
      for (int w = 0; w < 512; w++)
        if (u_solver.mem[m][w] !== shadow[m][w])
          mismatches = mismatches + 1;
    check(mismatches == 0, $sformatf("%0d SRAM words differ after the load", mismatches));
    check(loads_written > 500, $sformatf("only %0d writes in the load", loads_written));
    check(loads_accepted > loads_written, "no ignored beat was offered");
    $display("  %0d beats taken, %0d written", loads_accepted, loads_written);
    end_test();
  endtask

  task automatic test_solves();
    begin_test("solves_with_back_pressure");
    load_on = 1'b1;
    load_pct = 30;
    ready_pct = 100;
    run_solve(1, 1, 1, 1);
    ready_pct = 10;
    run_solve(8, 4, 10, 255);
    ready_pct = 50;
    run_solve(1, 4, 1, 30);
    run_solve(8, 1, 10, 30);
    for (int i = 0; i < 6; i++) begin
      ready_pct = random_range(5, 100);
      error_pct = 40;
      run_solve(random_range(1, 8), random_range(1, 4), random_range(1, 10), random_range(1, 255));
    end
    load_on = 1'b0;
    wait_clk(10);
    end_test();
  endtask

  task automatic test_abort();
    logic [31:0] data;
    logic        error;
    begin_test("abort");
    run_min = 400;
    run_max = 500;
    set_size(4, 2, 5, 20);
    start_solve();
    wait_pclk(30);
    expect_write(ADDR_CTRL, 32'h2, 1'b0);
    finish_solve();
    check(last_status[6:4] == 3'd5 && last_status[2] == 1'b1, "aborted solve did not report code 5");
    check(u_solver.aborts == 1, "solver did not see exactly one abort");

    // ABORT during the solution stream has no effect
    run_min = 20;
    run_max = 30;
    ready_pct = 0;
    set_size(8, 4, 10, 20);
    start_solve();
    wait (beat_count != 0);
    wait_pclk(20);
    apb_read(ADDR_STATUS, data, error);
    check(data[0] === 1'b1, "BUSY clear during the stream");
    expect_write(ADDR_CTRL, 32'h2, 1'b0);
    wait_pclk(20);
    ready_pct = 40;
    finish_solve();
    check(last_status[6:4] != 3'd5, "ABORT during the stream changed the result");
    check(u_solver.idle_aborts == 0, "ABORT during the stream reached the solver");
    run_max = 300;
    end_test();
  endtask

  task automatic test_irq_set_wins();
    logic [31:0] data;
    logic        error;
    int          hits;
    int          hits_before;
    begin_test("irq_set_wins_over_clear");
    hits = 0;
    run_min = 20;
    run_max = 60;
    ready_pct = 100;
    for (int round = 0; round < 3; round++) begin
      set_size(2, 1, 2, 5);
      start_solve();
      // Start the clear's setup so that its access cycle is the cycle in
      // which the end-of-solve word sets the interrupt.
      do begin
        @(posedge pclk);
        #1;
      end while (!(dut.status_held[79] && dut.u_status_dst.u_req_sync.meta && !dut.u_status_dst.u_req_sync.q));
      hits_before = coincidences;
      @(posedge pclk);
      apb_access(1'b1, ADDR_IRQ, 32'h1, data, error);
      if (coincidences == hits_before + 1)
        hits = hits + 1;
      check(irq_done === 1'b1, "a clear in the set cycle removed the interrupt");
      @(posedge pclk);
      apb_access(1'b0, ADDR_STATUS, '0, data, error);
      check(data === last_status, $sformatf("STATUS 0x%08h, expected 0x%08h", data, last_status));
      clear_irq();
      check(irq_done === 1'b0, "clear did not remove the interrupt");
    end
    check(hits == 3, $sformatf("set and clear met in %0d of 3 rounds", hits));
    run_max = 300;
    end_test();
  endtask

  task automatic test_clk_reset_idle();
    logic        error;
    logic [31:0] size;
    begin_test("clk_reset_idle");
    apb_read(ADDR_SIZE, size, error);
    random_delay(30000);
    rst_n = 1'b0;
    wait_pclk(4);
    expect_read(ADDR_STATUS, CLK_RESET, 1'b0);
    expect_write(ADDR_CTRL, 32'h1, 1'b1);
    expect_write(ADDR_CTRL, 32'h2, 1'b1);
    expect_read(ADDR_SIZE, size, 1'b0);
    check(ld_ready === 1'b0 && sol_valid === 1'b0, "stream handshakes active in clk reset");
    random_delay(20000);
    rst_n = 1'b1;
    wait (dut.clk_rst_pclk_n === 1'b1);
    wait_pclk(30);
    expect_read(ADDR_STATUS, 32'h0, 1'b0);
    check(ld_ready === 1'b1, "ld_ready low after the clk reset");
    check(u_solver.starts == starts_expected, "a refused CTRL write reached the solver");
    end_test();
  endtask

  task automatic test_clk_reset_release_access();
    logic [31:0] data;
    logic        error;
    begin_test("clk_reset_first_ctrl_write");
    note_solve_size();
    random_delay(30000);
    rst_n = 1'b0;
    wait_pclk(3);
    random_delay(20000);
    rst_n = 1'b1;
    @(posedge dut.clk_rst_pclk_n);
    apb_access(1'b1, ADDR_CTRL, 32'h1, data, error);
    check(error === 1'b0, "CTRL write in the first cycle after the clk reset refused");
    if (!error)
      starts_expected = u_solver.starts + 1;
    finish_solve();
    end_test();
  endtask

  task automatic test_clk_reset_command();
    logic        error;
    int          starts_at_release;
    int          phase;
    begin_test("clk_reset_in_command_handshake");
    run_min = 300;
    run_max = 400;
    for (int delay = 0; delay < 90; delay++) begin
      set_size(2, 2, 2, 3);
      note_solve_size();
      apb_write(ADDR_CTRL, 32'h1, error);
      check(error === 1'b0, "START refused");
      repeat (delay / 2) @(posedge clk);
      random_delay(12000);
      phase = command_phase();
      command_phase_hits[0][phase]++;
      rst_n = 1'b0;
      wait_pclk(3);
      expect_read(ADDR_STATUS, CLK_RESET, 1'b0);
      check(dut.cmd_pending === 1'b0, "command still pending in clk reset");
      random_delay(40000);
      rst_n = 1'b1;
      wait (dut.clk_rst_pclk_n === 1'b1);
      starts_at_release = u_solver.starts;
      wait_pclk(60);
      check(u_solver.starts == starts_at_release, $sformatf("command ran after the clk reset (phase %0d)", phase));
      check(irq_done === 1'b0, "interrupt after a clk reset in a command");
      expect_read(ADDR_STATUS, 32'h0, 1'b0);
    end
    starts_expected = u_solver.starts;
    run_min = 20;
    run_max = 300;
    end_test();
  endtask

  task automatic test_clk_reset_solve();
    int status_before;
    int irq_before;
    begin_test("clk_reset_in_solve_and_stream");
    for (int round = 0; round < 8; round++) begin
      ready_pct = 30;
      set_size(8, 4, 10, 20);
      start_solve();
      status_before = status_beats;
      irq_before    = irq_rises;
      if (round < 4) begin
        wait_clk(random_range(5, 200));
      end else begin
        wait (beat_count != 0);
        wait_clk(random_range(1, 150));
      end
      random_delay(12000);
      pulse_rst_n(random_range(20, 200));
      wait_pclk(60);
      check(status_beats == status_before, "status beat after a clk reset in the solve");
      check(irq_rises == irq_before, "interrupt after a clk reset in the solve");
      expect_read(ADDR_STATUS, 32'h0, 1'b0);
      check(u_solver.solver_busy === 1'b0, "solver still busy");
    end
    starts_expected = u_solver.starts;
    ready_pct = 60;
    run_solve(3, 3, 3, 3);
    end_test();
  endtask

  task automatic test_clk_reset_status();
    realtime reset_time;
    int      phase;
    begin_test("clk_reset_in_status_handshake");
    run_min = 20;
    run_max = 40;
    ready_pct = 100;
    for (int delay = 0; delay < 100; delay++) begin
      set_size(1, 1, 1, 4);
      start_solve();
      wait (status_beats > 0 && status_beat_time > irq_rise_time && beat_count == 0 && u_solver.solver_busy === 1'b0
            && dut.u_ctrl.state == 0);
      #(real'(delay) * 2.5);
      random_delay(2500);
      phase = status_phase();
      status_phase_hits[0][phase]++;
      reset_time = $realtime;
      pulse_rst_n(random_range(20, 100));
      wait_pclk(40);
      check(!(irq_rise_time > reset_time), "interrupt raised after the clk reset");
      expect_read(ADDR_STATUS, 32'h0, 1'b0);
      clear_irq();
    end
    starts_expected = u_solver.starts;
    run_max = 300;
    end_test();
  endtask

  task automatic test_apb_reset_idle();
    logic [31:0] data;
    logic        error;
    begin_test("apb_reset_idle");
    run_solve(2, 2, 2, 2);
    expect_write(ADDR_SIZE, 32'h0102_0304, 1'b0);
    expect_write(ADDR_TOL, 32'h1234_5678, 1'b0);
    random_delay(25000);
    presetn = 1'b0;
    wait_clk(3);
    check(dut.cmd_pending === 1'b0 && dut.u_cmd_dst.taken === 1'b0, "command crossing not cleared");
    random_delay(40000);
    presetn = 1'b1;
    // access in the first pclk cycle after the release
    @(posedge dut.apb_rst_n);
    apb_access(1'b0, ADDR_ID, '0, data, error);
    check(data === ID_VALUE && error === 1'b0, "first read after presetn not served");
    apb_access(1'b0, ADDR_SIZE, '0, data, error);
    check(data === SIZE_RESET, "SIZE not reset by presetn");
    apb_access(1'b0, ADDR_TOL, '0, data, error);
    check(data === TOL_RESET, "TOL not reset by presetn");
    apb_access(1'b0, ADDR_IRQ, '0, data, error);
    check(data === 32'h0, "IRQ not reset by presetn");
    wait_pclk(30);
    expect_read(ADDR_STATUS, last_status, 1'b0);
    check(irq_done === 1'b0, "status sent again after presetn raised the interrupt");
    // a write in the first cycle after the release
    random_delay(25000);
    pulse_presetn(random_range(30, 100));
    @(posedge dut.apb_rst_n);
    apb_access(1'b1, ADDR_SIZE, 32'h0203_0102, data, error);
    check(error === 1'b0, "first write after presetn refused");
    expect_read(ADDR_SIZE, 32'h0203_0102 & SIZE_MASK, 1'b0);
    end_test();
  endtask

  // The status word sent again after presetn still occupies the crossing
  // when this START arrives, so the running status is late.
  task automatic test_apb_reset_then_start();
    logic [31:0] data;
    logic        error;
    begin_test("start_in_first_cycle_after_presetn");
    run_min = 100;
    run_max = 150;
    ready_pct = 100;
    for (int round = 0; round < 8; round++) begin
      wait_pclk(random_range(1, 20));
      random_delay(25000);
      pulse_presetn(random_range(30, 100));
      @(posedge dut.apb_rst_n);
      solve_nx    = 4'd8;
      solve_nu    = 3'd4;
      solve_n     = 4'd10;
      solve_limit = 8'd30;
      solve_tol   = TOL_RESET;
      apb_access(1'b1, ADDR_CTRL, 32'h1, data, error);
      check(error === 1'b0, "START in the first cycle after presetn refused");
      starts_expected = starts_expected + 1;
      apb_access(1'b0, ADDR_STATUS, '0, data, error);
      check(data === 32'h1, $sformatf("STATUS 0x%08h right after START, expected BUSY alone", data));
      finish_solve();
    end
    run_min = 20;
    run_max = 300;
    end_test();
  endtask

  task automatic test_apb_reset_solve();
    logic [31:0] data;
    logic        error;
    begin_test("apb_reset_in_solve");
    run_min = 300;
    run_max = 400;
    for (int round = 0; round < 6; round++) begin
      if (round < 3) begin
        ready_pct = 40;
        set_size(random_range(1, 8), random_range(1, 4), random_range(1, 10), 9);
        start_solve();
        wait_clk(random_range(5, 150));
      end else begin
        ready_pct = 5;
        set_size(8, 4, 10, 9);
        start_solve();
        wait (beat_count != 0);
        wait_clk(random_range(1, 80));
      end
      check(u_solver.solver_busy === 1'b1 || beat_count != 0, "solve ended before presetn");
      random_delay(25000);
      pulse_presetn(random_range(30, 200));
      @(posedge dut.apb_rst_n);
      apb_access(1'b0, ADDR_ID, '0, data, error);
      check(data === ID_VALUE, "first read after presetn not served");
      ready_pct = 60;
      finish_solve();
    end
    run_min = 20;
    run_max = 300;
    end_test();
  endtask

  task automatic test_apb_reset_command();
    logic        error;
    int          starts_before;
    int          starts_at_release;
    int          phase;
    int          ran;
    begin_test("apb_reset_in_command_handshake");
    run_min = 40;
    run_max = 60;
    ran = 0;
    for (int delay = 0; delay < 90; delay++) begin
      set_size(2, 1, 2, 3);
      note_solve_size();
      starts_before = u_solver.starts;
      apb_write(ADDR_CTRL, 32'h1, error);
      check(error === 1'b0, "START refused");
      repeat (delay / 2) @(posedge clk);
      random_delay(12000);
      phase = command_phase();
      command_phase_hits[1][phase]++;
      presetn = 1'b0;
      wait_clk(2);
      check(dut.cmd_pending === 1'b0, "command still pending in pclk reset");
      random_delay(40000);
      presetn = 1'b1;
      wait (dut.apb_rst_n === 1'b1);
      starts_at_release = u_solver.starts;
      check(starts_at_release - starts_before <= 1, "command ran twice");
      if (starts_at_release != starts_before) begin
        ran = ran + 1;
        starts_expected = u_solver.starts;
        finish_solve();
      end else begin
        wait_pclk(80);
        check(u_solver.starts == starts_at_release, $sformatf("command ran after presetn (phase %0d)", phase));
        expect_read(ADDR_STATUS, last_status, 1'b0);
      end
    end
    $display("  START ran before presetn in %0d of 90 cases", ran);
    starts_expected = u_solver.starts;
    run_max = 300;
    end_test();
  endtask

  task automatic test_apb_reset_status();
    realtime     reset_time;
    int          phase;
    int          irq_before;
    int          repeats;
    begin_test("apb_reset_in_status_handshake");
    run_min = 20;
    run_max = 40;
    ready_pct = 100;
    repeats = 0;
    for (int delay = 0; delay < 100; delay++) begin
      set_size(1, 1, 1, 4);
      start_solve();
      irq_before = irq_rises;
      wait (status_beats > 0 && status_beat_time > irq_rise_time && beat_count == 0 && dut.u_ctrl.state == 0);
      #(real'(delay) * 2.5);
      random_delay(2500);
      phase = status_phase();
      status_phase_hits[1][phase]++;
      reset_time = $realtime;
      if (irq_rises != irq_before)
        phase = phase + 10;
      pulse_presetn(random_range(30, 100));
      wait_pclk(80);
      if (irq_rises == irq_before) begin
        check(1'b0, "end of solve never reported around presetn");
      end else if (irq_rise_time > reset_time) begin
        check(irq_done === 1'b1, "interrupt lost");
        if (phase >= 10)
          repeats = repeats + 1;
      end
      expect_read(ADDR_STATUS, last_status, 1'b0);
      clear_irq();
    end
    $display("  end of solve reported twice in %0d of 100 cases", repeats);
    run_max = 300;
    end_test();
  endtask

  // Every phase of both crossings must have met each reset at least once.
  task automatic test_phase_coverage();
    begin_test("reset_phase_coverage");
    for (int reset = 0; reset < 2; reset++) begin
      $display("  %s: command phases %0d %0d %0d %0d %0d %0d, status phases %0d %0d %0d %0d %0d %0d",
               reset == 0 ? "rst_n  " : "presetn",
               command_phase_hits[reset][0], command_phase_hits[reset][1], command_phase_hits[reset][2],
               command_phase_hits[reset][3], command_phase_hits[reset][4], command_phase_hits[reset][5],
               status_phase_hits[reset][0], status_phase_hits[reset][1], status_phase_hits[reset][2],
               status_phase_hits[reset][3], status_phase_hits[reset][4], status_phase_hits[reset][5]);
      for (int phase = 1; phase < 6; phase++) begin
        check(command_phase_hits[reset][phase] > 0, $sformatf("command phase %0d never met reset %0d", phase, reset));
        check(status_phase_hits[reset][phase] > 0, $sformatf("status phase %0d never met reset %0d", phase, reset));
      end
    end
    end_test();
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    irq_rises        = 0;
    coincidences     = 0;
    irq_rise_time    = 0;
    status_beats     = 0;
    status_beat_time = 0;
    beat_count       = 0;
    beat_index       = 0;
    dones            = 0;
    loads_accepted   = 0;
    loads_written    = 0;
    expect_we        = 1'b0;
    #1;
    outputs_known_in_reset = outputs_known();
    for (int m = 0; m < 6; m++)
      for (int w = 0; w < 512; w++)
        shadow[m][w] = u_solver.mem[m][w];
    random_delay(40000);
    rst_n = 1'b1;
    random_delay(40000);
    presetn = 1'b1;
    wait (dut.apb_rst_n === 1'b1 && dut.clk_rst_pclk_n === 1'b1);
    wait_pclk(20);

    test_reset_values();
    test_register_access();
    test_unmapped();
    test_ctrl_errors();
    test_load_stream();
    test_solves();
    test_abort();
    test_irq_set_wins();
    test_clk_reset_idle();
    test_clk_reset_release_access();
    test_clk_reset_command();
    test_clk_reset_solve();
    test_clk_reset_status();
    test_apb_reset_idle();
    test_apb_reset_then_start();
    test_apb_reset_solve();
    test_apb_reset_command();
    test_apb_reset_status();

    test_phase_coverage();

    foreach (missed[i])
      $display("missed: %s", missed[i]);
    $display("host: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "host bench failed");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "host bench timed out in test %s", test_name);
  end

endmodule
