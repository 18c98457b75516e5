// ============================================================================
// tb_seq.sv
// Cycle-by-cycle bench of the sequencer and step unit
// ============================================================================

module tb;

  import ipm_pkg::*;

  localparam int PIN_W      = 288;
  localparam int MAX_CYCLES = 65536;
  localparam int MAX_REPORT = 10;

  // ---------------------------------------------------------------- clock and files
  logic clk = 1'b1;

  always #6 clk = ~clk;

  logic [63:0]      stim_mem   [MAX_CYCLES];
  logic [PIN_W-1:0] expect_mem [MAX_CYCLES];
  logic [PIN_W-1:0] care_mem   [MAX_CYCLES];

  logic [31:0]      cycles_mem [1];
  string            bench_dir;
  int               cycles;
  int               cycle;
  int               misses;
  int               pin_file;

  // A missing or short file leaves unknown words behind, which stop the run.
  initial begin
    if (!$value$plusargs("bench_dir=%s", bench_dir)) begin
      bench_dir = "build/unit_seq";
    end
    cycles_mem[0] = 'x;
    $readmemh({bench_dir, "/cycles.hex"}, cycles_mem);
    if ($isunknown(cycles_mem[0]) || cycles_mem[0] == 0 || cycles_mem[0] > MAX_CYCLES) begin
      $fatal(1, "tb_seq: no usable cycle count in %s/cycles.hex", bench_dir);
    end
    cycles = int'(cycles_mem[0]);
    $readmemh({bench_dir, "/stim.hex"}, stim_mem, 0, cycles - 1);
    $readmemh({bench_dir, "/expect.hex"}, expect_mem, 0, cycles - 1);
    $readmemh({bench_dir, "/care.hex"}, care_mem, 0, cycles - 1);
    if ($isunknown(stim_mem[cycles - 1]) || $isunknown(expect_mem[cycles - 1])
        || $isunknown(care_mem[cycles - 1])) begin
      $fatal(1, "tb_seq: bench files in %s are missing or short", bench_dir);
    end
    pin_file = $fopen({bench_dir, "/pins.txt"}, "w");
    if (pin_file == 0) begin
      $fatal(1, "tb_seq: cannot write %s/pins.txt", bench_dir);
    end
    cycle  = 0;
    misses = 0;
  end

  // ---------------------------------------------------------------- bench data words
  function automatic logic [31:0] hash32(input logic [31:0] count, input logic [31:0] salt);
    logic [31:0] value;
    value = count * 32'h9E37_79B1 + salt * 32'h85EB_CA77;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value;
  endfunction

  // ---------------------------------------------------------------- stimulus
  logic                        rst_n;
  logic                        start;
  logic                        abort;
  logic                        tile_error;
  logic                        red_error;
  logic                        err_sqrt;
  logic                        err_recip;
  logic [3:0]                  cfg_nx;
  logic [2:0]                  cfg_nu;
  logic [3:0]                  cfg_n;
  logic [7:0]                  cfg_iter_limit;
  logic [31:0]                 cfg_tol;
  logic [LANES-1:0][31:0]      red_result;
  logic [31:0]                 pivot_result;

  always @(negedge clk) begin
    if (cycle < cycles) begin
      {rst_n, start, abort, tile_error, red_error, err_sqrt, err_recip,
       cfg_nx, cfg_nu, cfg_n, cfg_iter_limit, cfg_tol} = stim_mem[cycle][57:0];
      for (int lane = 0; lane < LANES; lane++) begin
        red_result[lane] = hash32(cycle, lane + 1);
      end
      pivot_result = hash32(cycle, 7);
    end
  end

  // ---------------------------------------------------------------- devices
  logic                        busy;
  logic                        done;
  logic [2:0]                  code;
  logic                        converged;
  logic [7:0]                  iterations;
  logic [31:0]                 solve_cycles;
  logic [31:0]                 iter_cycles;
  pe_cmd_t                     cmd;
  logic [TILES-1:0][LANES-1:0] cmd_en;
  logic [LANES-1:0][2:0]       bc_sel;
  logic                        red_mode;
  logic [1:0]                  piv_op;
  logic [3:0]                  size_nx;
  logic [2:0]                  size_nu;
  logic [3:0]                  size_n;
  logic [LANES-1:0][4:0]       scalar_sel;
  logic [LANES-1:0][31:0]      scalar_word;
  logic [4:0]                  check_x;
  logic [4:0]                  check_y;
  logic                        check_less;
  logic                        sw_red_en;
  logic [2:0]                  sw_red_idx;
  logic                        sw_red_lane;
  logic                        sw_piv_en;
  logic [2:0]                  sw_piv_idx;
  logic [2:0]                  rda_mem;
  logic [SRAM_AW-1:0]          rda_addr;
  logic [2:0]                  rdb_mem;
  logic [SRAM_AW-1:0]          rdb_addr;
  logic [2:0]                  rda_data_mem;
  logic [2:0]                  rdb_data_mem;
  logic [2:0]                  wr_red_mem;
  logic [SRAM_AW-1:0]          wr_red_addr;
  logic                        wr_red_lane;
  logic [2:0]                  wr_piv_mem;
  logic [SRAM_AW-1:0]          wr_piv_addr;

  ipm_seq u_seq (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .abort              (abort),
    .cfg_nx             (cfg_nx),
    .cfg_nu             (cfg_nu),
    .cfg_n              (cfg_n),
    .cfg_iter_limit     (cfg_iter_limit),
    .solver_busy        (busy),
    .solver_done        (done),
    .solver_code        (code),
    .solver_converged   (converged),
    .solver_iterations  (iterations),
    .solver_cycles      (solve_cycles),
    .solver_iter_cycles (iter_cycles),
    .cmd                (cmd),
    .cmd_en             (cmd_en),
    .bc_sel             (bc_sel),
    .red_mode           (red_mode),
    .tile_error         (tile_error),
    .red_error          (red_error),
    .piv_op             (piv_op),
    .piv_err_sqrt       (err_sqrt),
    .piv_err_recip      (err_recip),
    .size_nx            (size_nx),
    .size_nu            (size_nu),
    .size_n             (size_n),
    .scalar_sel         (scalar_sel),
    .check_x            (check_x),
    .check_y            (check_y),
    .check_less         (check_less),
    .sw_red_en          (sw_red_en),
    .sw_red_idx         (sw_red_idx),
    .sw_red_lane        (sw_red_lane),
    .sw_piv_en          (sw_piv_en),
    .sw_piv_idx         (sw_piv_idx),
    .rda_mem            (rda_mem),
    .rda_addr           (rda_addr),
    .rdb_mem            (rdb_mem),
    .rdb_addr           (rdb_addr),
    .rda_data_mem       (rda_data_mem),
    .rdb_data_mem       (rdb_data_mem),
    .wr_red_mem         (wr_red_mem),
    .wr_red_addr        (wr_red_addr),
    .wr_red_lane        (wr_red_lane),
    .wr_piv_mem         (wr_piv_mem),
    .wr_piv_addr        (wr_piv_addr)
  );

  ipm_step u_step (
    .clk          (clk),
    .rst_n        (rst_n),
    .size_nx      (size_nx),
    .size_nu      (size_nu),
    .size_n       (size_n),
    .tol          (cfg_tol),
    .scalar_sel   (scalar_sel),
    .scalar_word  (scalar_word),
    .check_x      (check_x),
    .check_y      (check_y),
    .check_less   (check_less),
    .sw_red_en    (sw_red_en),
    .sw_red_idx   (sw_red_idx),
    .sw_red_lane  (sw_red_lane),
    .red_result   (red_result),
    .sw_piv_en    (sw_piv_en),
    .sw_piv_idx   (sw_piv_idx),
    .pivot_result (pivot_result)
  );

  // ---------------------------------------------------------------- comparison
  logic [PIN_W-1:0] pins;
  logic [PIN_W-1:0] difference;

  assign pins = {busy, done, cmd, cmd_en, bc_sel, scalar_sel, scalar_word, red_mode, piv_op,
                 rda_mem, rda_addr, rdb_mem, rdb_addr, rda_data_mem, rdb_data_mem,
                 wr_red_mem, wr_red_addr, wr_red_lane, wr_piv_mem, wr_piv_addr,
                 sw_red_en, sw_red_idx, sw_red_lane, sw_piv_en, sw_piv_idx,
                 check_x, check_y, code, converged, iterations, solve_cycles, iter_cycles,
                 size_nx, size_nu, size_n};

  always @(posedge clk) begin
    if (cycle < cycles) begin
      $fwrite(pin_file, "%b\n", pins);
      difference = (pins ^ expect_mem[cycle]) & care_mem[cycle];
      if (difference !== '0) begin
        misses = misses + 1;
        if (misses <= MAX_REPORT) begin
          $display("tb_seq: cycle %0d differs\n  pins   %h\n  expect %h\n  care   %h",
                   cycle, pins, expect_mem[cycle], care_mem[cycle]);
        end
      end
      cycle = cycle + 1;
      if (cycle == cycles) begin
        $fclose(pin_file);
        $display("tb_seq: %0d cycles compared, %0d with differences", cycles, misses);
        if (misses != 0) begin
          $fatal(1, "tb_seq: FAIL");
        end
        $display("tb_seq: PASS");
        $finish;
      end
    end
  end

endmodule
