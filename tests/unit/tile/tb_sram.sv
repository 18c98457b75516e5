// ============================================================================
// tb_sram.sv
// Directed unit testbench for ipm_sram
// ============================================================================

module tb;

  logic        clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        p0_en = 1'b0;
  logic        p0_we = 1'b0;
  logic [8:0]  p0_addr = '0;
  logic [31:0] p0_wdata = '0;
  logic [31:0] p0_rdata;
  logic        p1_en = 1'b0;
  logic [8:0]  p1_addr = '0;
  logic [31:0] p1_rdata;
  int          failures = 0;
  int          checks = 0;

  ipm_sram dut (.*);

  always #6 clk = ~clk;

  // ---------------------------------------------------------------- helpers
  function automatic logic [31:0] pattern(input int addr);
    return 32'hA5C3_0000 ^ (32'(addr) * 32'h0001_0101);
  endfunction

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      failures++;
      $error("%s: read %h, expected %h", name, got, want);
    end
  endtask

  task automatic cycle_idle();
    @(negedge clk);
    p0_en = 1'b0;
    p0_we = 1'b0;
    p1_en = 1'b0;
  endtask

  // ---------------------------------------------------------------- tests
  initial begin
    // fill through port 0
    for (int a = 0; a < 300; a += 37) begin
      @(negedge clk);
      p0_en = 1'b1;
      p0_we = 1'b1;
      p0_addr = 9'(a);
      p0_wdata = pattern(a);
    end
    cycle_idle();

    // both ports read in cycle n, data valid in n+2 and held after
    @(negedge clk);
    p0_en = 1'b1;
    p0_we = 1'b0;
    p0_addr = 9'd37;
    p1_en = 1'b1;
    p1_addr = 9'd74;
    cycle_idle();
    cycle_idle();
    check("port 0 in n+2", p0_rdata, pattern(37));
    check("port 1 in n+2", p1_rdata, pattern(74));
    repeat (3) cycle_idle();
    check("port 0 held", p0_rdata, pattern(37));
    check("port 1 held", p1_rdata, pattern(74));

    // back-to-back reads on port 1 beside a write on port 0
    for (int i = 0; i < 5; i++) begin
      @(negedge clk);
      p1_en = 1'b1;
      p1_addr = 9'(37 * i);
      p0_en = 1'b1;
      p0_we = 1'b1;
      p0_addr = 9'(200 + i);
      p0_wdata = pattern(200 + i);
      if (i >= 2) check($sformatf("stream read %0d", i - 2), p1_rdata, pattern(37 * (i - 2)));
    end
    cycle_idle();
    check("stream read 3", p1_rdata, pattern(111));
    cycle_idle();
    check("stream read 4", p1_rdata, pattern(148));

    // a write is seen by a read in the next cycle on the other port
    @(negedge clk);
    p0_en = 1'b1;
    p0_we = 1'b1;
    p0_addr = 9'd299;
    p0_wdata = 32'h1234_5678;
    @(negedge clk);
    p0_en = 1'b0;
    p1_en = 1'b1;
    p1_addr = 9'd299;
    cycle_idle();
    cycle_idle();
    check("write then read", p1_rdata, 32'h1234_5678);

    // test mode keeps both ports idle, so outputs hold and memory keeps its word
    test_mode = 1'b1;
    @(negedge clk);
    p0_en = 1'b1;
    p0_we = 1'b1;
    p0_addr = 9'd0;
    p0_wdata = 32'hDEAD_BEEF;
    p1_en = 1'b1;
    p1_addr = 9'd37;
    cycle_idle();
    cycle_idle();
    check("test mode port 1 holds", p1_rdata, 32'h1234_5678);
    test_mode = 1'b0;
    @(negedge clk);
    p1_en = 1'b1;
    p1_addr = 9'd0;
    cycle_idle();
    cycle_idle();
    check("test mode blocked the write", p1_rdata, pattern(0));

    if (failures == 0 && checks > 0)
      $display("tb_sram: %0d checks, 0 failures", checks);
    else
      $error("tb_sram: %0d checks, %0d failures", checks, failures);
    $finish;
  end

endmodule
