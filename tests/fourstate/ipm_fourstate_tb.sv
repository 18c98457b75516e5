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

    #40.0;
    presetn = 1'b0;
    if (!hold_reset_unknown) rst_n = 1'b0;
    #200.0;
    presetn = 1'b1;
    if (!hold_reset_unknown) rst_n = 1'b1;

    repeat (20) @(negedge pclk);
    repeat (200) begin
      @(negedge clk);
      check_outputs("after reset");
    end

    if (unknown == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d samples with unknown control outputs", unknown);
      $error("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
