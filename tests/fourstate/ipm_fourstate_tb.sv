// ============================================================================
// ipm_fourstate_tb.sv
// Control outputs known after both resets
// ============================================================================

`timescale 1ns / 1ps

module ipm_fourstate_tb;

  import ipm_pkg::*;

  logic                   clk;
  logic                   rst_n;
  logic                   pclk;
  logic                   presetn;
  logic                   ld_valid;
  logic                   ld_ready;
  logic [63:0]            ld_data;
  logic                   sol_valid;
  logic                   sol_ready;
  logic [63:0]            sol_data;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   irq_done;

  bit hold_reset_unknown;
  int unknown;

  ipm_top dut (
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_data     (ld_data),
    .sol_valid   (sol_valid),
    .sol_ready   (sol_ready),
    .sol_data    (sol_data),
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq_done    (irq_done)
  );

  // ---------------------------------------------------------------- clocks
  initial begin
    clk = 1'b0;
    #3.0;
    forever #6.0 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #7.3;
    forever #12.5 pclk = ~pclk;
  end

  // ---------------------------------------------------------------- checks
  task automatic check_outputs(input string when);
    if ($isunknown({ld_ready, sol_valid, apb_pready, apb_pslverr, irq_done, scan_out})) begin
      unknown = unknown + 1;
      $display("FOURSTATE unknown %s: ld_ready %b sol_valid %b apb_pready %b apb_pslverr %b irq_done %b scan_out %b",
               when, ld_ready, sol_valid, apb_pready, apb_pslverr, irq_done, scan_out);
    end
  endtask

  // ---------------------------------------------------------------- reset order
  // Clk edges from the release of rst_n to the release of each region's
  // reset, which the reset section of the interface specification states.
  localparam int REGIONS = 9;
  localparam string REGION_NAME [REGIONS] = '{"u_seq", "u_step", "u_rbn", "u_pivot", "u_host",
                                              "u_tile0", "u_tile1", "u_tile2", "u_tile3"};
  localparam int REGION_EDGE [REGIONS] = '{3, 3, 3, 3, 3, 4, 4, 4, 4};

  int order_errors;
  int release_edge [REGIONS];
  bit late_tile_reset;

  function automatic logic [REGIONS-1:0] region_resets();
    return {dut.u_tile3.rst_q, dut.u_tile2.rst_q, dut.u_tile1.rst_q, dut.u_tile0.rst_q,
            dut.u_host.u_host_reset.rst_n_region, dut.u_pivot_reset.rst_n_region,
            dut.u_rbn_reset.rst_n_region, dut.u_step_reset.rst_n_region,
            dut.u_seq_reset.rst_n_region};
  endfunction

  // rst_n must rise between clk edges
  task automatic check_release(input string when);
    logic [REGIONS-1:0] resets;
    for (int r = 0; r < REGIONS; r++) release_edge[r] = 0;
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      @(posedge clk);
      #1.0;
      resets = region_resets();
      for (int r = 0; r < REGIONS; r++) begin
        if (release_edge[r] == 0 && resets[r] === 1'b1) release_edge[r] = edge_count;
      end
    end
    for (int r = 0; r < REGIONS; r++) begin
      if (release_edge[r] != REGION_EDGE[r]) begin
        order_errors = order_errors + 1;
        $display("FOURSTATE order %s: %s released at clk edge %0d after rst_n, expected %0d",
                 when, REGION_NAME[r], release_edge[r], REGION_EDGE[r]);
      end
    end
  endtask

  // The regions enter reset with rst_n, the tiles at the next clk edge.
  task automatic check_assertion();
    logic [REGIONS-1:0] resets;
    @(negedge clk);
    rst_n = 1'b0;
    #1.0;
    resets = region_resets();
    if (resets !== {4'b1111, 5'b00000}) begin
      order_errors = order_errors + 1;
      $display("FOURSTATE order assertion: region resets %b just after rst_n falls, expected %b",
               resets, {4'b1111, 5'b00000});
    end
    @(posedge clk);
    #1.0;
    resets = region_resets();
    if (resets !== '0) begin
      order_errors = order_errors + 1;
      $display("FOURSTATE order assertion: region resets %b after the next clk edge, expected all low",
               resets);
    end
  endtask

  // With +late_tile_reset, tile 2 is held in reset for two more edges, which
  // the order check must report.
  initial begin
    late_tile_reset = $test$plusargs("late_tile_reset");
    if (late_tile_reset) begin
      wait (rst_n === 1'b1);
      force dut.u_tile2.rst_n = 1'b0;
      repeat (5) @(posedge clk);
      #1.0;
      release dut.u_tile2.rst_n;
    end
  end

  // ---------------------------------------------------------------- sequence
  // Every input but the resets is driven from the start. The design's own
  // state starts unknown.
  initial begin
    unknown            = 0;
    hold_reset_unknown = $test$plusargs("hold_reset_unknown");
    ld_valid           = 1'b0;
    ld_data            = 64'h0;
    sol_ready          = 1'b1;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    scan_in            = '0;
    apb_psel           = 1'b0;
    apb_penable        = 1'b0;
    apb_pwrite         = 1'b0;
    apb_paddr          = 12'h0;
    apb_pwdata         = 32'h0;

    order_errors       = 0;

    #40.0;
    presetn = 1'b0;
    if (!hold_reset_unknown) rst_n = 1'b0;
    #200.0;
    presetn = 1'b1;
    if (!hold_reset_unknown) rst_n = 1'b1;
    check_release("after both resets");

    repeat (20) @(negedge pclk);
    repeat (200) begin
      @(negedge clk);
      check_outputs("after reset");
    end

    // rst_n alone
    check_assertion();
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    check_release("after rst_n alone");

    if (unknown == 0 && order_errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d samples with unknown control outputs, %0d reset order errors",
               unknown, order_errors);
      $error("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
