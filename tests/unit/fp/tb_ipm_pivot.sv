// ============================================================================
// tb_ipm_pivot.sv
// Vector testbench for ipm_pivot
// ============================================================================

module tb_ipm_pivot;

  localparam int LATENCY   = 16;
  localparam int MAX_LINES = 262144;
  localparam int MAX_SHOWN = 20;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [83:0] vectors [MAX_LINES];
  int          line_count;
  string       path;

  initial begin
    for (int i = 0; i < MAX_LINES; i++) begin
      vectors[i] = '0;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    $readmemh(path, vectors);
    line_count = 0;
    while (line_count < MAX_LINES && vectors[line_count][83:80] === 4'hA) begin
      line_count++;
    end
    if (line_count == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [1:0]  op = 2'd0;
  logic [31:0] operand;
  logic [31:0] result;
  logic        result_valid;
  logic        err_sqrt;
  logic        err_recip;

  ipm_pivot dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .op           (op),
    .operand      (operand),
    .result       (result),
    .result_valid (result_valid),
    .err_sqrt     (err_sqrt),
    .err_recip    (err_recip)
  );

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  int cycle     = 0;
  int next_line = 0;
  int passed    = 0;
  int failed    = 0;
  int issued_line  [$];
  int issued_cycle [$];
  bit started = 1'b0;

  // operations with op 0 come from the vectors and expect no result
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 3) begin
      rst_n <= 1'b1;
    end
    if (cycle >= 5) begin
      started <= 1'b1;
    end
    if (started && next_line < line_count && $urandom_range(9) != 0) begin
      op      <= vectors[next_line][77:76];
      operand <= vectors[next_line][75:44];
      if (vectors[next_line][77:76] != 2'd0) begin
        issued_line.push_back(next_line);
        issued_cycle.push_back(cycle);
      end
      next_line <= next_line + 1;
    end else begin
      op      <= 2'd0;
      operand <= $urandom();
    end
  end

  always @(posedge clk) begin
    int          line;
    int          issue;
    logic [31:0] want_result;
    logic        want_recip;
    logic        want_sqrt;
    if (started && result_valid === 1'b1) begin
      if (issued_line.size() == 0) begin
        failed++;
        $display("unexpected result_valid in cycle %0d", cycle);
      end else begin
        line        = issued_line.pop_front();
        issue       = issued_cycle.pop_front();
        want_result = vectors[line][43:12];
        want_recip  = vectors[line][4];
        want_sqrt   = vectors[line][0];
        if (cycle - issue - 1 != LATENCY || result !== want_result ||
            err_recip !== want_recip || err_sqrt !== want_sqrt) begin
          failed++;
          if (failed <= MAX_SHOWN) begin
            $display("line %0d: op %0d operand %08x: got %08x/%b%b want %08x/%b%b latency %0d",
                     line + 1, vectors[line][77:76], vectors[line][75:44], result, err_recip,
                     err_sqrt, want_result, want_recip, want_sqrt, cycle - issue - 1);
          end
        end else begin
          passed++;
        end
      end
    end else if (started && (result_valid !== 1'b0 || err_recip !== 1'b0 || err_sqrt !== 1'b0)) begin
      failed++;
      $display("cycle %0d: result_valid %b errors %b%b while idle", cycle, result_valid, err_recip, err_sqrt);
    end
  end

  int expected_count;

  initial begin
    wait (line_count > 0);
    expected_count = 0;
    for (int i = 0; i < line_count; i++) begin
      if (vectors[i][77:76] != 2'd0) begin
        expected_count++;
      end
    end
    wait (next_line == line_count);
    repeat (LATENCY + 4) @(posedge clk);
    if (issued_line.size() != 0) begin
      failed += issued_line.size();
      $display("%0d vectors never returned", issued_line.size());
    end
    $display("ipm_pivot: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != expected_count) begin
      $fatal(1, "ipm_pivot testbench failed");
    end
    $finish;
  end

endmodule
