// ============================================================================
// ipm_top.sv
// Solver top level: tiles, datapath, sequencer, host, SRAMs
// ============================================================================

module ipm_top
  import ipm_pkg::*;
(
  // ---------------------------------------------------------------- streams
  input  logic                   ld_valid,
  output logic                   ld_ready,
  input  logic [63:0]            ld_data,
  output logic                   sol_valid,
  input  logic                   sol_ready,
  output logic [63:0]            sol_data,

  // ---------------------------------------------------------------- clock, reset, scan
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // ---------------------------------------------------------------- APB
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   irq_done
);

  localparam int MEMORIES = 6;

  // words in use of dyn0, dyn1, ctg0, ctg1, itr0 and itr1
  localparam int WORDS_USED [MEMORIES] = '{504, 480, 512, 512, 504, 481};
  localparam int ITR0     = 4;

  // ---------------------------------------------------------------- host
  logic                        clk_rst_n;
  logic                        start;
  logic                        abort;
  logic [3:0]                  cfg_nx;
  logic [2:0]                  cfg_nu;
  logic [3:0]                  cfg_n;
  logic [7:0]                  cfg_iter_limit;
  logic [31:0]                 cfg_tol;
  logic                        solver_busy;
  logic                        solver_done;
  logic [2:0]                  solver_code;
  logic                        solver_converged;
  logic [7:0]                  solver_iterations;
  logic [31:0]                 solver_cycles;
  logic [31:0]                 solver_iter_cycles;
  logic                        host_we;
  logic [2:0]                  host_mem;
  logic [SRAM_AW-1:0]          host_waddr;
  logic [31:0]                 host_wdata;
  logic                        host_re;
  logic [SRAM_AW-1:0]          host_raddr;
  logic [31:0]                 host_rdata;

  ipm_host u_host (
    .ld_valid           (ld_valid),
    .ld_ready           (ld_ready),
    .ld_data            (ld_data),
    .sol_valid          (sol_valid),
    .sol_ready          (sol_ready),
    .sol_data           (sol_data),
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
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

  // ---------------------------------------------------------------- reset distribution
  // One re-timing flop a region, all fed by the clk synchronizer in u_host,
  // so every region leaves reset in the same cycle.
  logic [TILES-1:0] tile_rst_n;
  logic             seq_rst_n;
  logic             step_rst_n;
  logic             rbn_rst_n;
  logic             pivot_rst_n;

  ipm_reset_stage u_tile0_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rst_n_sync   (clk_rst_n),
    .rst_n_region (tile_rst_n[0])
  );

  ipm_reset_stage u_tile1_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rst_n_sync   (clk_rst_n),
    .rst_n_region (tile_rst_n[1])
  );

  ipm_reset_stage u_tile2_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rst_n_sync   (clk_rst_n),
    .rst_n_region (tile_rst_n[2])
  );

  ipm_reset_stage u_tile3_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rst_n_sync   (clk_rst_n),
    .rst_n_region (tile_rst_n[3])
  );

  ipm_reset_stage u_seq_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rst_n_sync   (clk_rst_n),
    .rst_n_region (seq_rst_n)
  );

  ipm_reset_stage u_step_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rst_n_sync   (clk_rst_n),
    .rst_n_region (step_rst_n)
  );

  ipm_reset_stage u_rbn_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rst_n_sync   (clk_rst_n),
    .rst_n_region (rbn_rst_n)
  );

  ipm_reset_stage u_pivot_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .rst_n_sync   (clk_rst_n),
    .rst_n_region (pivot_rst_n)
  );

  // ---------------------------------------------------------------- sequencer
  pe_cmd_t                     cmd;
  logic [TILES-1:0][LANES-1:0] cmd_en;
  logic [LANES-1:0][2:0]       bc_sel;
  logic                        red_mode;
  logic                        tile_error;
  logic                        red_error;
  logic [1:0]                  piv_op;
  logic                        piv_err_sqrt;
  logic                        piv_err_recip;
  logic [3:0]                  size_nx;
  logic [2:0]                  size_nu;
  logic [3:0]                  size_n;
  logic [LANES-1:0][4:0]       scalar_sel;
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
    .rst_n              (seq_rst_n),
    .scan_en            (scan_en),
    .start              (start),
    .abort              (abort),
    .cfg_nx             (cfg_nx),
    .cfg_nu             (cfg_nu),
    .cfg_n              (cfg_n),
    .cfg_iter_limit     (cfg_iter_limit),
    .solver_busy        (solver_busy),
    .solver_done        (solver_done),
    .solver_code        (solver_code),
    .solver_converged   (solver_converged),
    .solver_iterations  (solver_iterations),
    .solver_cycles      (solver_cycles),
    .solver_iter_cycles (solver_iter_cycles),
    .cmd                (cmd),
    .cmd_en             (cmd_en),
    .bc_sel             (bc_sel),
    .red_mode           (red_mode),
    .tile_error         (tile_error),
    .red_error          (red_error),
    .piv_op             (piv_op),
    .piv_err_sqrt       (piv_err_sqrt),
    .piv_err_recip      (piv_err_recip),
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

  // ---------------------------------------------------------------- step unit
  logic [LANES-1:0][31:0] red_result;
  logic [31:0]            pivot_result;
  logic [LANES-1:0][31:0] scalar_word;

  ipm_step u_step (
    .clk          (clk),
    .rst_n        (step_rst_n),
    .scan_en      (scan_en),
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

  // ---------------------------------------------------------------- tiles
  logic [TILES-1:0]                ps_valid;
  logic [TILES-1:0][LANES*32-1:0]  ps_data;
  logic [TILES-1:0][LANES-1:0]     ps_error;
  logic [LANES*32-1:0]             bc_data;

  ipm_tile u_tile0 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .cmd_valid (cmd.valid),
    .cmd_op    (cmd.op),
    .cmd_neg   (cmd.neg),
    .cmd_asel  (cmd.asel),
    .cmd_bsel  (cmd.bsel),
    .cmd_csel  (cmd.csel),
    .cmd_a     (cmd.a),
    .cmd_b     (cmd.b),
    .cmd_c     (cmd.c),
    .cmd_d     (cmd.d),
    .cmd_wr    (cmd.wr),
    .cmd_ps    (cmd.ps),
    .cmd_en    (cmd_en[0]),
    .bc_data   (bc_data),
    .ps_valid  (ps_valid[0]),
    .ps_data   (ps_data[0]),
    .ps_error  (ps_error[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[2:0]),
    .scan_out  (scan_out[2:0])
  );

  ipm_tile u_tile1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .cmd_valid (cmd.valid),
    .cmd_op    (cmd.op),
    .cmd_neg   (cmd.neg),
    .cmd_asel  (cmd.asel),
    .cmd_bsel  (cmd.bsel),
    .cmd_csel  (cmd.csel),
    .cmd_a     (cmd.a),
    .cmd_b     (cmd.b),
    .cmd_c     (cmd.c),
    .cmd_d     (cmd.d),
    .cmd_wr    (cmd.wr),
    .cmd_ps    (cmd.ps),
    .cmd_en    (cmd_en[1]),
    .bc_data   (bc_data),
    .ps_valid  (ps_valid[1]),
    .ps_data   (ps_data[1]),
    .ps_error  (ps_error[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[5:3]),
    .scan_out  (scan_out[5:3])
  );

  ipm_tile u_tile2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .cmd_valid (cmd.valid),
    .cmd_op    (cmd.op),
    .cmd_neg   (cmd.neg),
    .cmd_asel  (cmd.asel),
    .cmd_bsel  (cmd.bsel),
    .cmd_csel  (cmd.csel),
    .cmd_a     (cmd.a),
    .cmd_b     (cmd.b),
    .cmd_c     (cmd.c),
    .cmd_d     (cmd.d),
    .cmd_wr    (cmd.wr),
    .cmd_ps    (cmd.ps),
    .cmd_en    (cmd_en[2]),
    .bc_data   (bc_data),
    .ps_valid  (ps_valid[2]),
    .ps_data   (ps_data[2]),
    .ps_error  (ps_error[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[8:6]),
    .scan_out  (scan_out[8:6])
  );

  ipm_tile u_tile3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .cmd_valid (cmd.valid),
    .cmd_op    (cmd.op),
    .cmd_neg   (cmd.neg),
    .cmd_asel  (cmd.asel),
    .cmd_bsel  (cmd.bsel),
    .cmd_csel  (cmd.csel),
    .cmd_a     (cmd.a),
    .cmd_b     (cmd.b),
    .cmd_c     (cmd.c),
    .cmd_d     (cmd.d),
    .cmd_wr    (cmd.wr),
    .cmd_ps    (cmd.ps),
    .cmd_en    (cmd_en[3]),
    .bc_data   (bc_data),
    .ps_valid  (ps_valid[3]),
    .ps_data   (ps_data[3]),
    .ps_error  (ps_error[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:9]),
    .scan_out  (scan_out[11:9])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;

  // ---------------------------------------------------------------- reduction, broadcast, pivot
  logic [31:0] read_a_data;
  logic [31:0] read_b_data;

  ipm_rbn u_rbn (
    .clk          (clk),
    .rst_n        (rbn_rst_n),
    .scan_en      (scan_en),
    .ps_valid     (ps_valid),
    .ps_data      (ps_data),
    .ps_error     (ps_error),
    .red_mode     (red_mode),
    .red_result   (red_result),
    .red_error    (red_error),
    .tile_error   (tile_error),
    .bc_sel       (bc_sel),
    .read_a_data  (read_a_data),
    .read_b_data  (read_b_data),
    .pivot_result (pivot_result),
    .scalar_word  (scalar_word),
    .bc_data      (bc_data)
  );

  ipm_pivot u_pivot (
    .clk          (clk),
    .rst_n        (pivot_rst_n),
    .scan_en      (scan_en),
    .op           (piv_op),
    .operand      (red_result[0]),
    .result       (pivot_result),
    .result_valid (),
    .err_sqrt     (piv_err_sqrt),
    .err_recip    (piv_err_recip)
  );

  // ---------------------------------------------------------------- SRAM ports
  // Port 1 carries read channel A and the host's solution reads, port 0 read
  // channel B, every write and the host's load writes. The host uses the
  // memories only while the solver is idle.
  logic [MEMORIES-1:0]              p0_en;
  logic [MEMORIES-1:0]              p0_we;
  logic [MEMORIES-1:0][SRAM_AW-1:0] p0_addr;
  logic [MEMORIES-1:0][31:0]        p0_wdata;
  logic [MEMORIES-1:0][31:0]        p0_rdata;
  logic [MEMORIES-1:0]              p1_en;
  logic [MEMORIES-1:0][SRAM_AW-1:0] p1_addr;
  logic [MEMORIES-1:0][31:0]        p1_rdata;
  logic [31:0]                      red_write_data;

  assign red_write_data = red_result[wr_red_lane];

  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_port
    localparam logic [2:0] CODE = 3'(memory + 1);

    logic seq_read_a;
    logic seq_read_b;
    logic red_write;
    logic piv_write;
    logic host_write;
    logic host_read;

    assign seq_read_a = rda_mem == CODE;
    assign seq_read_b = rdb_mem == CODE;
    assign red_write  = wr_red_mem == CODE;
    assign piv_write  = wr_piv_mem == CODE;
    assign host_write = host_we && int'(host_mem) == memory;
    assign host_read  = host_re && memory == ITR0;

    assign p1_en[memory]   = seq_read_a || host_read;
    assign p1_addr[memory] = seq_read_a ? rda_addr : host_raddr;

    assign p0_en[memory]   = piv_write || red_write || seq_read_b || host_write;
    assign p0_we[memory]   = piv_write || red_write || host_write;

    always_comb begin
      if (piv_write) begin
        p0_addr[memory]  = wr_piv_addr;
        p0_wdata[memory] = pivot_result;
      end else if (red_write) begin
        p0_addr[memory]  = wr_red_addr;
        p0_wdata[memory] = red_write_data;
      end else if (seq_read_b) begin
        p0_addr[memory]  = rdb_addr;
        p0_wdata[memory] = host_wdata;
      end else begin
        p0_addr[memory]  = host_waddr;
        p0_wdata[memory] = host_wdata;
      end
    end

    // The host may write and read any word, so only the program's accesses
    // are held to the words in use.
`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (seq_read_a && int'(rda_addr) >= WORDS_USED[memory])
        $error("%m: program read at word %0d, outside the %0d words in use", rda_addr, WORDS_USED[memory]);
      if (seq_read_b && int'(rdb_addr) >= WORDS_USED[memory])
        $error("%m: program read at word %0d, outside the %0d words in use", rdb_addr, WORDS_USED[memory]);
      if (piv_write && int'(wr_piv_addr) >= WORDS_USED[memory])
        $error("%m: program write at word %0d, outside the %0d words in use", wr_piv_addr, WORDS_USED[memory]);
      if (red_write && !piv_write && int'(wr_red_addr) >= WORDS_USED[memory])
        $error("%m: program write at word %0d, outside the %0d words in use", wr_red_addr, WORDS_USED[memory]);
    end
`endif
  end

  assign read_a_data = (rda_data_mem == MEM_NONE) ? '0 : p1_rdata[rda_data_mem - 3'd1];
  assign read_b_data = (rdb_data_mem == MEM_NONE) ? '0 : p0_rdata[rdb_data_mem - 3'd1];
  assign host_rdata  = p1_rdata[ITR0];

  // ---------------------------------------------------------------- memories
  ipm_sram u_ram_dyn0 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .p0_en     (p0_en[0]),
    .p0_we     (p0_we[0]),
    .p0_addr   (p0_addr[0]),
    .p0_wdata  (p0_wdata[0]),
    .p0_rdata  (p0_rdata[0]),
    .p1_en     (p1_en[0]),
    .p1_addr   (p1_addr[0]),
    .p1_rdata  (p1_rdata[0])
  );

  ipm_sram u_ram_dyn1 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .p0_en     (p0_en[1]),
    .p0_we     (p0_we[1]),
    .p0_addr   (p0_addr[1]),
    .p0_wdata  (p0_wdata[1]),
    .p0_rdata  (p0_rdata[1]),
    .p1_en     (p1_en[1]),
    .p1_addr   (p1_addr[1]),
    .p1_rdata  (p1_rdata[1])
  );

  ipm_sram u_ram_ctg0 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .p0_en     (p0_en[2]),
    .p0_we     (p0_we[2]),
    .p0_addr   (p0_addr[2]),
    .p0_wdata  (p0_wdata[2]),
    .p0_rdata  (p0_rdata[2]),
    .p1_en     (p1_en[2]),
    .p1_addr   (p1_addr[2]),
    .p1_rdata  (p1_rdata[2])
  );

  ipm_sram u_ram_ctg1 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .p0_en     (p0_en[3]),
    .p0_we     (p0_we[3]),
    .p0_addr   (p0_addr[3]),
    .p0_wdata  (p0_wdata[3]),
    .p0_rdata  (p0_rdata[3]),
    .p1_en     (p1_en[3]),
    .p1_addr   (p1_addr[3]),
    .p1_rdata  (p1_rdata[3])
  );

  ipm_sram u_ram_itr0 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .p0_en     (p0_en[4]),
    .p0_we     (p0_we[4]),
    .p0_addr   (p0_addr[4]),
    .p0_wdata  (p0_wdata[4]),
    .p0_rdata  (p0_rdata[4]),
    .p1_en     (p1_en[4]),
    .p1_addr   (p1_addr[4]),
    .p1_rdata  (p1_rdata[4])
  );

  ipm_sram u_ram_itr1 (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .p0_en     (p0_en[5]),
    .p0_we     (p0_we[5]),
    .p0_addr   (p0_addr[5]),
    .p0_wdata  (p0_wdata[5]),
    .p0_rdata  (p0_rdata[5]),
    .p1_en     (p1_en[5]),
    .p1_addr   (p1_addr[5]),
    .p1_rdata  (p1_rdata[5])
  );

  // ---------------------------------------------------------------- checks
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (seq_rst_n && solver_busy && (host_we || host_re)) begin
      $error("%m: host memory access while the solver is busy");
    end
  end
`endif

endmodule
