// ============================================================================
// tb_cells.sv
// Unit testbench for the clock-gate and synchronizer wrappers
// ============================================================================

module tb;

  logic       clk = 1'b0;
  logic       en = 1'b0;
  logic       scan_en = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b0;
  logic       gclk;
  logic [2:0] sync_d = '0;
  logic [2:0] sync_q;
  logic       rst_n_sync;
  int         pulses = 0;
  int         checks = 0;
  int         failures = 0;

  ipm_clock_gate u_gate (.clk, .en, .scan_en, .rst_n, .gclk);
  ipm_sync #(.WIDTH(3)) u_sync (.clk, .rst_n, .d (sync_d), .q (sync_q));
  ipm_reset_sync u_reset (.clk, .rst_n, .test_mode, .rst_n_sync);

  always #6 clk = ~clk;
  always @(posedge gclk) pulses++;

  task automatic check(input string name, input int got, input int want);
    checks++;
    if (got != want) begin
      failures++;
      $error("%s: %0d, expected %0d", name, got, want);
    end
  endtask

  // Count gated edges over four clock cycles with the given controls
  task automatic gated(input string name, input logic gate_en, input logic gate_scan,
                       input logic gate_rst_n, input int want);
    @(negedge clk);
    en = gate_en;
    scan_en = gate_scan;
    rst_n = gate_rst_n;
    @(negedge clk);
    pulses = 0;
    repeat (4) @(negedge clk);
    check(name, pulses, want);
  endtask

  initial begin
    // clock gate
    gated("gate closed", 1'b0, 1'b0, 1'b1, 0);
    gated("gate enabled", 1'b1, 1'b0, 1'b1, 4);
    gated("gate in scan", 1'b0, 1'b1, 1'b1, 4);
    gated("gate in reset", 1'b0, 1'b0, 1'b0, 4);
    gated("gate closed again", 1'b0, 1'b0, 1'b1, 0);

    // synchronizer: two edges of delay, cleared by reset
    @(negedge clk);
    sync_d = 3'b101;
    @(negedge clk);
    check("sync after one edge", int'(sync_q), 0);
    @(negedge clk);
    check("sync after two edges", int'(sync_q), 5);
    #1 rst_n = 1'b0;
    #1 check("sync cleared by reset", int'(sync_q), 0);

    // reset synchronizer: asynchronous assert, release on the second edge
    check("reset asserted at once", int'(rst_n_sync), 0);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check("reset held after one edge", int'(rst_n_sync), 0);
    @(negedge clk);
    check("reset released after two edges", int'(rst_n_sync), 1);
    #2 rst_n = 1'b0;
    #1 check("reset asserted between edges", int'(rst_n_sync), 0);

    // test mode passes the raw reset through
    test_mode = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    #1 check("test mode release", int'(rst_n_sync), 1);
    rst_n = 1'b0;
    #1 check("test mode assert", int'(rst_n_sync), 0);
    rst_n = 1'b1;
    test_mode = 1'b0;

    if (failures == 0 && checks > 0)
      $display("tb_cells: %0d checks, 0 failures", checks);
    else
      $error("tb_cells: %0d checks, %0d failures", checks, failures);
    $finish;
  end

endmodule
