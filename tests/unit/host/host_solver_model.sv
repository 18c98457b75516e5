// ============================================================================
// host_solver_model.sv
// Behavioural solver and SRAM stand-in for the host bench
// ============================================================================

`timescale 1ns/1ps

module host_solver_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] seed,
  input  int          run_min,
  input  int          run_max,
  input  int          error_pct,

  input  logic        start,
  input  logic        abort,
  input  logic [3:0]  cfg_nx,
  input  logic [2:0]  cfg_nu,
  input  logic [3:0]  cfg_n,
  input  logic [7:0]  cfg_iter_limit,
  input  logic [31:0] cfg_tol,
  output logic        solver_busy,
  output logic        solver_done,
  output logic [2:0]  solver_code,
  output logic        solver_converged,
  output logic [7:0]  solver_iterations,
  output logic [31:0] solver_cycles,
  output logic [31:0] solver_iter_cycles,

  input  logic        host_we,
  input  logic [2:0]  host_mem,
  input  logic [8:0]  host_waddr,
  input  logic [31:0] host_wdata,
  input  logic        host_re,
  input  logic [8:0]  host_raddr,
  output logic [31:0] host_rdata
);

  logic [31:0] mem [0:5][0:511];

  int          starts;
  int          aborts;
  int          idle_aborts;
  int          faults;
  int          remaining;
  logic        abort_seen;
  logic [31:0] state;
  logic [50:0] cfg_snapshot;
  logic [2:0]  planned_code;
  logic        planned_converged;
  logic [7:0]  planned_iterations;
  logic [31:0] coin;
  logic        read_q;
  logic [8:0]  read_addr_q;

  function automatic logic [31:0] next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic fault(input string text);
    faults = faults + 1;
    $display("%t ERROR solver model: %s", $realtime, text);
  endtask

  initial begin
    state       = seed ^ 32'h5A5A_1234;
    if (state == 0)
      state = 32'h1;
    starts      = 0;
    aborts      = 0;
    idle_aborts = 0;
    faults      = 0;
    for (int m = 0; m < 6; m++)
      for (int w = 0; w < 512; w++)
        mem[m][w] = next_random();
  end

  // ---------------------------------------------------------------- read port
  // The same timing as the SRAM wrapper: data two cycles after the address
  // cycle, then held until the next read.
  always @(posedge clk) begin
    read_q      <= host_re;
    read_addr_q <= host_raddr;
    if (read_q)
      host_rdata <= mem[4][read_addr_q];
  end

  always @(posedge clk) begin
    if (rst_n && host_we && solver_busy)
      fault("host write while the solver is busy");
    if (rst_n && host_re && solver_busy)
      fault("host read while the solver is busy");
    if (rst_n && host_we && host_mem > 3'd5)
      fault($sformatf("host write to memory %0d", host_mem));
  end

  // ---------------------------------------------------------------- solve
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_busy        <= 1'b0;
      solver_done        <= 1'b0;
      solver_code        <= '0;
      solver_converged   <= 1'b0;
      solver_iterations  <= '0;
      solver_cycles      <= '0;
      solver_iter_cycles <= '0;
      remaining           = 0;
      abort_seen          = 1'b0;
    end else begin
      solver_done <= 1'b0;
      if (host_we)
        mem[host_mem][host_waddr] <= host_wdata;
      if (abort && !solver_busy)
        idle_aborts = idle_aborts + 1;
      if (start) begin
        if (solver_busy)
          fault("start while busy");
        starts       = starts + 1;
        cfg_snapshot = {cfg_tol, cfg_iter_limit, cfg_n, cfg_nu, cfg_nx};
        remaining    = run_min + int'(next_random() % 32'(run_max - run_min + 1));
        abort_seen   = 1'b0;
        planned_code = ((next_random() % 100) < 32'(error_pct)) ? 3'(1 + next_random() % 4) : 3'd0;
        coin               = next_random();
        planned_converged  = (planned_code == 0) && coin[0];
        planned_iterations = 8'(1 + next_random() % 32'(cfg_iter_limit));
        // results are undefined while the solve runs
        solver_code        <= 3'(next_random());
        solver_converged   <= coin[1];
        solver_iterations  <= 8'(next_random());
        solver_cycles      <= next_random();
        solver_iter_cycles <= next_random();
        for (int w = 0; w < 136; w++)
          mem[4][w] <= next_random();
        solver_busy <= 1'b1;
      end else if (solver_busy) begin
        if (cfg_snapshot != {cfg_tol, cfg_iter_limit, cfg_n, cfg_nu, cfg_nx})
          fault("configuration changed during the solve");
        if (abort) begin
          aborts     = aborts + 1;
          abort_seen = 1'b1;
          if (remaining > 3)
            remaining = 3;
        end
        if (remaining <= 1) begin
          solver_busy        <= 1'b0;
          solver_done        <= 1'b1;
          solver_code        <= abort_seen ? 3'd5 : planned_code;
          solver_converged   <= abort_seen ? 1'b0 : planned_converged;
          solver_iterations  <= planned_iterations;
          solver_cycles      <= next_random();
          solver_iter_cycles <= next_random();
        end
        remaining = remaining - 1;
      end
    end
  end

endmodule
