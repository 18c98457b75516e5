// ============================================================================
// tb_ipm_add4.sv
// Vector testbench for ipm_add4
// ============================================================================

module tb_ipm_add4;

  localparam int LATENCY   = 3;
  localparam int MAX_LINES = 262144;
  localparam int MAX_SHOWN = 20;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [171:0] vectors [MAX_LINES];
  int           line_count;
  string        path;

  initial begin
    for (int i = 0; i < MAX_LINES; i++) begin
      vectors[i] = '0;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    $readmemh(path, vectors);
    line_count = 0;
    while (line_count < MAX_LINES && vectors[line_count][171:168] === 4'hA) begin
      line_count++;
    end
    if (line_count == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [3:0][31:0] x;
  logic             mode;
  logic             valid_in = 1'b0;
  logic [31:0]      result;
  logic             error;
  logic             valid_out;

  ipm_add4 dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b0),
    .x         (x),
    .mode      (mode),
    .valid_in  (valid_in),
    .result    (result),
    .error     (error),
    .valid_out (valid_out)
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

  // idle cycles carry random words, NaN included, to show that error
  // follows valid
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= LATENCY + 2) begin
      started <= 1'b1;
    end
    if (started && next_line < line_count && $urandom_range(9) != 0) begin
      x        <= vectors[next_line][167:40];
      mode     <= vectors[next_line][36];
      valid_in <= 1'b1;
      issued_line.push_back(next_line);
      issued_cycle.push_back(cycle);
      next_line <= next_line + 1;
    end else begin
      x        <= {$urandom() | 32'h7F80_0000, $urandom(), $urandom(), $urandom()};
      mode     <= 1'($urandom());
      valid_in <= 1'b0;
    end
  end

  always @(posedge clk) begin
    int          line;
    int          issue;
    logic [31:0] want_result;
    logic        want_error;
    if (started && valid_out === 1'b1) begin
      if (issued_line.size() == 0) begin
        failed++;
        $display("unexpected valid_out in cycle %0d", cycle);
      end else begin
        line        = issued_line.pop_front();
        issue       = issued_cycle.pop_front();
        want_result = vectors[line][35:4];
        want_error  = vectors[line][0];
        if (cycle - issue - 1 != LATENCY || result !== want_result || error !== want_error) begin
          failed++;
          if (failed <= MAX_SHOWN) begin
            $display("line %0d: x %08x %08x %08x %08x mode %0d: got %08x/%b want %08x/%b latency %0d",
                     line + 1, vectors[line][71:40], vectors[line][103:72], vectors[line][135:104],
                     vectors[line][167:136], vectors[line][36], result, error, want_result,
                     want_error, cycle - issue - 1);
          end
        end else begin
          passed++;
        end
      end
    end else if (started && (valid_out !== 1'b0 || error !== 1'b0)) begin
      failed++;
      $display("cycle %0d: valid_out %b error %b while idle", cycle, valid_out, error);
    end
  end

  initial begin
    wait (line_count > 0);
    wait (next_line == line_count);
    repeat (LATENCY + 4) @(posedge clk);
    if (issued_line.size() != 0) begin
      failed += issued_line.size();
      $display("%0d vectors never returned", issued_line.size());
    end
    $display("ipm_add4: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != line_count) begin
      $fatal(1, "ipm_add4 testbench failed");
    end
    $finish;
  end

endmodule
