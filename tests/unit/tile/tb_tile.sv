// ============================================================================
// tb_tile.sv
// Self-checking testbench for ipm_tile
// ============================================================================

module tb;
  import ipm_pkg::*;

  // ---------------------------------------------------------------- words

  localparam logic [31:0] ZERO   = 32'h0000_0000;
  localparam logic [31:0] NZERO  = 32'h8000_0000;
  localparam logic [31:0] ONE    = 32'h3F80_0000;
  localparam logic [31:0] NONE   = 32'hBF80_0000;
  localparam logic [31:0] HALF   = 32'h3F00_0000;
  localparam logic [31:0] NHALF  = 32'hBF00_0000;
  localparam logic [31:0] QUART  = 32'h3E80_0000;
  localparam logic [31:0] ONE_5  = 32'h3FC0_0000;
  localparam logic [31:0] TWO    = 32'h4000_0000;
  localparam logic [31:0] NTWO   = 32'hC000_0000;
  localparam logic [31:0] THREE  = 32'h4040_0000;
  localparam logic [31:0] NTHREE = 32'hC040_0000;
  localparam logic [31:0] FOUR   = 32'h4080_0000;
  localparam logic [31:0] SEVEN  = 32'h40E0_0000;
  localparam logic [31:0] NINE   = 32'h4110_0000;
  localparam logic [31:0] TEN    = 32'h4120_0000;
  localparam logic [31:0] BIG    = 32'h7F00_0000;   // 2^127
  localparam logic [31:0] INF    = 32'h7F80_0000;
  localparam logic [31:0] NINF   = 32'hFF80_0000;
  localparam logic [31:0] NAN    = 32'h7FC0_0000;

  // ---------------------------------------------------------------- run limits

  localparam int    HORIZON         = 16384;
  localparam int    MAX_LINES       = 16384;
  localparam int    WATCHDOG_CYCLES = 20000;   // +watchdog=N overrides
  localparam int    MAX_FAILURES    = 20;
  localparam int    LATENCY         = 7;
  localparam real   PERIOD_NS       = 12.0;
  localparam string VECTORS         = "tests/unit/tile/tile_vectors.hex";

  // output check modes
  localparam bit EXACT         = 1'b0;
  localparam bit WHOLE_OR_GONE = 1'b1;

  // ---------------------------------------------------------------- device under test

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                cmd_valid = 1'b0;
  logic [1:0]          cmd_op = '0;
  logic                cmd_neg = 1'b0;
  logic                cmd_asel = 1'b0;
  logic                cmd_bsel = 1'b0;
  logic [1:0]          cmd_csel = '0;
  logic [5:0]          cmd_a = '0;
  logic [5:0]          cmd_b = '0;
  logic [5:0]          cmd_c = '0;
  logic [5:0]          cmd_d = '0;
  logic                cmd_wr = 1'b0;
  logic                cmd_ps = 1'b0;
  logic [LANES-1:0]    cmd_en = '0;
  logic [32*LANES-1:0] bc_data = '0;
  logic                ps_valid;
  logic [32*LANES-1:0] ps_data;
  logic [LANES-1:0]    ps_error;
  logic [2:0]          scan_out;

  ipm_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cmd_valid (cmd_valid),
    .cmd_op    (cmd_op),
    .cmd_neg   (cmd_neg),
    .cmd_asel  (cmd_asel),
    .cmd_bsel  (cmd_bsel),
    .cmd_csel  (cmd_csel),
    .cmd_a     (cmd_a),
    .cmd_b     (cmd_b),
    .cmd_c     (cmd_c),
    .cmd_d     (cmd_d),
    .cmd_wr    (cmd_wr),
    .cmd_ps    (cmd_ps),
    .cmd_en    (cmd_en),
    .bc_data   (bc_data),
    .ps_valid  (ps_valid),
    .ps_data   (ps_data),
    .ps_error  (ps_error),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (3'b000),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // ---------------------------------------------------------------- run state and reporting

  string       test_name = "none";
  string       vectors_path;
  int unsigned rng_state;
  int          cycle = 0;
  int          checks = 0;
  int          failures = 0;
  int          played = 0;
  bit          checking = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic finish_run();
    checking = 1'b0;
    if (failures == 0 && checks > 0) begin
      if (played > 0)
        $display("test %s: %0d vector lines, %0d cycle checks, no errors", test_name, played, checks);
      else
        $display("test %s: %0d cycle checks, no errors", test_name, checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors in %0d cycle checks", test_name, failures, checks);
      $error("BENCH FAIL %s", test_name);
    end
    $finish;
  endtask

  function automatic void fail(input string text);
    failures++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, text);
  endfunction

  // Random choices use this generator rather than $urandom, because every
  // simulator must drive the same stimulus for one seed.
  function automatic logic [31:0] random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  initial begin
    int limit;
    if (!$value$plusargs("watchdog=%d", limit)) limit = WATCHDOG_CYCLES;
    #(PERIOD_NS * limit);
    fail($sformatf("watchdog after %0d cycles", limit));
    finish_run();
  end

  // ---------------------------------------------------------------- scoreboard

  // Expected outputs are indexed by the cycle in which they must appear.
  bit               want_valid [HORIZON];
  logic [LANES-1:0] want_error [HORIZON];
  logic [31:0]      want_word  [HORIZON][LANES];
  bit               want_mode  [HORIZON];
  string            want_name  [HORIZON];

  function automatic bit words_match(input int at);
    for (int l = 0; l < LANES; l++)
      if (ps_data[32*l +: 32] !== want_word[at][l]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string shown(input int at);
    return $sformatf("ps_valid %b ps_error %b ps_data %h %h, expected %b %b %h %h (%s)",
                     ps_valid, ps_error, ps_data[31:0], ps_data[63:32], want_valid[at],
                     want_error[at], want_word[at][0], want_word[at][1], want_name[at]);
  endfunction

  // A command in flight at a reset may complete or be dropped. Its
  // ps_valid, ps_error and ps_data must then agree on which.
  always @(negedge clk) begin
    if (checking) begin
      checks++;
      if ($isunknown({ps_valid, ps_error})) begin
        fail($sformatf("unknown output: %s", shown(cycle)));
      end else if (want_mode[cycle] == WHOLE_OR_GONE) begin
        if ((ps_valid !== 1'b0 || ps_error !== '0) &&
            (ps_valid !== want_valid[cycle] || ps_error !== want_error[cycle] ||
             (want_valid[cycle] && !words_match(cycle))))
          fail($sformatf("neither finished nor dropped: %s", shown(cycle)));
      end else if (ps_valid !== want_valid[cycle] || ps_error !== want_error[cycle] ||
                   (want_valid[cycle] && !words_match(cycle))) begin
        fail(shown(cycle));
      end
      if (failures >= MAX_FAILURES) finish_run();
    end
  end

  // ---------------------------------------------------------------- stimulus

  typedef struct {
    string            name;
    logic             reset;
    logic             valid;
    logic [1:0]       op;
    logic             neg;
    logic             asel;
    logic             bsel;
    logic [1:0]       csel;
    logic [5:0]       a;
    logic [5:0]       b;
    logic [5:0]       c;
    logic [5:0]       d;
    logic             wr;
    logic             ps;
    logic [LANES-1:0] en;
    logic [31:0]      bc     [LANES];
    logic [31:0]      want   [LANES];
    logic [LANES-1:0] error;
    bit               mode;
  } command_t;

  function automatic command_t blank(input string name);
    command_t c;
    c.name = name;
    c.reset = 1'b0;
    c.valid = 1'b1;
    c.op = PE_FMA;
    c.neg = 1'b0;
    c.asel = 1'b0;
    c.bsel = 1'b0;
    c.csel = CSEL_RF;
    c.a = '0;
    c.b = '0;
    c.c = '0;
    c.d = '0;
    c.wr = 1'b0;
    c.ps = 1'b1;
    c.en = '1;
    c.error = '0;
    c.mode = EXACT;
    for (int l = 0; l < LANES; l++) begin
      c.bc[l] = NZERO;
      c.want[l] = NZERO;
    end
    return c;
  endfunction

  // Fields that the command does not read get random values
  function automatic void scramble_unused(ref command_t c);
    bit read_bc [LANES];
    if (!c.valid) begin
      {c.op, c.neg, c.asel, c.bsel, c.csel} = 7'(random_word());
      {c.a, c.b, c.c} = 18'(random_word());
      for (int l = 0; l < LANES; l++) c.bc[l] = random_word();
      return;
    end
    if (c.en == '0) begin
      {c.neg, c.asel, c.bsel, c.csel, c.wr} = 6'(random_word());
      {c.a, c.b, c.c, c.d} = 24'(random_word());
    end
    if (c.op == PE_MIN) {c.asel, c.a} = 7'(random_word());
    if (c.op == PE_MIN || c.op == PE_CMIN) c.neg = 1'(random_word());
    if (c.asel) c.a = 6'(random_word());
    if (c.bsel) c.b = 6'(random_word());
    if (c.csel != CSEL_RF) c.c = 6'(random_word());
    if (!c.wr) c.d = 6'(random_word());
    for (int l = 0; l < LANES; l++)
      read_bc[l] = (c.en[l] && c.bsel) || (c.en[LANES-1-l] && c.csel == CSEL_BC_OTHER);
    for (int l = 0; l < LANES; l++)
      if (!read_bc[l]) c.bc[l] = random_word();
  endfunction

  // One command in the current cycle T, with its outputs due in T+7
  task automatic issue(input command_t c);
    int due;
    scramble_unused(c);
    @(negedge clk);
    due = cycle + LATENCY;
    if (due >= HORIZON) begin
      fail("run longer than the scoreboard");
      finish_run();
    end
    rst_n     = !c.reset;
    cmd_valid = c.valid;
    cmd_op    = c.op;
    cmd_neg   = c.neg;
    cmd_asel  = c.asel;
    cmd_bsel  = c.bsel;
    cmd_csel  = c.csel;
    cmd_a     = c.a;
    cmd_b     = c.b;
    cmd_c     = c.c;
    cmd_d     = c.d;
    cmd_wr    = c.wr;
    cmd_ps    = c.ps;
    cmd_en    = c.en;
    for (int l = 0; l < LANES; l++) bc_data[32*l +: 32] = c.bc[l];
    want_valid[due] = c.valid & c.ps;
    want_error[due] = c.valid ? c.error : '0;
    want_mode[due]  = c.mode;
    want_name[due]  = c.name;
    for (int l = 0; l < LANES; l++) want_word[due][l] = c.want[l];
  endtask

  // Invalid commands with random fields, which must change nothing
  task automatic idle(input int cycles);
    command_t c;
    c = blank("idle");
    c.valid = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      {c.wr, c.ps, c.en} = 4'(random_word());
      c.d = 6'(random_word());
      issue(c);
    end
  endtask

  task automatic reset_tile(input int cycles);
    command_t c;
    c = blank("reset");
    c.valid = 1'b0;
    c.reset = 1'b1;
    for (int i = 0; i < cycles; i++) issue(c);
  endtask

  // RF[d] = +1.0 x bc[l] + (-0.0), which copies the broadcast word
  task automatic load(input logic [5:0] d, input logic [31:0] w0, input logic [31:0] w1,
                      input logic [LANES-1:0] en = '1);
    command_t c;
    c = blank($sformatf("load r%0d", d));
    c.asel = 1'b1;
    c.bsel = 1'b1;
    c.csel = CSEL_ZERO;
    c.d = d;
    c.wr = 1'b1;
    c.ps = 1'b0;
    c.en = en;
    c.bc[0] = w0;
    c.bc[1] = w1;
    issue(c);
  endtask

  // ps = +1.0 x RF[b] + (-0.0), which shows a register without changing it
  task automatic show(input logic [5:0] b, input logic [31:0] w0, input logic [31:0] w1,
                      input logic [1:0] csel = CSEL_ZERO_ALT);
    command_t c;
    c = blank($sformatf("show r%0d", b));
    c.asel = 1'b1;
    c.b = b;
    c.csel = csel;
    c.want[0] = w0;
    c.want[1] = w1;
    issue(c);
  endtask

  function automatic command_t fma(input string name, input logic [5:0] d, input logic [5:0] a,
                                   input logic [5:0] b, input logic [5:0] c,
                                   input logic [31:0] w0, input logic [31:0] w1);
    command_t k;
    k = blank(name);
    k.a = a;
    k.b = b;
    k.c = c;
    k.d = d;
    k.wr = 1'b1;
    k.want[0] = w0;
    k.want[1] = w1;
    return k;
  endfunction

  function automatic command_t minimum(input string name, input logic [1:0] op, input logic [5:0] a,
                                       input logic [5:0] b, input logic [5:0] c,
                                       input logic [31:0] w0, input logic [31:0] w1);
    command_t k;
    k = blank(name);
    k.op = op;
    k.a = a;
    k.b = b;
    k.c = c;
    k.want[0] = w0;
    k.want[1] = w1;
    return k;
  endfunction

  // ---------------------------------------------------------------- directed test

  task automatic directed_test();
    command_t k;

    // register loads and read-back, csel 1 and 3 both give -0.0
    load(0, TWO, THREE);
    load(1, ONE_5, NONE);
    load(2, QUART, FOUR);
    load(3, NZERO, NZERO);
    load(4, NTWO, HALF);
    load(8, ZERO, ZERO);
    load(9, TEN, TEN);
    load(10, BIG, BIG);
    load(11, ONE, ONE);
    show(0, TWO, THREE);
    show(1, ONE_5, NONE, CSEL_ZERO);
    show(2, QUART, FOUR);
    show(3, NZERO, NZERO);
    show(3, NZERO, NZERO, CSEL_ZERO);
    show(4, NTWO, HALF);
    show(8, ZERO, ZERO);
    idle(3);

    // FMA and its negated form
    issue(fma("fma r5", 5, 0, 1, 2, 32'h4050_0000, ONE));
    k = fma("fma neg r12", 12, 0, 1, 2, 32'hC030_0000, SEVEN);
    k.neg = 1'b1;
    issue(k);
    idle(6);
    show(5, 32'h4050_0000, ONE);
    show(12, 32'hC030_0000, SEVEN);

    // asel one with own broadcast and csel other lane
    k = fma("csel other", 13, 0, 0, 0, 32'h4010_0000, 32'h4060_0000);
    k.asel = 1'b1;
    k.csel = CSEL_BC_OTHER;
    k.b = 0;
    k.bc[0] = HALF;
    k.bc[1] = QUART;
    issue(k);
    k = fma("bsel own", 14, 11, 0, 0, 32'h4040_0000, 32'h3F40_0000);
    k.bsel = 1'b1;
    k.csel = CSEL_RF;
    k.c = 0;
    k.bc[0] = ONE;
    k.bc[1] = NTWO;
    k.wr = 1'b0;
    k.want[0] = THREE;
    k.want[1] = ONE;
    issue(k);
    idle(6);
    show(13, 32'h4010_0000, 32'h4060_0000);

    // write-to-read latency: T+5 reads the old word, T+6 the new one
    load(6, ONE, ONE);
    idle(6);
    issue(fma("square r6", 6, 0, 0, 3, FOUR, NINE));
    idle(4);
    show(6, ONE, ONE);
    show(6, FOUR, NINE);

    // accumulation chain at the minimum distance of six commands
    load(7, NZERO, NZERO);
    idle(5);
    issue(fma("chain 1", 7, 0, 1, 7, THREE, NTHREE));
    idle(5);
    issue(fma("chain 2", 7, 0, 1, 7, 32'h40C0_0000, 32'hC0C0_0000));
    idle(5);
    issue(fma("chain 3", 7, 0, 1, 7, NINE, NINE ^ 32'h8000_0000));
    idle(5);
    show(7, NINE, NINE ^ 32'h8000_0000);

    // one rounding only: (1/3 rounded up) x 3 - 1 is 2^-25, where a rounded
    // product would give +0.0
    load(24, 32'h3EAA_AAAB, 32'h3EAA_AAAB);
    load(25, THREE, THREE);
    load(26, NONE, NONE);
    load(27, 32'h0040_0000, 32'h8040_0000);
    idle(5);
    issue(fma("fused rounding", 28, 24, 25, 26, 32'h3300_0000, 32'h3300_0000));

    // subnormal inputs are read as zeros of their own sign
    k = fma("flushed input", 28, 11, 27, 3, ZERO, NZERO);
    k.wr = 1'b0;
    issue(k);
    idle(6);

    // a command without valid changes nothing
    k = fma("invalid write", 0, 11, 11, 3, ONE, ONE);
    k.valid = 1'b0;
    issue(k);
    idle(6);
    show(0, TWO, THREE);

    // back-to-back stream with the broadcast changing every cycle
    for (int i = 0; i < 8; i++) begin
      k = fma($sformatf("stream %0d", i), 6'(16 + i), 0, 0, 3, 32'h0, 32'h0);
      k.asel = 1'b1;
      k.bsel = 1'b1;
      k.csel = CSEL_ZERO;
      k.bc[0] = 32'h4000_0000 + 32'(i) * 32'h0008_0000;
      k.bc[1] = 32'hC000_0000 + 32'(i) * 32'h0008_0000;
      k.want[0] = k.bc[0];
      k.want[1] = k.bc[1];
      issue(k);
    end
    for (int i = 0; i < 8; i++)
      show(6'(16 + i), 32'h4000_0000 + 32'(i) * 32'h0008_0000, 32'hC000_0000 + 32'(i) * 32'h0008_0000);

    // MIN, with the signed zeros in total order
    issue(minimum("min", PE_MIN, 0, 0, 1, ONE_5, NONE));
    issue(minimum("min -0 +0", PE_MIN, 0, 3, 8, NZERO, NZERO));
    issue(minimum("min +0 -0", PE_MIN, 0, 8, 3, NZERO, NZERO));
    issue(minimum("min r2 r4", PE_MIN, 0, 2, 4, NTWO, HALF));

    // CMIN: A below zero takes the minimum, otherwise C
    issue(minimum("cmin a r4", PE_CMIN, 4, 2, 1, QUART, NONE));
    issue(minimum("cmin a r4 swap", PE_CMIN, 4, 1, 2, QUART, FOUR));
    issue(minimum("cmin a -0", PE_CMIN, 3, 2, 1, ONE_5, NONE));
    k = minimum("cmin a one", PE_CMIN, 0, 4, 0, TWO, THREE);
    k.asel = 1'b1;
    issue(k);
    k = minimum("cmin a r1", PE_CMIN, 1, 4, 0, TWO, HALF);
    issue(k);

    // MIN on broadcast words, infinities without error
    k = minimum("min bc", PE_MIN, 0, 0, 0, NINF, NINF);
    k.bsel = 1'b1;
    k.csel = CSEL_BC_OTHER;
    k.bc[0] = INF;
    k.bc[1] = NINF;
    issue(k);
    idle(6);

    // lane enables and identity words
    k = fma("fma en 01", 9, 0, 1, 2, 32'h4050_0000, NZERO);
    k.en = 2'b01;
    issue(k);
    k = minimum("min en 10", PE_MIN, 0, 0, 1, INF, NONE);
    k.en = 2'b10;
    issue(k);
    k = minimum("cmin en 00", PE_CMIN, 4, 2, 1, INF, INF);
    k.en = 2'b00;
    issue(k);
    k = fma("rsvd en 00", 15, 0, 1, 2, NZERO, NZERO);
    k.op = PE_RSVD;
    k.en = 2'b00;
    issue(k);
    k = fma("rsvd as fma", 15, 0, 1, 2, 32'h4050_0000, ONE);
    k.op = PE_RSVD;
    k.wr = 1'b0;
    issue(k);
    k = fma("fma en 10 no ps", 9, 11, 11, 11, NZERO, NZERO);
    k.en = 2'b10;
    k.ps = 1'b0;
    issue(k);
    idle(6);
    show(9, 32'h4050_0000, TWO);

    // disabled lanes stay out of a sum even with stale words
    k = fma("fma en 00", 9, 11, 11, 11, NZERO, NZERO);
    k.en = 2'b00;
    issue(k);
    idle(6);
    show(9, 32'h4050_0000, TWO);

    // exceptions: raised by an enabled lane, with or without ps
    k = fma("inf bc", 20, 11, 0, 0, NAN, NZERO);
    k.bsel = 1'b1;
    k.csel = CSEL_ZERO;
    k.bc[0] = INF;
    k.bc[1] = INF;
    k.wr = 1'b0;
    k.en = 2'b01;
    k.error = 2'b01;
    issue(k);
    k = fma("overflow", 20, 10, 10, 3, NAN, NAN);
    k.wr = 1'b0;
    k.ps = 1'b0;
    k.error = 2'b11;
    issue(k);
    k = fma("nan in c", 20, 11, 0, 0, NAN, THREE);
    k.csel = CSEL_BC_OTHER;
    k.bc[0] = 32'h0;
    k.bc[1] = 32'h7FC0_0001;
    k.wr = 1'b0;
    k.error = 2'b01;
    issue(k);
    k = minimum("min nan", PE_MIN, 0, 0, 0, NAN, NAN);
    k.bsel = 1'b1;
    k.csel = CSEL_BC_OTHER;
    k.bc[0] = 32'hFFC0_0000;
    k.bc[1] = ONE;
    k.error = 2'b11;
    issue(k);
    k = minimum("min nan disabled", PE_MIN, 0, 0, 0, INF, INF);
    k.bsel = 1'b1;
    k.bc[0] = NAN;
    k.bc[1] = NAN;
    k.en = 2'b00;
    issue(k);
    idle(8);

    // A reset in flight: the command either completes or is dropped as a
    // whole. The register files are undefined afterwards.
    k = fma("reset in flight", 21, 0, 0, 3, FOUR, NINE);
    k.mode = WHOLE_OR_GONE;
    issue(k);
    idle(1);
    reset_tile(2);
    idle(8);

    // exceptions in flight, with a one-cycle reset 1 to 6 cycles later
    for (int offset = 1; offset <= 6; offset++) begin
      k = fma($sformatf("exception, reset %0d later", offset), 22, 0, 0, 0, NAN, NAN);
      k.asel = 1'b1;
      k.bsel = 1'b1;
      k.csel = CSEL_ZERO;
      k.bc[0] = INF;
      k.bc[1] = NINF;
      k.wr = 1'b0;
      k.error = 2'b11;
      k.mode = WHOLE_OR_GONE;
      issue(k);
      idle(offset - 1);
      reset_tile(1);
      idle(8);
    end
    load(0, TWO, THREE);
    idle(5);
    show(0, TWO, THREE);
  endtask

  // ---------------------------------------------------------------- vector tests

  // line layout of gen_tile_vectors.py
  localparam int LINE_BITS = 228;

  typedef struct packed {
    logic [3:0]  marker;
    logic [3:0]  test;
    logic [3:0]  reset;
    logic [3:0]  valid;
    logic [3:0]  op;
    logic [3:0]  flags;
    logic [3:0]  csel;
    logic [7:0]  a;
    logic [7:0]  b;
    logic [7:0]  c;
    logic [7:0]  d;
    logic [3:0]  wrps;
    logic [3:0]  en;
    logic [31:0] bc0;
    logic [31:0] bc1;
    logic [3:0]  mode;
    logic [3:0]  want;
    logic [31:0] word0;
    logic [31:0] word1;
    logic [7:0]  gap;
    logic [15:0] tag;
  } line_t;

  localparam logic [3:0] LINE_MARKER = 4'hA;
  localparam logic [3:0] END_MARKER  = 4'hE;

  logic [LINE_BITS-1:0] lines [MAX_LINES];

  function automatic command_t from_line(input line_t line);
    command_t c;
    c = blank($sformatf("%s line %0d", test_name, line.tag));
    c.reset    = line.reset[0];
    c.valid    = line.valid[0];
    c.op       = line.op[1:0];
    c.neg      = line.flags[2];
    c.asel     = line.flags[1];
    c.bsel     = line.flags[0];
    c.csel     = line.csel[1:0];
    c.a        = line.a[5:0];
    c.b        = line.b[5:0];
    c.c        = line.c[5:0];
    c.d        = line.d[5:0];
    c.wr       = line.wrps[1];
    c.ps       = line.wrps[0];
    c.en       = line.en[LANES-1:0];
    c.bc[0]    = line.bc0;
    c.bc[1]    = line.bc1;
    c.mode     = line.mode[0];
    c.error    = line.want[1:0];
    c.want[0]  = line.word0;
    c.want[1]  = line.word1;
    return c;
  endfunction

  // Every line of the file must be a command or a test's closing count
  task automatic vector_test(input int test_id);
    line_t line;
    int    total;
    int    closing;
    bit    closed;

    for (int i = 0; i < MAX_LINES; i++) lines[i] = '0;
    $readmemh(vectors_path, lines);

    total = 0;
    closing = -1;
    closed = 1'b0;
    for (int i = 0; i < MAX_LINES; i++) begin
      line = lines[i];
      if (line.marker == LINE_MARKER && line.test == 4'(test_id)) begin
        total++;
        if (closed) fail($sformatf("%s: line %0d after the closing count", vectors_path, i));
      end else if (line.marker == END_MARKER && line.test == 4'(test_id)) begin
        closing = int'(line.tag);
        closed = 1'b1;
      end else if (line.marker != LINE_MARKER && line.marker != END_MARKER && line !== '0) begin
        fail($sformatf("%s: entry %0d is not a command line", vectors_path, i));
      end
    end
    if (total == 0 || total != closing) begin
      fail($sformatf("%s: %0d lines of test %s against a closing count of %0d",
                     vectors_path, total, test_name, closing));
      finish_run();
    end

    for (int i = 0; i < MAX_LINES; i++) begin
      line = lines[i];
      if (line.marker == LINE_MARKER && line.test == 4'(test_id)) begin
        issue(from_line(line));
        idle(int'(line.gap));
        played++;
      end
    end
  endtask

  // ---------------------------------------------------------------- run

  initial begin
    int unsigned seed;

    for (int i = 0; i < HORIZON; i++) begin
      want_valid[i] = 1'b0;
      want_error[i] = '0;
      want_mode[i]  = EXACT;
      want_name[i]  = "no command";
      for (int l = 0; l < LANES; l++) want_word[i][l] = NZERO;
    end

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0193);
    if (rng_state == 0) rng_state = 1;
    if (!$value$plusargs("vectors=%s", vectors_path)) vectors_path = VECTORS;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    $display("test %s, seed %0d", test_name, seed);

    reset_tile(8);
    idle(10);
    checking = 1'b1;

    case (test_name)
      "directed": directed_test();
      "regfile":  vector_test(1);
      "arith":    vector_test(2);
      "stream":   vector_test(3);
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    idle(LATENCY + 3);
    finish_run();
  end

endmodule
