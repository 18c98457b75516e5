// ============================================================================
// tb_gating.sv
// Gated units against their ungated release RTL, cycle by cycle
// ============================================================================

`timescale 1ns/1ps

module tb;

  import ipm_pkg::*;

  localparam int CYCLES = 60000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  int   seed = 1;
  int   failures = 0;
  int   checks = 0;
  int   mismatches = 0;

  always #6 clk = ~clk;
  always #12.5 pclk = ~pclk;

  task automatic mismatch(input string unit, input string what, input logic [127:0] gated,
                          input logic [127:0] reference);
    mismatches++;
    if (mismatches <= 20)
      $error("%s: %s is %h, release RTL gives %h at %0t", unit, what, gated, reference, $time);
  endtask

  // ==========================================================================
  // SRAM wrapper
  // ==========================================================================
  logic        ram_test_mode = 1'b0;
  logic        p0_en = 1'b0;
  logic        p0_we = 1'b0;
  logic [8:0]  p0_addr = '0;
  logic [31:0] p0_wdata = '0;
  logic        p1_en = 1'b0;
  logic [8:0]  p1_addr = '0;
  logic [31:0] p0_rdata;
  logic [31:0] p1_rdata;
  logic [31:0] ref_p0_rdata;
  logic [31:0] ref_p1_rdata;
  logic        p0_write_prev = 1'b0;
  int          ram_reads_after_write = 0;
  int          ram_back_to_back = 0;
  int          ram_held_cycles = 0;

  ipm_sram u_ram (
    .clk       (clk),
    .test_mode (ram_test_mode),
    .scan_en   (1'b0),
    .p0_en     (p0_en),
    .p0_we     (p0_we),
    .p0_addr   (p0_addr),
    .p0_wdata  (p0_wdata),
    .p0_rdata  (p0_rdata),
    .p1_en     (p1_en),
    .p1_addr   (p1_addr),
    .p1_rdata  (p1_rdata)
  );

  ref_ipm_sram #(.WORDS_USED(16)) u_ref_ram (
    .clk       (clk),
    .test_mode (ram_test_mode),
    .p0_en     (p0_en),
    .p0_we     (p0_we),
    .p0_addr   (p0_addr),
    .p0_wdata  (p0_wdata),
    .p0_rdata  (ref_p0_rdata),
    .p1_en     (p1_en),
    .p1_addr   (p1_addr),
    .p1_rdata  (ref_p1_rdata)
  );

  // Both memories start with the same words, so every read is defined.
  initial begin
    for (int w = 0; w < 512; w++) begin
      u_ram.u_macro.mem[w]     = 32'(w) * 32'h0101_0101;
      u_ref_ram.u_macro.mem[w] = 32'(w) * 32'h0101_0101;
    end
  end

  always @(negedge clk) begin
    if (p0_en && !p0_we && p0_write_prev)
      ram_reads_after_write++;
    p0_write_prev = p0_en & p0_we;
    if (p1_en && u_ram.p1_read_q)
      ram_back_to_back++;
    if (!u_ram.p0_read_q && !u_ram.p1_read_q)
      ram_held_cycles++;
    p0_en         = ($urandom % 3) != 0;
    p0_we         = ($urandom % 2) != 0;
    p0_addr       = 9'($urandom % 16);
    p0_wdata      = $urandom;
    p1_en         = ($urandom % 3) != 0;
    p1_addr       = 9'($urandom % 16);
    ram_test_mode = ($urandom % 64) == 0;
  end

  always @(posedge clk) begin
    #1;
    checks++;
    if (p0_rdata !== ref_p0_rdata) mismatch("sram", "p0_rdata", p0_rdata, ref_p0_rdata);
    if (p1_rdata !== ref_p1_rdata) mismatch("sram", "p1_rdata", p1_rdata, ref_p1_rdata);
  end

  // ==========================================================================
  // Reduction network
  // ==========================================================================
  logic                           rbn_rst_n = 1'b0;
  logic [TILES-1:0]               ps_valid = '0;
  logic [TILES-1:0][LANES*32-1:0] ps_data = '0;
  logic [TILES-1:0][LANES-1:0]    ps_error = '0;
  logic                           red_mode = 1'b0;
  logic [LANES-1:0][2:0]          bc_sel = '0;
  logic [31:0]                    read_a_data = '0;
  logic [31:0]                    read_b_data = '0;
  logic [31:0]                    pivot_result = '0;
  logic [LANES-1:0][31:0]         scalar_word = '0;
  logic [LANES-1:0][31:0]         red_result;
  logic [LANES-1:0][31:0]         ref_red_result;
  logic                           red_error, ref_red_error;
  logic                           tile_error, ref_tile_error;
  logic [LANES*32-1:0]            bc_data, ref_bc_data;
  int                             rbn_results = 0;
  int                             rbn_on_time = 0;
  logic [3:0]                     ps_history = '0;
  logic [3:0]                     reset_history = '1;
  int                             cycle = 0;

  ipm_rbn u_rbn (
    .clk (clk), .rst_n (rbn_rst_n), .scan_en (1'b0),
    .ps_valid, .ps_data, .ps_error, .red_mode, .red_result, .red_error, .tile_error,
    .bc_sel, .read_a_data, .read_b_data, .pivot_result, .scalar_word, .bc_data
  );

  ref_ipm_rbn u_ref_rbn (
    .clk (clk), .rst_n (rbn_rst_n),
    .ps_valid, .ps_data, .ps_error, .red_mode,
    .red_result (ref_red_result), .red_error (ref_red_error), .tile_error (ref_tile_error),
    .bc_sel, .read_a_data, .read_b_data, .pivot_result, .scalar_word, .bc_data (ref_bc_data)
  );

  function automatic logic [31:0] small_float();
    logic [31:0] word;
    word = $urandom;
    word[30:23] = 8'(120 + $urandom % 16);
    if (($urandom % 50) == 0) word[30:23] = 8'hFF;
    return word;
  endfunction

  // The broadcast takes a lane's sum only in a cycle in which it is valid,
  // because both RTLs leave it undefined otherwise.
  always @(negedge clk) begin
    cycle++;
    rbn_rst_n <= (cycle > 4) && (($urandom % 4000) != 0);
    ps_valid  <= (($urandom % 3) == 0) ? 4'($urandom) : '0;
    for (int t = 0; t < TILES; t++) begin
      for (int l = 0; l < LANES; l++) ps_data[t][32*l +: 32] <= small_float();
      ps_error[t] <= (($urandom % 200) == 0) ? LANES'($urandom) : '0;
    end
    red_mode <= $urandom;
    for (int l = 0; l < LANES; l++) begin
      logic [2:0] select;
      select = 3'($urandom);
      if ((select == BC_RED0 || select == BC_RED1) && !(&u_rbn.lane_valid))
        select = BC_READ_A;
      bc_sel[l]      <= select;
      scalar_word[l] <= $urandom;
    end
    read_a_data  <= $urandom;
    read_b_data  <= $urandom;
    pivot_result <= $urandom;
  end

  // A sum leaves the network three edges after its partial sums arrive.
  always @(posedge clk) begin
    ps_history    = {ps_history[2:0], |ps_valid};
    reset_history = {reset_history[2:0], ~rbn_rst_n};
    #1;
    checks++;
    if (u_rbn.lane_valid !== u_ref_rbn.lane_valid)
      mismatch("rbn", "lane_valid", u_rbn.lane_valid, u_ref_rbn.lane_valid);
    if (reset_history == '0) begin
      if (u_rbn.lane_valid[0] !== ps_history[3])
        mismatch("rbn", "lane 0 valid three edges after ps_valid", u_rbn.lane_valid[0], ps_history[3]);
      else if (ps_history[3])
        rbn_on_time++;
    end
    if (u_rbn.lane_valid[0] && rbn_rst_n) begin
      rbn_results++;
      if (red_result !== ref_red_result) mismatch("rbn", "red_result", red_result, ref_red_result);
    end
    if (red_error !== ref_red_error) mismatch("rbn", "red_error", red_error, ref_red_error);
    if (tile_error !== ref_tile_error) mismatch("rbn", "tile_error", tile_error, ref_tile_error);
    if (bc_data !== ref_bc_data) mismatch("rbn", "bc_data", bc_data, ref_bc_data);
  end

  // ==========================================================================
  // Host interface, both clock domains
  // ==========================================================================
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_SIZE   = 12'h00C;
  localparam logic [11:0] ADDR_TOL    = 12'h010;
  localparam logic [11:0] ADDR_IRQ    = 12'h014;

  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        ld_valid = 1'b0;
  logic [63:0] ld_data = '0;
  logic        sol_ready = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  typedef struct packed {
    logic        ld_ready;
    logic        sol_valid;
    logic [63:0] sol_data;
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
    logic        host_we;
    logic [2:0]  host_mem;
    logic [8:0]  host_waddr;
    logic [31:0] host_wdata;
    logic        host_re;
    logic [8:0]  host_raddr;
  } host_out_t;

  host_out_t   gated_out;
  host_out_t   ref_out;
  logic        solver_busy;
  logic        solver_done;
  logic [2:0]  solver_code;
  logic        solver_converged;
  logic [7:0]  solver_iterations;
  logic [31:0] solver_cycles;
  logic [31:0] solver_iter_cycles;
  logic [31:0] host_rdata;
  int          beats = 0;
  int          stalled_beats = 0;
  int          status_beats = 0;
  int          starts = 0;
  int          clk_resets_busy = 0;
  int          pclk_resets_busy = 0;
  int          apb_accesses = 0;
  int          loads = 0;

  ipm_host u_host (
    .ld_valid, .ld_ready (gated_out.ld_ready), .ld_data,
    .sol_valid (gated_out.sol_valid), .sol_ready, .sol_data (gated_out.sol_data),
    .clk, .rst_n, .test_mode (1'b0), .scan_en (1'b0), .pclk, .presetn,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata (gated_out.apb_prdata), .apb_pready (gated_out.apb_pready),
    .apb_pslverr (gated_out.apb_pslverr), .irq_done (gated_out.irq_done),
    .clk_rst_n (gated_out.clk_rst_n), .start (gated_out.start), .abort (gated_out.abort),
    .cfg_nx (gated_out.cfg_nx), .cfg_nu (gated_out.cfg_nu), .cfg_n (gated_out.cfg_n),
    .cfg_iter_limit (gated_out.cfg_iter_limit), .cfg_tol (gated_out.cfg_tol),
    .solver_busy, .solver_done, .solver_code, .solver_converged, .solver_iterations,
    .solver_cycles, .solver_iter_cycles,
    .host_we (gated_out.host_we), .host_mem (gated_out.host_mem),
    .host_waddr (gated_out.host_waddr), .host_wdata (gated_out.host_wdata),
    .host_re (gated_out.host_re), .host_raddr (gated_out.host_raddr), .host_rdata
  );

  ref_ipm_host u_ref_host (
    .ld_valid, .ld_ready (ref_out.ld_ready), .ld_data,
    .sol_valid (ref_out.sol_valid), .sol_ready, .sol_data (ref_out.sol_data),
    .clk, .rst_n, .test_mode (1'b0), .pclk, .presetn,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata (ref_out.apb_prdata), .apb_pready (ref_out.apb_pready),
    .apb_pslverr (ref_out.apb_pslverr), .irq_done (ref_out.irq_done),
    .clk_rst_n (ref_out.clk_rst_n), .start (ref_out.start), .abort (ref_out.abort),
    .cfg_nx (ref_out.cfg_nx), .cfg_nu (ref_out.cfg_nu), .cfg_n (ref_out.cfg_n),
    .cfg_iter_limit (ref_out.cfg_iter_limit), .cfg_tol (ref_out.cfg_tol),
    .solver_busy, .solver_done, .solver_code, .solver_converged, .solver_iterations,
    .solver_cycles, .solver_iter_cycles,
    .host_we (ref_out.host_we), .host_mem (ref_out.host_mem),
    .host_waddr (ref_out.host_waddr), .host_wdata (ref_out.host_wdata),
    .host_re (ref_out.host_re), .host_raddr (ref_out.host_raddr), .host_rdata
  );

  host_solver_model u_solver (
    .clk, .rst_n (gated_out.clk_rst_n), .seed (32'(seed)), .run_min (20), .run_max (400),
    .error_pct (20),
    .start (gated_out.start), .abort (gated_out.abort), .cfg_nx (gated_out.cfg_nx),
    .cfg_nu (gated_out.cfg_nu), .cfg_n (gated_out.cfg_n),
    .cfg_iter_limit (gated_out.cfg_iter_limit), .cfg_tol (gated_out.cfg_tol),
    .solver_busy, .solver_done, .solver_code, .solver_converged, .solver_iterations,
    .solver_cycles, .solver_iter_cycles,
    .host_we (gated_out.host_we), .host_mem (gated_out.host_mem),
    .host_waddr (gated_out.host_waddr), .host_wdata (gated_out.host_wdata),
    .host_re (gated_out.host_re), .host_raddr (gated_out.host_raddr), .host_rdata
  );

  // ---------------------------------------------------------------- clk side
  // The solution stream is stalled for runs of cycles, so beats wait in the
  // gated output register. Resets fall in any cycle, busy or not.
  int stall_left = 0;

  always @(negedge clk) begin
    if (cycle > 8 && ($urandom % 9000) == 0) begin
      rst_n <= 1'b0;
      if (solver_busy) clk_resets_busy++;
    end else if (cycle > 3) begin
      rst_n <= 1'b1;
    end
    if (stall_left > 0) begin
      stall_left--;
      sol_ready <= 1'b0;
    end else begin
      sol_ready <= ($urandom % 4) != 0;
      if (($urandom % 40) == 0) stall_left = 1 + $urandom % 30;
    end
    if (!ld_valid || gated_out.ld_ready) begin
      ld_valid <= ($urandom % 3) == 0;
      ld_data  <= {4'($urandom % 3), 4'($urandom % 7), 15'd0, 9'($urandom % 140), 32'($urandom)};
    end
  end

  always @(posedge clk) begin
    if (gated_out.sol_valid && sol_ready) begin
      beats++;
      if (gated_out.sol_data[63:60] == 4'd15) status_beats++;
    end
    if (gated_out.sol_valid && !sol_ready) stalled_beats++;
    if (gated_out.start) starts++;
    if (ld_valid && gated_out.ld_ready) loads++;
    #1;
    checks++;
    if (gated_out !== ref_out) mismatch("host", "clk-side outputs", gated_out, ref_out);
  end

  // ---------------------------------------------------------------- pclk side
  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] data);
    @(negedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= addr;
    apb_pwdata  <= data;
    @(negedge pclk);
    apb_penable <= 1'b1;
    do @(negedge pclk); while (!gated_out.apb_pready);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_accesses++;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(negedge pclk);
    presetn <= 1'b1;
    forever begin
      int pick;
      pick = $urandom % 16;
      if (($urandom % 300) == 0) begin
        @(negedge pclk);
        presetn <= 1'b0;
        if (solver_busy) pclk_resets_busy++;
        @(negedge pclk);
        presetn <= 1'b1;
      end else if (pick < 3) begin
        apb(1'b1, ADDR_SIZE, {8'(1 + $urandom % 30), 4'd0, 4'(1 + $urandom % 10), 5'd0,
                              3'(1 + $urandom % 4), 4'd0, 4'(1 + $urandom % 8)});
      end else if (pick < 5) begin
        apb(1'b1, ADDR_TOL, $urandom);
      end else if (pick < 8) begin
        apb(1'b1, ADDR_CTRL, (($urandom % 8) == 0) ? 32'h2 : 32'h1);
      end else if (pick < 10) begin
        apb(1'b1, ADDR_IRQ, $urandom);
      end else if (pick < 15) begin
        apb(1'b0, 12'(4 * ($urandom % 9)), '0);
      end else begin
        repeat ($urandom % 20) @(negedge pclk);
      end
    end
  end

  always @(posedge pclk) begin
    #1;
    checks++;
    if (gated_out !== ref_out) mismatch("host", "pclk-side outputs", gated_out, ref_out);
  end


  // ==========================================================================
  // Step unit, a synchronous reset behind each scalar's gate
  // ==========================================================================
  logic                   step_rst_n = 1'b0;
  logic [31:0]            step_tol = '0;
  logic [LANES-1:0][4:0]  scalar_sel = '0;
  logic [4:0]             check_x = '0;
  logic [4:0]             check_y = '0;
  logic                   sw_red_en = 1'b0;
  logic [2:0]             sw_red_idx = '0;
  logic                   sw_red_lane = 1'b0;
  logic                   sw_piv_en = 1'b0;
  logic [2:0]             sw_piv_idx = '0;
  logic [LANES-1:0][31:0] step_red = '0;
  logic [31:0]            step_pivot = '0;
  logic [LANES-1:0][31:0] step_word, ref_step_word;
  logic                   check_less, ref_check_less;
  int                     step_resets = 0;

  ipm_step u_step (
    .clk (clk), .rst_n (step_rst_n), .scan_en (1'b0),
    .size_nx (4'd8), .size_nu (3'd4), .size_n (4'd10), .tol (step_tol),
    .scalar_sel, .scalar_word (step_word), .check_x, .check_y, .check_less,
    .sw_red_en, .sw_red_idx, .sw_red_lane, .red_result (step_red),
    .sw_piv_en, .sw_piv_idx, .pivot_result (step_pivot)
  );

  ref_ipm_step u_ref_step (
    .clk (clk), .rst_n (step_rst_n),
    .size_nx (4'd8), .size_nu (3'd4), .size_n (4'd10), .tol (step_tol),
    .scalar_sel, .scalar_word (ref_step_word), .check_x, .check_y,
    .check_less (ref_check_less),
    .sw_red_en, .sw_red_idx, .sw_red_lane, .red_result (step_red),
    .sw_piv_en, .sw_piv_idx, .pivot_result (step_pivot)
  );

  // The reset is held for a run of cycles while writes keep arriving, so
  // a reset with every gate's enable low and with enables high both occur.
  int step_reset_left = 0;

  always @(negedge clk) begin
    if (step_reset_left > 0) begin
      step_reset_left--;
      step_rst_n <= 1'b0;
    end else begin
      step_rst_n <= cycle > 4;
      if (cycle > 4 && ($urandom % 500) == 0) begin
        step_reset_left = 1 + $urandom % 4;
        step_resets++;
      end
    end
    step_tol    <= small_float();
    for (int l = 0; l < LANES; l++) begin
      scalar_sel[l] <= 5'($urandom);
      step_red[l]   <= small_float();
    end
    check_x     <= 5'($urandom);
    check_y     <= 5'($urandom);
    sw_red_en   <= ($urandom % 4) == 0;
    sw_red_idx  <= 3'($urandom);
    sw_red_lane <= $urandom;
    sw_piv_en   <= ($urandom % 4) == 0;
    sw_piv_idx  <= 3'($urandom);
    step_pivot  <= small_float();
  end

  always @(posedge clk) begin
    #1;
    checks++;
    if (step_word !== ref_step_word) mismatch("step", "scalar_word", step_word, ref_step_word);
    if (check_less !== ref_check_less) mismatch("step", "check_less", check_less, ref_check_less);
  end

  // ==========================================================================
  // End
  // ==========================================================================
  initial begin
    repeat (CYCLES) @(posedge clk);
    #2;
    $display("gating: sram reads after a write %0d, back-to-back reads %0d, cycles without a capture %0d",
             ram_reads_after_write, ram_back_to_back, ram_held_cycles);
    $display("gating: rbn results %0d, %0d of them three edges after ps_valid with no reset between",
             rbn_results, rbn_on_time);
    $display("gating: host starts %0d, loads %0d, beats %0d (status %0d), cycles with a beat held %0d",
             starts, loads, beats, status_beats, stalled_beats);
    $display("gating: step resets %0d", step_resets);
    $display("gating: host APB accesses %0d, clk resets in a solve %0d, pclk resets in a solve %0d",
             apb_accesses, clk_resets_busy, pclk_resets_busy);
    if (starts == 0 || beats == 0 || stalled_beats == 0 || rbn_results == 0 || ram_back_to_back == 0
        || step_resets == 0)
      begin
        failures++;
        $error("gating: a unit was never exercised");
      end
    if (mismatches != 0) failures++;
    $display("gating: %0d compares, %0d mismatches", checks, mismatches);
    $display("gating: %0d passed, %0d failed", failures == 0 ? 1 : 0, failures);
    if (failures != 0) $error("gating: release RTL and gated RTL differ");
    $finish;
  end

endmodule
