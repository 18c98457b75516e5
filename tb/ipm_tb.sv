// ============================================================================
// ipm_tb.sv
// Self-checking top-level testbench of ipm_top
// ============================================================================

`timescale 1ns / 1ps

module ipm_tb;

  import ipm_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  LD_MAX          = 4096;
  localparam int  SOL_MAX         = 128;
  localparam int  ITER_CYCLES_MAX = 7000;
  localparam int  MAX_ERRORS      = 20;
  localparam int  APB_WAIT_MAX    = 64;
  localparam int  LD_READY_EDGE   = 4;
  localparam real PCLK_HALF_NS    = 12.5;
  localparam real DRIVE_NS        = 1.0;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_SIZE         = 12'h00C;
  localparam logic [11:0] REG_TOL          = 12'h010;
  localparam logic [11:0] REG_IRQ          = 12'h014;
  localparam logic [11:0] REG_SOLVE_CYCLES = 12'h018;
  localparam logic [11:0] REG_ITER_CYCLES  = 12'h01C;

  localparam logic [31:0] ID_VALUE   = 32'h4950_4D31;
  localparam logic [31:0] SIZE_RESET = 32'h1E0A_0408;
  localparam logic [31:0] TOL_RESET  = 32'h3727_C5AC;
  localparam logic [31:0] SIZE_MASK  = 32'hFF0F_070F;
  localparam logic [31:0] CTRL_START = 32'h0000_0001;
  localparam logic [31:0] CTRL_ABORT = 32'h0000_0002;

  localparam int ST_BUSY      = 0;
  localparam int ST_DONE      = 1;
  localparam int ST_ERROR     = 2;
  localparam int ST_CONVERGED = 3;
  localparam int ST_CLK_RESET = 7;

  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0080;
  localparam logic [31:0] STATUS_RUNNING  = 32'h0000_0001;
  localparam logic [2:0]  CODE_ABORTED    = 3'd5;

  localparam logic [3:0] KIND_U      = 4'd2;
  localparam logic [3:0] KIND_X      = 4'd3;
  localparam logic [3:0] KIND_STATUS = 4'd15;

  // ==========================================================================
  // Design under test
  // ==========================================================================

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

  // Scan and test mode are tied off rather than set by the main process,
  // whose every wake-up would otherwise make the simulator evaluate all the
  // register-file clock gates again, several times in each clk cycle.
  assign scan_en   = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in   = '0;

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  string       test_name;
  logic [31:0] status_at_start;
  string       case_dir;
  int          errors;
  int unsigned rng_state;
  int unsigned sol_rng_state;
  bit          checks_on;
  int          max_clk_cycles;

  task automatic finish_run();
    if (errors == 0) begin
      $display("test %s: no errors", test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("BENCH FAIL %s", test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL %s at %0.1f ns: %s", test_name, $realtime, message);
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  task automatic check_word(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, seen, expected));
    end
  endtask

  // xorshift32, so that the stimulus is the same in every simulator. The
  // sol_ready driver draws from its own state, because it wakes at the same
  // time as the load driver and simulators order the two differently.
  function automatic int unsigned xorshift_below(ref int unsigned state, input int unsigned bound);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return (bound == 0) ? 0 : state % bound;
  endfunction

  function automatic int unsigned random_below(input int unsigned bound);
    return xorshift_below(rng_state, bound);
  endfunction

  function automatic int unsigned sol_random_below(input int unsigned bound);
    return xorshift_below(sol_rng_state, bound);
  endfunction

  function automatic logic [31:0] random_word();
    return random_below(32'hFFFF_FFFF) ^ (random_below(2) << 31);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_period_ns;
  real clk_rise_time;
  real pclk_offset_ns;
  real pclk_rise_time;
  int  clk_count;
  int  pclk_count;

  initial begin
    clk           = 1'b0;
    clk_count     = 0;
    clk_rise_time = 0.0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 12.0;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk_count     = clk_count + 1;
      clk_rise_time = $realtime;
      clk           = 1'b1;
      #(clk_period_ns / 2.0);
      clk       = 1'b0;
    end
  end

  // The count and the time are updated ahead of the edge, so a process woken
  // by the edge already sees the new values.
  initial begin
    pclk           = 1'b0;
    pclk_count     = 0;
    pclk_rise_time = -1.0;
    if (!$value$plusargs("pclk_offset_ns=%f", pclk_offset_ns)) begin
      pclk_offset_ns = 3.7;
    end
    #(pclk_offset_ns);
    forever begin
      pclk_count     = pclk_count + 1;
      pclk_rise_time = $realtime;
      pclk           = 1'b1;
      #(PCLK_HALF_NS);
      pclk           = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (clk_count > max_clk_cycles) begin
      $display("BENCH FAIL %s: watchdog after %0d clk cycles", test_name, clk_count);
      errors = errors + 1;
      finish_run();
    end
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // The clocks meet in a pattern of 300 ns, in which each pclk edge follows
  // the last clk rise by a different whole number of ns plus a fixed
  // fraction. This waits for the pclk edge of the given alignment.
  task automatic align_pclk(input int alignment);
    for (int edges = 0; edges < 40; edges++) begin
      @(posedge pclk);
      if ($rtoi($realtime - clk_rise_time) == alignment) return;
    end
    fail($sformatf("no pclk edge %0d ns after a clk rise", alignment));
    finish_run();
  endtask

  // ==========================================================================
  // APB3 master
  // ==========================================================================

  int   apb_done_edge;
  int   apb_waits;
  logic apb_irq_at_setup;

  bit          apb_request_write;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_wdata;
  logic [31:0] apb_reply_rdata;
  logic        apb_reply_slverr;
  int          apb_requests;
  int          apb_replies;

  // Every access is made by the one process below. Verilator copies a task
  // with timing controls into every caller, and with several hundred
  // callers the bench took 20 minutes to build, so callers only post a
  // request.
  task automatic apb_access(input  bit          write,
                            input  logic [11:0] addr,
                            input  logic [31:0] wdata,
                            output logic [31:0] rdata,
                            output logic        slverr);
    apb_request_write = write;
    apb_request_addr  = addr;
    apb_request_wdata = wdata;
    apb_requests      = apb_requests + 1;
    wait (apb_replies == apb_requests);
    rdata  = apb_reply_rdata;
    slverr = apb_reply_slverr;
  endtask

  // Inputs change DRIVE_NS after an edge and outputs are sampled at the
  // falling edge, so that no simulator orders the bench against the design.
  // A request posted right where the last access ended gives back-to-back
  // transfers.
  initial begin
    apb_requests = 0;
    apb_replies  = 0;
    forever begin
      wait (apb_requests != apb_replies);
      if ($realtime - pclk_rise_time > DRIVE_NS + 0.0005 || $realtime - pclk_rise_time < DRIVE_NS - 0.0005) begin
        @(posedge pclk);
        #(DRIVE_NS);
      end

      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = apb_request_write;
      apb_paddr   = apb_request_addr;
      apb_pwdata  = apb_request_wdata;
      @(negedge pclk);
      apb_irq_at_setup = irq_done;

      @(posedge pclk);
      #(DRIVE_NS);
      apb_penable = 1'b1;
      @(negedge pclk);
      apb_waits = 0;
      while (apb_pready !== 1'b1) begin
        if (apb_pready !== 1'b0 || apb_waits == APB_WAIT_MAX) begin
          fail($sformatf("PREADY is %b after %0d wait states at 0x%03h", apb_pready, apb_waits, apb_request_addr));
        end
        apb_waits = apb_waits + 1;
        @(negedge pclk);
      end
      apb_reply_rdata  = apb_prdata;
      apb_reply_slverr = apb_pslverr;
      if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) begin
        fail($sformatf("PSLVERR is %b at 0x%03h", apb_pslverr, apb_request_addr));
      end

      @(posedge pclk);
      apb_done_edge = pclk_count;
      #(DRIVE_NS);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      apb_pwdata  = random_word();
      apb_replies = apb_replies + 1;
    end
  end

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic slverr;
    apb_access(1'b0, addr, 32'h0, rdata, slverr);
    if (slverr !== 1'b0) begin
      fail($sformatf("read of 0x%03h got PSLVERR", addr));
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b1, addr, wdata, rdata, slverr);
    if (slverr !== 1'b0) begin
      fail($sformatf("write of 0x%08h to 0x%03h got PSLVERR", wdata, addr));
    end
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    check_word(what, rdata, expected);
  endtask

  // A CTRL write whose PSLVERR is returned rather than judged.
  task automatic ctrl_write(input logic [31:0] wdata, output logic slverr);
    logic [31:0] rdata;
    apb_access(1'b1, REG_CTRL, wdata, rdata, slverr);
  endtask

  task automatic ctrl_refused(input logic [31:0] wdata, input string why);
    logic slverr;
    ctrl_write(wdata, slverr);
    if (slverr !== 1'b1) begin
      fail($sformatf("CTRL write 0x%0h %s was not refused with PSLVERR", wdata, why));
    end
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value,
                             input int limit, input string what, output logic [31:0] status);
    int reads;
    reads = 0;
    apb_read(REG_STATUS, status);
    while ((status & mask) !== value) begin
      reads = reads + 1;
      if (reads > limit) begin
        fail($sformatf("STATUS 0x%08h after %0d reads, waiting for %s", status, reads, what));
        return;
      end
      apb_read(REG_STATUS, status);
    end
  endtask

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0] case_cfg [0:7];
  logic [63:0] case_ld  [0:LD_MAX-1];
  logic [63:0] case_sol [0:SOL_MAX-1];
  string       case_name;
  int          case_ld_count;
  int          case_sol_count;
  int          case_nx;
  int          case_nu;
  int          case_stages;
  int          case_limit;

  function automatic logic [31:0] solution_header(input int beat, input int nx, input int nu,
                                                   input int stages);
    logic [3:0] kind;
    int         stage;
    int         element;
    if (beat < stages * nu) begin
      kind    = KIND_U;
      stage   = beat / nu;
      element = beat % nu;
    end else if (beat < stages * (nu + nx)) begin
      kind    = KIND_X;
      stage   = 1 + (beat - stages * nu) / nx;
      element = (beat - stages * nu) % nx;
    end else begin
      kind    = KIND_STATUS;
      stage   = 0;
      element = 0;
    end
    return {kind, 8'h00, 4'(stage), 5'h00, 3'(element), 8'h00};
  endfunction

  // Missing files and short files leave the fill value, which no legal word
  // of any of the three files carries.
  task automatic read_case(input string name);
    string path;
    case_name = name;
    for (int i = 0; i < 8; i++) case_cfg[i] = '1;
    for (int i = 0; i < LD_MAX; i++) case_ld[i] = '1;
    for (int i = 0; i < SOL_MAX; i++) case_sol[i] = '1;

    path = {case_dir, "/", name, ".cfg.hex"};
    $readmemh(path, case_cfg);
    path = {case_dir, "/", name, ".ld.hex"};
    $readmemh(path, case_ld);
    path = {case_dir, "/", name, ".sol.hex"};
    $readmemh(path, case_sol);

    if (case_cfg[7] === '1 || $isunknown(case_cfg[7])) begin
      fail($sformatf("case %s: %s.cfg.hex is missing or short", name, name));
      finish_run();
    end

    case_nx        = int'(case_cfg[0][3:0]);
    case_nu        = int'(case_cfg[0][10:8]);
    case_stages    = int'(case_cfg[0][19:16]);
    case_limit     = int'(case_cfg[0][31:24]);
    case_ld_count  = int'(case_cfg[2]);
    case_sol_count = int'(case_cfg[3]);

    // A case with no load beats starts again on the words left behind.
    if (case_ld_count < 0 || case_ld_count > LD_MAX) begin
      fail($sformatf("case %s: %0d load beats", name, case_ld_count));
      finish_run();
    end
    if ((case_ld_count > 0 && case_ld[case_ld_count - 1] === '1)
        || (case_ld_count < LD_MAX && case_ld[case_ld_count] !== '1)) begin
      fail($sformatf("case %s: %s.ld.hex does not hold %0d beats", name, name, case_ld_count));
      finish_run();
    end
    if (case_sol_count != case_stages * (case_nx + case_nu) + 1 || case_sol_count > SOL_MAX) begin
      fail($sformatf("case %s: %0d solution beats do not fit SIZE 0x%08h", name, case_sol_count, case_cfg[0]));
      finish_run();
    end
    if (case_sol[case_sol_count - 1] === '1 || (case_sol_count < SOL_MAX && case_sol[case_sol_count] !== '1)) begin
      fail($sformatf("case %s: %s.sol.hex does not hold %0d beats", name, name, case_sol_count));
      finish_run();
    end
    for (int b = 0; b < case_sol_count; b++) begin
      if (case_sol[b][63:32] !== solution_header(b, case_nx, case_nu, case_stages)) begin
        fail($sformatf("case %s: beat %0d of %s.sol.hex has header 0x%08h", name, b, name, case_sol[b][63:32]));
        finish_run();
      end
    end
    if (case_sol[case_sol_count - 1][31:0] !== case_cfg[4]) begin
      fail($sformatf("case %s: status beat and STATUS of the cfg file differ", name));
      finish_run();
    end
  endtask

  // --------------------------------------------------------------------------
  // Load words of a full-size problem
  // --------------------------------------------------------------------------

  // What the load image of the memory map holds at each word of a full-size
  // problem. Words that the format fixes are held to their value. Every other
  // word must be distinct, so that a word written to the wrong address
  // changes the result.
  typedef enum {LOAD_FREE, LOAD_ZERO, LOAD_ONE, LOAD_COPY, LOAD_RECIPROCAL, LOAD_OUTSIDE} load_rule_t;

  localparam int FULL_NX     = 8;
  localparam int FULL_NU     = 4;
  localparam int FULL_STAGES = 10;
  localparam int FULL_WORDS  = 2177;

  localparam logic [31:0] FP_ONE = 32'h3F80_0000;

  // start tables: row t of lane l at 100l + 25t, PE g = 4l + t
  localparam int TABLE_ROW      = 25;
  localparam int TABLE_LANE     = 100;
  localparam int TABLE_IDENTITY = 12;
  localparam int TABLE_ONE      = 20;
  localparam int TABLE_XMIN     = 21;
  localparam int TABLE_UMIN     = 22;
  localparam int TABLE_XMAX     = 23;
  localparam int TABLE_UMAX     = 24;

  // bounds in dyn0
  localparam int BOUND_XMIN = 480;
  localparam int BOUND_UMIN = 488;
  localparam int BOUND_XMAX = 492;
  localparam int BOUND_UMAX = 500;

  function automatic load_rule_t load_rule(input int memory, input int address, output int source);
    int lane;
    int row;
    int column;
    int pe;
    source = 0;
    case (memory)
      0: return (address < 504) ? LOAD_FREE : LOAD_OUTSIDE;
      1: return (address < 480) ? LOAD_FREE : LOAD_OUTSIDE;
      2: return (address >= 480) ? LOAD_FREE : LOAD_OUTSIDE;
      3: begin
        if (address >= 360) return LOAD_FREE;
        if (address >= 2 * TABLE_LANE) return LOAD_OUTSIDE;
        lane   = address / TABLE_LANE;
        row    = (address % TABLE_LANE) / TABLE_ROW;
        column = address % TABLE_ROW;
        pe     = 4 * lane + row;
        if (column < TABLE_IDENTITY) return (lane == 1 && column < 4) ? LOAD_ZERO : LOAD_FREE;
        if (column < TABLE_ONE) return (column - TABLE_IDENTITY == pe) ? LOAD_ONE : LOAD_ZERO;
        if (column == TABLE_ONE) return LOAD_ONE;
        if (lane == 1 && (column == TABLE_UMIN || column == TABLE_UMAX)) return LOAD_ZERO;
        case (column)
          TABLE_XMIN: source = BOUND_XMIN + pe;
          TABLE_UMIN: source = BOUND_UMIN + row;
          TABLE_XMAX: source = BOUND_XMAX + pe;
          default:    source = BOUND_UMAX + row;
        endcase
        return LOAD_COPY;
      end
      4: begin
        if (address < 12 * FULL_STAGES + 8) return LOAD_FREE;
        if (address < 12 * FULL_STAGES + 128) return LOAD_ZERO;
        return (address >= 248 && address < 328) ? LOAD_FREE : LOAD_OUTSIDE;
      end
      5: begin
        if (address < 24 * FULL_STAGES) return LOAD_FREE;
        if (address >= 240 && address < 240 + 24 * FULL_STAGES) return LOAD_ZERO;
        return (address == 480) ? LOAD_RECIPROCAL : LOAD_OUTSIDE;
      end
      default: return LOAD_OUTSIDE;
    endcase
  endfunction

  function automatic string memory_name(input int memory);
    string names [6];
    names = '{"dyn0", "dyn1", "ctg0", "ctg1", "itr0", "itr1"};
    return (memory >= 0 && memory < 6) ? names[memory] : $sformatf("memory %0d", memory);
  endfunction

  // 1/n in FP32, rounded to nearest even, for n from 1 to 2^23
  function automatic logic [31:0] fp32_reciprocal(input int n);
    longint scaled;
    longint mantissa;
    longint remainder;
    int     shift;
    shift = 0;
    while ((64'd1 << shift) < n) shift++;
    if ((64'd1 << shift) == n) return {1'b0, 8'(127 - shift), 23'h0};
    scaled    = 64'd1 << (23 + shift);
    mantissa  = scaled / n;
    remainder = scaled % n;
    if (2 * remainder > n || (2 * remainder == n && mantissa[0])) mantissa++;
    if (mantissa == (64'd1 << 24)) begin
      mantissa = 64'd1 << 23;
      shift    = shift - 1;
    end
    return {1'b0, 8'(127 - shift), mantissa[22:0]};
  endfunction

  // Every beat of a full-size load is checked against the load image: one
  // write to every word of the image and none outside it, each fixed word at
  // its value, and each free word unlike every other word and every fixed
  // value.
  task automatic check_load_words();
    logic [31:0] written  [int];
    bit          seen     [logic [31:0]];
    logic [31:0] expected;
    load_rule_t  rule;
    int          key;
    int          memory;
    int          address;
    int          source;
    int          fixed;
    int          free;
    int          faults;
    fixed  = 0;
    free   = 0;
    faults = 0;

    if (case_cfg[0][23:0] !== 24'(FULL_NX | (FULL_NU << 8) | (FULL_STAGES << 16))) begin
      fail($sformatf("case %s: SIZE 0x%08h is not full size, so its load words cannot be checked", case_name, case_cfg[0]));
      return;
    end

    for (int i = 0; i < case_ld_count; i++) begin
      if (case_ld[i][63:60] !== 4'd1 || case_ld[i][59] !== 1'b0 || case_ld[i][55:41] !== '0
          || case_ld[i][58:56] > 3'd5) begin
        faults++;
        fail($sformatf("case %s: load beat %0d (0x%016h) writes no word", case_name, i, case_ld[i]));
        continue;
      end
      memory  = int'(case_ld[i][58:56]);
      address = int'(case_ld[i][40:32]);
      key     = 512 * memory + address;
      if (load_rule(memory, address, source) == LOAD_OUTSIDE) begin
        faults++;
        fail($sformatf("case %s: load beat %0d writes %s word %0d, outside the load image",
                       case_name, i, memory_name(memory), address));
      end else if (written.exists(key)) begin
        faults++;
        fail($sformatf("case %s: load beat %0d writes %s word %0d again", case_name, i, memory_name(memory), address));
      end else begin
        written[key] = case_ld[i][31:0];
      end
    end
    if (written.num() != FULL_WORDS) begin
      faults++;
      fail($sformatf("case %s: the load writes %0d words of the %0d of the load image", case_name,
                     written.num(), FULL_WORDS));
    end

    // the values that the format gives
    seen[32'h0]  = 1'b1;
    seen[FP_ONE] = 1'b1;
    seen[fp32_reciprocal(2 * FULL_STAGES * (FULL_NX + FULL_NU))] = 1'b1;

    foreach (written[word]) begin
      memory  = word / 512;
      address = word % 512;
      rule    = load_rule(memory, address, source);
      case (rule)
        LOAD_ZERO:       expected = 32'h0;
        LOAD_ONE:        expected = FP_ONE;
        LOAD_RECIPROCAL: expected = fp32_reciprocal(2 * FULL_STAGES * (FULL_NX + FULL_NU));
        LOAD_COPY:       expected = written.exists(source) ? written[source] : 32'hFFFF_FFFF;
        default:         expected = 32'h0;
      endcase
      if (rule == LOAD_FREE) begin
        free++;
        if (seen.exists(written[word])) begin
          faults++;
          fail($sformatf("case %s: free word %s %0d repeats the value 0x%08h", case_name,
                         memory_name(memory), address, written[word]));
        end
        seen[written[word]] = 1'b1;
      end else begin
        fixed++;
        if (written[word] !== expected) begin
          faults++;
          fail($sformatf("case %s: fixed word %s %0d is 0x%08h, the load format gives 0x%08h",
                         case_name, memory_name(memory), address, written[word], expected));
        end
      end
    end
    $display("case %s: %0d load words, %0d fixed by the load format, %0d free, %0d faults", case_name,
             written.num(), fixed, free, faults);
  endtask

  // ==========================================================================
  // Load stream driver
  // ==========================================================================

  int ld_gap_pct;
  int ld_gap_max;
  int ld_index;
  int ld_wait_limit;

  task automatic load_problem();
    int gap;
    int waited;
    ld_index = 0;
    @(posedge clk);
    #(DRIVE_NS);
    while (ld_index < case_ld_count) begin
      gap = (int'(random_below(100)) < ld_gap_pct) ? 1 + int'(random_below(ld_gap_max)) : 0;
      if (gap > 0) begin
        ld_valid = 1'b0;
        ld_data  = {random_word(), random_word()};
        repeat (gap) @(posedge clk);
        #(DRIVE_NS);
      end
      ld_valid = 1'b1;
      ld_data  = case_ld[ld_index];
      waited = 0;
      forever begin
        @(negedge clk);
        if (ld_ready === 1'b1) break;
        waited = waited + 1;
        if (waited > ld_wait_limit) begin
          fail($sformatf("case %s: ld_ready low for %0d cycles at beat %0d", case_name, waited, ld_index));
          ld_valid = 1'b0;
          return;
        end
        @(posedge clk);
        #(DRIVE_NS);
      end
      @(posedge clk);
      #(DRIVE_NS);
      ld_index = ld_index + 1;
    end
    ld_valid = 1'b0;
    ld_data  = {random_word(), random_word()};
  endtask

  // ==========================================================================
  // Solution stream monitor
  // ==========================================================================

  logic [63:0] sol_expect [0:SOL_MAX-1];
  int          sol_total;
  int          sol_received;
  bit          sol_armed;
  bit          sol_values;
  bit          sol_headers_only;
  bit          sol_hold_status;
  int          sol_hold_after;
  int          sol_ready_pct;
  int          sol_stall_pct;
  int          sol_stall_max;
  int          sol_stall_left;
  bit          sol_waiting;
  logic [63:0] sol_waiting_data;
  logic [31:0] sol_status_word;
  int          ld_ready_busy_violations;

  task automatic arm_stream(input bit compare_values);
    for (int b = 0; b < SOL_MAX; b++) sol_expect[b] = case_sol[b];
    sol_total        = case_sol_count;
    sol_received     = 0;
    sol_values       = compare_values;
    sol_headers_only = 1'b0;
    sol_status_word  = 'x;
    sol_armed        = 1'b1;
  endtask

  task automatic disarm_stream();
    sol_armed       = 1'b0;
    sol_hold_status = 1'b0;
    sol_hold_after  = -1;
    sol_waiting     = 1'b0;
  endtask

  always @(posedge clk) begin
    #(DRIVE_NS);
    if (sol_stall_left > 0) begin
      sol_stall_left = sol_stall_left - 1;
      sol_ready = 1'b0;
    end else if (sol_armed && sol_hold_status && sol_received == sol_total - 1) begin
      sol_ready = 1'b0;
    end else if (sol_armed && sol_hold_after >= 0 && sol_received >= sol_hold_after) begin
      sol_ready = 1'b0;
    end else if (int'(sol_random_below(1000)) < sol_stall_pct) begin
      sol_stall_left = int'(sol_random_below(sol_stall_max));
      sol_ready = 1'b0;
    end else begin
      sol_ready = (int'(sol_random_below(100)) < sol_ready_pct);
    end
  end

  // Outputs are sampled at the falling edge, half a cycle from every change.
  always @(negedge clk) begin
    if (checks_on) begin
      if ($isunknown(sol_valid) || $isunknown(ld_ready)) begin
        fail($sformatf("sol_valid %b or ld_ready %b unknown", sol_valid, ld_ready));
      end
      if (sol_valid === 1'b1 && $isunknown(sol_data)) begin
        fail($sformatf("sol_data 0x%016h unknown in a valid beat", sol_data));
      end
      if (rst_n === 1'b0 && (sol_valid !== 1'b0 || ld_ready !== 1'b0)) begin
        fail($sformatf("sol_valid %b, ld_ready %b during the clk reset", sol_valid, ld_ready));
      end
      if (sol_waiting && rst_n === 1'b1 && (sol_valid !== 1'b1 || sol_data !== sol_waiting_data)) begin
        fail("solution beat changed or withdrawn before it was accepted");
      end
      if (sol_armed && sol_received > 0 && sol_received < sol_total && ld_ready === 1'b1) begin
        ld_ready_busy_violations = ld_ready_busy_violations + 1;
        if (ld_ready_busy_violations == 1) fail("ld_ready high while the solution is sent");
      end
    end
    sol_waiting = 1'b0;
    if (sol_valid === 1'b1 && rst_n === 1'b1) begin
      if (sol_ready !== 1'b1) begin
        sol_waiting      = 1'b1;
        sol_waiting_data = sol_data;
      end else if (!sol_armed) begin
        fail($sformatf("unexpected solution beat 0x%016h", sol_data));
      end else if (sol_received >= sol_total) begin
        fail($sformatf("case %s: solution beat 0x%016h after the status beat", case_name, sol_data));
      end else begin
        check_beat(sol_received, sol_data);
        sol_received = sol_received + 1;
      end
    end
  end

  task automatic check_beat(input int beat, input logic [63:0] data);
    logic [63:0] expected;
    logic [63:0] mask;
    bit          last;
    expected = sol_expect[beat];
    last     = (beat == sol_total - 1);
    if (last) begin
      sol_status_word = data[31:0];
    end
    if (!sol_headers_only && (last || sol_values)) begin
      mask = '1;
    end else begin
      mask = {32'hFFFF_FFFF, 32'h0};
    end
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("case %s: beat %0d is 0x%016h, expected 0x%016h", case_name, beat, data, expected));
    end
  endtask

  task automatic wait_stream_done(input int limit);
    int waited;
    waited = 0;
    while (sol_received < sol_total) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("case %s: %0d of %0d solution beats after %0d cycles", case_name,
                       sol_received, sol_total, waited));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Interrupt monitor
  // ==========================================================================

  logic irq_seen;
  int   irq_rises;
  int   irq_rise_edge;

  always @(negedge pclk) begin
    if (checks_on) begin
      if ($isunknown(irq_done) || $isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        fail($sformatf("irq_done %b, PREADY %b or PSLVERR %b unknown", irq_done, apb_pready, apb_pslverr));
      end
      if (presetn === 1'b0 && irq_done !== 1'b0) begin
        fail("irq_done high during the pclk reset");
      end
      if (irq_done === 1'b1 && irq_seen !== 1'b1) begin
        irq_rises     = irq_rises + 1;
        irq_rise_edge = pclk_count;
        if (sol_armed && sol_received < sol_total) begin
          fail($sformatf("case %s: irq_done rose after %0d of %0d solution beats", case_name,
                         sol_received, sol_total));
        end
      end
    end
    irq_seen = irq_done;
  end

  task automatic wait_irq(input int count, input int limit);
    int waited;
    waited = 0;
    while (irq_rises <= count) begin
      @(negedge pclk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("case %s: no irq_done after %0d pclk cycles (%0d of %0d beats)", case_name,
                       waited, sol_received, sol_total));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // ld_ready is first asserted at the 4th clk edge after rst_n rises, one
  // edge after the host's clk logic leaves reset. Watched beside the run, so
  // that the run's own timing does not move.
  task automatic check_release_edge();
    int first_high;
    first_high = 0;
    for (int edge_count = 1; edge_count <= LD_READY_EDGE + 2 && first_high == 0; edge_count++) begin
      @(posedge clk);
      @(negedge clk);
      if (ld_ready === 1'b1) first_high = edge_count;
    end
    if (first_high != LD_READY_EDGE) begin
      fail($sformatf("ld_ready first high after clk edge %0d following the rst_n release, expected %0d",
                     first_high, LD_READY_EDGE));
    end
  endtask

  task automatic power_up();
    rst_n   = 1'b1;
    presetn = 1'b1;
    #(1.0);
    rst_n   = 1'b0;
    presetn = 1'b0;
    wait_clk(8);
    checks_on = 1'b1;
    wait_clk(8);
    #(0.41);
    presetn = 1'b1;
    @(negedge clk);
    #(1.03);
    rst_n = 1'b1;
    fork
      check_release_edge();
    join_none
    wait_clk(4);
  endtask

  // The clk reset is asserted just after a rising edge, so that a load beat
  // seen ready at the falling edge before is never lost.
  task automatic clk_reset_on();
    @(posedge clk);
    #(1.41);
    rst_n = 1'b0;
  endtask

  // Checks that apply while the clk domain is in reset.
  task automatic clk_reset_checks();
    logic [31:0] status;
    poll_status(32'hFFFF_FFFF, STATUS_IN_RESET, 12, "CLK_RESET alone", status);
    ctrl_refused(CTRL_START, "during the clk reset");
    ctrl_refused(CTRL_ABORT, "during the clk reset");
    apb_expect(REG_STATUS, STATUS_IN_RESET, "STATUS after refused writes in clk reset");
  endtask

  task automatic clk_reset_off();
    @(negedge clk);
    #(1.03);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Solve steps
  // ==========================================================================

  logic [31:0] last_status;
  int          last_solve_cycles;
  int          last_iter_cycles;

  task automatic program_size(input logic [31:0] size, input logic [31:0] tol);
    apb_write(REG_SIZE, size);
    apb_write(REG_TOL, tol);
    apb_expect(REG_SIZE, size, "SIZE read back");
    apb_expect(REG_TOL, tol, "TOL read back");
  endtask

  task automatic start_solve();
    logic        slverr;
    logic [31:0] status;
    ctrl_write(CTRL_START, slverr);
    if (slverr !== 1'b0) begin
      fail($sformatf("case %s: START refused", case_name));
    end
    apb_read(REG_STATUS, status);
    check_word($sformatf("case %s: STATUS right after START", case_name), status, STATUS_RUNNING);
  endtask

  function automatic int solve_limit_pclk();
    return (int'(case_cfg[5]) + 64 * case_sol_count + 20000) * 12 / 25 * 2;
  endfunction

  // The STATUS read is the first access after irq_done is seen, and the
  // interrupt must never come ahead of the final status.
  task automatic finish_solve(input int irq_before, input bit check_cycles);
    logic [31:0] status;
    logic [31:0] value;
    wait_irq(irq_before, solve_limit_pclk());
    apb_read(REG_STATUS, status);
    last_status = status;
    check_word($sformatf("case %s: STATUS at the interrupt", case_name), status, case_cfg[4]);
    if (sol_received != sol_total) begin
      fail($sformatf("case %s: %0d of %0d beats at the interrupt", case_name, sol_received, sol_total));
    end
    apb_read(REG_SOLVE_CYCLES, value);
    last_solve_cycles = int'(value);
    if (check_cycles) check_word($sformatf("case %s: SOLVE_CYCLES", case_name), value, case_cfg[5]);
    apb_read(REG_ITER_CYCLES, value);
    last_iter_cycles = int'(value);
    if (check_cycles) check_word($sformatf("case %s: ITER_CYCLES", case_name), value, case_cfg[6]);
    apb_expect(REG_IRQ, 32'h1, "IRQ after the solve");
    clear_irq(status);
    disarm_stream();
  endtask

  // irq_done and STATUS in the first pclk cycle after the clear
  task automatic clear_irq(input logic [31:0] status_expected);
    logic [31:0] status;
    apb_write(REG_IRQ, 32'h1);
    apb_read(REG_STATUS, status);
    if (apb_irq_at_setup !== 1'b0) begin
      fail($sformatf("case %s: irq_done %b in the first pclk cycle after the clear", case_name, apb_irq_at_setup));
    end
    check_word($sformatf("case %s: STATUS right after the clear", case_name), status, status_expected);
    apb_expect(REG_IRQ, 32'h0, "IRQ after the clear");
  endtask

  // Cases generated from a reset state get a clk reset first. SRAM contents
  // survive it, and the other cases follow the one before them.
  task automatic fresh_start();
    logic [31:0] status;
    clk_reset_on();
    wait_clk(8);
    clk_reset_off();
    poll_status(32'hFFFF_FFFF, 32'h0, 40, "idle after the clk reset", status);
  endtask

  // With watch set, STATUS and the cycle registers are read back to back
  // while the solve runs (watch_running).
  task automatic run_case(input string name, input bit watch = 1'b0);
    int irq_before;
    read_case(name);
    load_problem();
    program_size(case_cfg[0], case_cfg[1]);
    arm_stream(case_cfg[7][0]);
    irq_before = irq_rises;
    start_solve();
    if (watch) watch_running($sformatf("case %s", name), 1'b1);
    finish_solve(irq_before, 1'b1);
    $display("case %s: STATUS 0x%08h, SOLVE_CYCLES %0d, ITER_CYCLES %0d", name, last_status,
             last_solve_cycles, last_iter_cycles);
  endtask

  task automatic load_and_start(input string name);
    fresh_start();
    read_case(name);
    load_problem();
    program_size(case_cfg[0], case_cfg[1]);
    arm_stream(case_cfg[7][0]);
    start_solve();
  endtask

  // Nothing may run: no beat (the monitor is disarmed), no interrupt, idle STATUS.
  task automatic expect_quiet(input int irq_before, input logic [31:0] status_expected, input string what);
    logic [31:0] status;
    wait_clk(400);
    if (irq_rises != irq_before) fail($sformatf("%s: irq_done rose", what));
    apb_read(REG_STATUS, status);
    check_word($sformatf("%s: STATUS", what), status, status_expected);
    if (ld_ready !== 1'b1) fail($sformatf("%s: ld_ready %b when idle", what, ld_ready));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // The workload checks every beat and gives the throughput figure and the
  // activity for power. The limits on that figure and on the load data are
  // held by the targets run.
  task automatic test_workload();
    int longest;
    string names [3];
    names   = '{"full_a", "full_b", "full_c"};
    longest = 0;
    fresh_start();
    foreach (names[i]) begin
      read_case(names[i]);
      run_case(names[i]);
      if (last_iter_cycles > longest) longest = last_iter_cycles;
    end
    $display("FIGURE iter_cycles %0d", longest);
  endtask

  task automatic test_targets();
    string names [3];
    names = '{"full_a", "full_b", "full_c"};
    foreach (names[i]) begin
      read_case(names[i]);
      check_load_words();
    end
    fresh_start();
    read_case("full_b");
    run_case("full_b");
    $display("full_b: longest iteration %0d cycles", last_iter_cycles);
    if (last_iter_cycles > ITER_CYCLES_MAX) begin
      fail($sformatf("longest full-size iteration takes %0d cycles, above %0d", last_iter_cycles, ITER_CYCLES_MAX));
    end
  endtask

  task automatic test_sizes();
    fresh_start();
    run_case("size_1_1_1");
    fresh_start();
    run_case("size_1_4_1");
    fresh_start();
    run_case("size_8_1_10");
    fresh_start();
    run_case("fma_corners");
    fresh_start();
    run_boxed_case("scaled_box");
  endtask

  // -0.0 and +0.0 compare equal
  function automatic longint fp32_order(input logic [31:0] word);
    if (word[30:0] == 31'h0) return 0;
    return word[31] ? -longint'(word[30:0]) : longint'(word[30:0]);
  endfunction

  // The case runs as usual, and every u and x beat of its converged solution
  // must lie inside the bounds that its load writes to dyn0 words 480 to 503.
  task automatic run_boxed_case(input string name);
    logic [63:0] seen [$];
    logic [31:0] bound [24];
    bit   [23:0] loaded;
    logic [31:0] status;
    logic [31:0] value;
    bit          finished;
    int          outside;
    int          memory;
    int          address;
    int          element;
    string       what;

    finished = 1'b0;
    fork
      begin
        run_case(name);
        finished = 1'b1;
      end
      while (!finished) begin
        @(negedge clk);
        if (sol_valid === 1'b1 && sol_ready === 1'b1 && rst_n === 1'b1) seen.push_back(sol_data);
      end
    join

    loaded = '0;
    for (int i = 0; i < case_ld_count; i++) begin
      memory  = int'(case_ld[i][58:56]);
      address = int'(case_ld[i][40:32]);
      if (case_ld[i][63:60] == 4'd1 && memory == 0 && address >= 480 && address < 504) begin
        bound[address - 480]  = case_ld[i][31:0];
        loaded[address - 480] = 1'b1;
      end
    end
    if (loaded != '1) begin
      fail($sformatf("case %s: the load writes bound words 0x%06h of dyn0 480 to 503, not all", name, loaded));
      return;
    end
    if (seen.size() != case_sol_count) begin
      fail($sformatf("case %s: the box check saw %0d of %0d beats", name, seen.size(), case_sol_count));
      return;
    end
    status = seen[seen.size() - 1][31:0];
    if (seen[seen.size() - 1][63:60] != KIND_STATUS || !status[ST_CONVERGED]) begin
      fail($sformatf("case %s: status beat 0x%016h is not converged, so the box is not checked", name,
                     seen[seen.size() - 1]));
      return;
    end

    outside = 0;
    foreach (seen[b]) begin
      if (seen[b][63:60] == KIND_U) begin
        element = 8 + int'(seen[b][42:40]);
        what    = $sformatf("u(%0d)(%0d)", seen[b][51:48], seen[b][42:40]);
      end else if (seen[b][63:60] == KIND_X) begin
        element = int'(seen[b][42:40]);
        what    = $sformatf("x(%0d)(%0d)", seen[b][51:48], seen[b][42:40]);
      end else begin
        continue;
      end
      value = seen[b][31:0];
      if (fp32_order(value) < fp32_order(bound[element])
          || fp32_order(value) > fp32_order(bound[12 + element])) begin
        fail($sformatf("case %s: %s = 0x%08h lies outside its box [0x%08h, 0x%08h]", name, what, value,
                       bound[element], bound[12 + element]));
        outside++;
      end
    end
    $display("case %s: %0d of %0d solution values inside their boxes", name, seen.size() - 1 - outside,
             seen.size() - 1);
  endtask

  task automatic test_stale();
    fresh_start();
    load_spare_words();
    run_case("pair_full");
    // SOLVE_CYCLES and ITER_CYCLES hold pair_full's counts at this START
    run_case("pair_small", 1'b1);
  endtask

  // One beat to a spare word of each macro that has them, above its
  // regions in the memory map (itr1 497 among them), ahead of a full load.
  task automatic load_spare_words();
    int spare [4][2];
    spare         = '{'{5, 497}, '{0, 509}, '{1, 495}, '{4, 506}};
    case_name     = "spare words";
    case_ld_count = 4;
    foreach (spare[i]) begin
      case_ld[i] = {4'd1, 1'b0, 3'(spare[i][0]), 15'd0, 9'(spare[i][1]), random_word()};
    end
    load_problem();
  endtask

  task automatic test_errors();
    logic        slverr;
    logic [31:0] status;
    logic [31:0] cycles;
    int          start_clk;
    int          abort_clk;
    int          irq_before;

    // loads without gaps, which the workload and backpressure runs cover
    ld_gap_pct = 0;
    fresh_start();
    run_case("error_pivot");
    fresh_start();
    run_case("error_tile");
    run_case("after_error");
    fresh_start();
    run_case("iteration_limit");
    run_case("restart_unloaded");

    // lane 1 reduction at the edge of the FP32 range, and PE 7 far below 1.0
    fresh_start();
    run_case("reduction_overflow");
    fresh_start();
    run_case("reduction_large");
    fresh_start();
    run_case("tiny_state");

    // abort in mid-solve
    fresh_start();
    read_case("iteration_limit");
    load_problem();
    program_size(case_cfg[0], case_cfg[1]);
    arm_stream(1'b0);
    sol_headers_only = 1'b1;
    irq_before = irq_rises;
    ctrl_write(CTRL_START, slverr);
    start_clk = clk_count;
    if (slverr !== 1'b0) fail("START refused");
    wait_clk(int'(case_cfg[5]) / 3);
    ctrl_write(CTRL_ABORT, slverr);
    abort_clk = clk_count;
    if (slverr !== 1'b0) fail("ABORT during a solve refused");
    wait_irq(irq_before, solve_limit_pclk());
    apb_read(REG_STATUS, status);
    check_word("STATUS after ABORT", status & 32'hFFFF_00FF, 32'h0000_0056);
    if (int'(status[15:8]) > case_limit) fail($sformatf("ITERATIONS %0d after ABORT", status[15:8]));
    if (sol_received != sol_total) fail("solution stream incomplete after ABORT");
    check_word("status beat after ABORT", sol_status_word, status);
    apb_read(REG_SOLVE_CYCLES, cycles);
    if (int'(cycles) < abort_clk - start_clk - 16 || int'(cycles) > abort_clk - start_clk + 16) begin
      fail($sformatf("SOLVE_CYCLES %0d after ABORT, %0d cycles seen between START and ABORT",
                     cycles, abort_clk - start_clk));
    end
    apb_expect(REG_IRQ, 32'h1, "IRQ after ABORT");
    clear_irq(status);
    disarm_stream();

    // ABORT while idle has no effect and no error
    ctrl_write(CTRL_ABORT, slverr);
    if (slverr !== 1'b0) fail("ABORT while idle refused");
    expect_quiet(irq_rises, status, "ABORT while idle");

    fresh_start();
    run_case("error_pivot");
  endtask

  task automatic test_apb();
    logic [31:0] rdata;
    logic        slverr;
    logic [31:0] status;
    logic [11:0] unmapped [6];
    logic [31:0] bad_sizes [8];
    int          irq_before;
    real         phases [2];
    int          held;
    int          waits;

    // reset values
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_CTRL, 32'h0, "CTRL read");
    apb_expect(REG_STATUS, 32'h0, "STATUS reset value");
    apb_expect(REG_SIZE, SIZE_RESET, "SIZE reset value");
    apb_expect(REG_TOL, TOL_RESET, "TOL reset value");
    apb_expect(REG_IRQ, 32'h0, "IRQ reset value");
    apb_expect(REG_SOLVE_CYCLES, 32'h0, "SOLVE_CYCLES reset value");
    apb_expect(REG_ITER_CYCLES, 32'h0, "ITER_CYCLES reset value");

    // read-only registers
    apb_write(REG_ID, 32'hFFFF_FFFF);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_SOLVE_CYCLES, 32'hFFFF_FFFF);
    apb_write(REG_ITER_CYCLES, 32'hFFFF_FFFF);
    apb_expect(REG_ID, ID_VALUE, "ID after a write");
    apb_expect(REG_STATUS, 32'h0, "STATUS after a write");
    apb_expect(REG_SOLVE_CYCLES, 32'h0, "SOLVE_CYCLES after a write");
    apb_expect(REG_ITER_CYCLES, 32'h0, "ITER_CYCLES after a write");

    // read-write registers
    program_size(32'h5505_0305, 32'hA5A5_5A5A);
    program_size(32'hAA0A_040A, 32'h5A5A_A5A5);
    apb_write(REG_SIZE, 32'hFFFF_FFFF);
    apb_read(REG_SIZE, rdata);
    check_word("SIZE fields after writing all ones", rdata & SIZE_MASK, SIZE_MASK);
    apb_write(REG_TOL, 32'hFFFF_FFFF);
    apb_expect(REG_TOL, 32'hFFFF_FFFF, "TOL all ones");
    apb_write(REG_TOL, 32'h0);
    apb_expect(REG_TOL, 32'h0, "TOL zero");

    // IRQ is write-one-to-clear and never set by a write
    apb_write(REG_IRQ, 32'hFFFF_FFFF);
    apb_expect(REG_IRQ, 32'h0, "IRQ after writing ones");
    if (irq_rises != 0) fail("irq_done rose on an IRQ write");

    // unmapped addresses, including aliases of SIZE and an unaligned one
    unmapped = '{12'h020, 12'h024, 12'h100, 12'h80C, 12'hFFC, 12'h00D};
    program_size(32'h0101_0101, TOL_RESET);
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 32'h0, rdata, slverr);
      if (slverr !== 1'b1) fail($sformatf("read of unmapped 0x%03h without PSLVERR", unmapped[i]));
      check_word($sformatf("read of unmapped 0x%03h", unmapped[i]), rdata, 32'h0);
      apb_access(1'b1, unmapped[i], 32'h0203_0202, rdata, slverr);
      if (slverr !== 1'b1) fail($sformatf("write to unmapped 0x%03h without PSLVERR", unmapped[i]));
    end
    apb_expect(REG_SIZE, 32'h0101_0101, "SIZE after writes to unmapped addresses");
    apb_expect(REG_TOL, TOL_RESET, "TOL after writes to unmapped addresses");
    apb_expect(REG_IRQ, 32'h0, "IRQ after writes to unmapped addresses");

    // START with each SIZE field out of range
    bad_sizes = '{32'h1E0A_0400, 32'h1E0A_0409, 32'h1E0A_0008, 32'h1E0A_0508,
                  32'h1E00_0408, 32'h1E0B_0408, 32'h000A_0408, 32'h1E0F_070F};
    foreach (bad_sizes[i]) begin
      apb_write(REG_SIZE, bad_sizes[i]);
      ctrl_refused(CTRL_START, $sformatf("with SIZE 0x%08h", bad_sizes[i]));
    end
    apb_write(REG_SIZE, 32'hFF01_0101);
    ctrl_refused(CTRL_START | CTRL_ABORT, "with both bits");
    apb_expect(REG_STATUS, 32'h0, "STATUS after refused commands");
    expect_quiet(irq_rises, 32'h0, "refused START");

    // ABORT while idle
    ctrl_write(CTRL_ABORT, slverr);
    if (slverr !== 1'b0) fail("ABORT while idle refused");
    expect_quiet(irq_rises, 32'h0, "ABORT while idle");

    // pending command, then START while BUSY; the solve runs once
    fresh_start();
    read_case("error_pivot");
    load_problem();
    program_size(case_cfg[0], case_cfg[1]);
    arm_stream(case_cfg[7][0]);
    irq_before = irq_rises;
    ctrl_write(CTRL_START, slverr);
    if (slverr !== 1'b0) fail("START refused");
    ctrl_refused(CTRL_ABORT, "while START is pending");
    ctrl_refused(CTRL_START, "while START is pending");
    wait_pclk(40);
    apb_read(REG_STATUS, status);
    if (status[ST_BUSY] !== 1'b1) fail($sformatf("STATUS 0x%08h during the solve", status));
    ctrl_refused(CTRL_START, "while BUSY");
    apb_write(REG_SIZE, SIZE_RESET);
    apb_write(REG_TOL, 32'h3F80_0000);
    finish_solve(irq_before, 1'b1);
    apb_expect(REG_SIZE, SIZE_RESET, "SIZE written during the solve");

    // CTRL writes during the clk reset
    clk_reset_on();
    clk_reset_checks();
    clk_reset_off();
    poll_status(32'hFFFF_FFFF, 32'h0, 40, "idle after the clk reset", status);
    apb_expect(REG_SOLVE_CYCLES, 32'h0, "SOLVE_CYCLES after the clk reset");
    apb_expect(REG_ITER_CYCLES, 32'h0, "ITER_CYCLES after the clk reset");

    // START held at the release of the clk reset, at both parities of the
    // write train and two phases of the release. Loads run without gaps to
    // keep the run short.
    phases = '{3.29, 9.71};
    ld_gap_pct = 0;
    read_case("reduction_overflow");
    program_size(case_cfg[0], case_cfg[1]);
    foreach (phases[p]) begin
      held = 0;
      for (int parity = 0; parity < 2; parity++) begin
        start_at_clk_release(6 + parity, phases[p], waits);
        if (waits > 0) held = held + 1;
      end
      if (held == 0) begin
        fail($sformatf("no START was held with wait states at the clk reset release, phase %0.2f ns", phases[p]));
      end
    end

    // START right behind the first access after the pclk reset, at every
    // alignment of the clocks
    for (int alignment = 0; alignment < 12; alignment++) begin
      start_at_apb_release(alignment);
    end
  endtask

  // --------------------------------------------------------------------------
  // START at the release of a reset
  // --------------------------------------------------------------------------

  // SIZE is written in the first pclk cycle after presetn rises and START
  // follows at once. TOL keeps its reset value, so the case must use it.
  task automatic start_at_apb_release(input int alignment);
    logic  slverr;
    int    irq_before;
    string what;
    what = $sformatf("START after the pclk reset, alignment %0d ns", alignment);
    if (case_cfg[1] !== TOL_RESET) fail($sformatf("case %s: TOL is not the reset value", case_name));
    load_problem();
    arm_stream(case_cfg[7][0]);
    irq_before = irq_rises;
    align_pclk(alignment);
    apb_reset_pulse(4);
    apb_write(REG_SIZE, case_cfg[0]);
    if (apb_waits == 0) fail($sformatf("%s: SIZE write in the first cycle after the release had no wait state", what));
    ctrl_write(CTRL_START, slverr);
    $display("%s: %0d wait states", what, apb_waits);
    if (slverr !== 1'b0) fail($sformatf("%s: refused", what));
    watch_running(what);
    finish_solve(irq_before, 1'b1);
  endtask

  // STATUS is read back to back until the final word of the case arrives,
  // and every read before it must show BUSY alone. With cycle_registers
  // set, SOLVE_CYCLES and ITER_CYCLES are read ahead of each STATUS, and
  // both must read zero in every round whose STATUS still shows the solve
  // running (Interfaces section 6.3). The status word carries all three at
  // once, so such a round read its cycle registers from a word sent no
  // later than that STATUS. STATUS then comes at every third access; a
  // short idle STATUS after START needs the reads of STATUS alone.
  task automatic watch_running(input string what, input bit cycle_registers = 1'b0);
    logic [31:0] status;
    logic [31:0] solve_cycles;
    logic [31:0] iter_cycles;
    int          reads;
    reads        = 0;
    solve_cycles = '0;
    iter_cycles  = '0;
    forever begin
      if (cycle_registers) begin
        apb_read(REG_SOLVE_CYCLES, solve_cycles);
        apb_read(REG_ITER_CYCLES, iter_cycles);
      end
      apb_read(REG_STATUS, status);
      if (status === case_cfg[4]) break;
      reads = reads + 1;
      if (status !== STATUS_RUNNING || reads > solve_limit_pclk() / (cycle_registers ? 6 : 2)) begin
        fail($sformatf("%s: STATUS 0x%08h in read %0d after START", what, status, reads));
        return;
      end
      if (solve_cycles !== 32'h0 || iter_cycles !== 32'h0) begin
        fail($sformatf("%s: SOLVE_CYCLES 0x%08h, ITER_CYCLES 0x%08h in read %0d after START, before the solve ended",
                       what, solve_cycles, iter_cycles, reads));
        return;
      end
    end
    if (cycle_registers && reads < 8) begin
      fail($sformatf("%s: only %0d reads while the solve ran", what, reads));
    end
  endtask

  // START writes run back to back from inside the clk reset until one is
  // not refused. rst_n rises the given number of pclk edges plus the phase
  // after the train starts, so one parity of the train puts a setup cycle
  // in the first pclk cycle after the release.
  task automatic start_at_clk_release(input int edges, input real phase, output int waits);
    logic  slverr;
    int    refused;
    int    irq_before;
    string what;
    what = $sformatf("START %0d pclk edges and %0.2f ns after the clk reset", edges, phase);
    load_problem();
    arm_stream(case_cfg[7][0]);
    irq_before = irq_rises;
    clk_reset_on();
    clk_reset_checks();
    @(posedge pclk);
    #(DRIVE_NS);
    refused = 0;
    fork
      begin
        wait_pclk(edges);
        #(phase);
        rst_n = 1'b1;
      end
      begin
        ctrl_write(CTRL_START, slverr);
        while (slverr === 1'b1 && refused < 2 * edges) begin
          refused = refused + 1;
          ctrl_write(CTRL_START, slverr);
        end
      end
    join
    waits = apb_waits;
    $display("%s: %0d refused, %0d wait states", what, refused, waits);
    if (slverr !== 1'b0) begin
      fail($sformatf("%s: still refused", what));
      finish_run();
    end
    watch_running(what);
    finish_solve(irq_before, 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // irq_done against a clear at the end of a solve
  // --------------------------------------------------------------------------

  // The status beat is held back and released at a pclk edge (base). The
  // interrupt's delay from there is measured on the first solve and updated
  // on every later one, and the clear is placed to complete from two edges
  // before to two edges after the expected set. The delay moves by an edge
  // with the phase of the clocks at the end of the solve, so up to four more
  // solves aim the clear at the expected set until one meets it.
  task automatic irq_sweep(input string name, input int points);
    int          delay;
    int          base;
    int          target;
    int          clear_edge;
    int          irq_before;
    int          same_cycle;
    int          aim;
    logic [31:0] status;
    same_cycle = 0;
    delay      = 0;

    for (int j = -3; j <= points + 1; j++) begin
      if (j > points - 3 && same_cycle > 0) break;
      aim = (j > points - 3) ? 0 : j;
      fresh_start();
      read_case(name);
      load_problem();
      program_size(case_cfg[0], case_cfg[1]);
      arm_stream(case_cfg[7][0]);
      sol_hold_status = 1'b1;
      irq_before = irq_rises;
      start_solve();
      wait_status_pending();

      @(posedge pclk);
      base = pclk_count;
      sol_hold_status = 1'b0;

      if (j == -3) begin
        wait_irq(irq_before, 400);
        delay = irq_rise_edge - base;
        $display("case %s: irq_done %0d pclk edges after the status beat is released", name, delay);
        finish_solve(irq_before, 1'b1);
        continue;
      end

      target = base + delay + aim;
      while (pclk_count < target - 3) @(posedge pclk);
      apb_write(REG_IRQ, 32'h1);
      clear_edge = apb_done_edge;
      wait_pclk(8);
      poll_status(32'h0000_0002, 32'h0000_0002, 40, "DONE", status);
      wait_pclk(8);
      if (irq_rises == irq_before) begin
        fail($sformatf("case %s: interrupt lost to a clear at edge %0d", name, clear_edge - base));
      end else if (irq_rise_edge < clear_edge) begin
        if (irq_done !== 1'b0) fail($sformatf("case %s: clear after the set did not clear", name));
      end else begin
        if (irq_rise_edge == clear_edge) same_cycle = same_cycle + 1;
        if (irq_done !== 1'b1) fail($sformatf("case %s: set at or after the clear was lost", name));
      end
      $display("case %s: clear at edge %0d, set at edge %0d, irq_done %b", name, clear_edge - base,
               irq_rise_edge - base, irq_done);
      if (irq_rises > irq_before) delay = irq_rise_edge - base;
      apb_read(REG_STATUS, status);
      check_word($sformatf("case %s: STATUS", name), status, case_cfg[4]);
      if (irq_done === 1'b1) clear_irq(status);
      disarm_stream();
    end
    if (same_cycle == 0) begin
      fail($sformatf("case %s: no clear met the set in the same pclk cycle", name));
    end
  endtask

  task automatic wait_status_pending();
    int waited;
    waited = 0;
    while (!(sol_received == sol_total - 1 && sol_valid === 1'b1)) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > int'(case_cfg[5]) + 64 * case_sol_count + 20000) begin
        fail($sformatf("case %s: status beat never offered", case_name));
        finish_run();
      end
    end
  endtask

  // the shortest solves that end with and without an error
  task automatic test_irq();
    sol_ready_pct = 100;
    ld_gap_pct    = 0;
    irq_sweep("reduction_overflow", 5);
    irq_sweep("short_solve", 5);
  endtask

  // --------------------------------------------------------------------------
  // clk-domain reset alone
  // --------------------------------------------------------------------------

  task automatic test_reset_clk();
    logic        slverr;
    logic [31:0] status;
    int          irq_before;
    real         phases [12];

    // idle, then a CTRL write in the first cycle after the release is seen
    ld_gap_pct = 0;
    fresh_start();
    read_case("reduction_overflow");
    load_problem();
    program_size(case_cfg[0], case_cfg[1]);
    clk_reset_on();
    clk_reset_checks();
    clk_reset_off();
    poll_status(32'h0000_0080, 32'h0, 40, "CLK_RESET clear", status);
    arm_stream(case_cfg[7][0]);
    irq_before = irq_rises;
    ctrl_write(CTRL_START, slverr);
    if (slverr !== 1'b0) fail("START in the first cycle after the clk reset refused");
    finish_solve(irq_before, 1'b1);

    // mid-load, with the held beat taken in the first cycle after the
    // release. The load is then repeated from the start, because the reset
    // clears what the tiles formed from the earlier beats.
    read_case("reduction_overflow");
    fork
      load_problem();
      begin
        while (ld_index < case_ld_count / 2) @(posedge clk);
        clk_reset_on();
        clk_reset_checks();
        clk_reset_off();
      end
    join
    load_problem();
    program_size(case_cfg[0], case_cfg[1]);
    arm_stream(case_cfg[7][0]);
    irq_before = irq_rises;
    start_solve();
    finish_solve(irq_before, 1'b1);

    // mid-solve in the prologue and in the first factor sweep, and
    // mid-stream after the first beat, each followed by START without a new
    // load (DR-20). A full load must then solve as the model does.
    clk_reset_and_restart("reduction_overflow", 100, 0, "in the prologue");
    clk_reset_and_restart("short_solve", 900, 0, "in the factor sweep");
    clk_reset_and_restart("reduction_overflow", 6, 1, "in mid-stream");
    run_case("reduction_large");

    // command handshake: the reset from 112 ns before to 150 ns after the
    // START write; the command is refused or dropped and never runs
    phases = '{-112.59, -62.59, -37.59, -12.59, 0.41, 4.41, 9.41, 16.41, 25.41, 37.41, 75.41, 150.41};
    fresh_start();
    read_case("reduction_overflow");
    load_problem();
    program_size(case_cfg[0], case_cfg[1]);
    foreach (phases[p]) begin
      irq_before = irq_rises;
      handshake_clk_reset(phases[p], slverr);
      $display("clk reset %0.2f ns from the START write: PSLVERR %b", phases[p], slverr);
      expect_quiet(irq_before, 32'h0, $sformatf("clk reset %0.2f ns from START", phases[p]));
    end

    // status handshake: the reset after the status beat is released
    phases = '{0.41, 6.41, 13.41, 19.41, 25.41, 31.41, 37.41, 50.41, 62.41, 75.41, 100.41, 150.41};
    for (int p = 0; p < 6; p++) begin
      irq_before = irq_rises;
      load_and_start("reduction_overflow");
      sol_hold_status = 1'b1;
      wait_status_pending();
      @(posedge pclk);
      sol_hold_status = 1'b0;
      #(phases[2 * p]);
      rst_n = 1'b0;
      disarm_stream();
      clk_reset_checks();
      clk_reset_off();
      poll_status(32'hFFFF_FFFF, 32'h0, 40, "idle after the clk reset", status);
      if (irq_rises > irq_before + 1) fail("interrupt raised twice");
      $display("clk reset %0.2f ns after the status beat: interrupt %0d", phases[2 * p], irq_rises - irq_before);
      if (irq_done === 1'b1) apb_write(REG_IRQ, 32'h1);
      expect_quiet(irq_rises, 32'h0, "clk reset in the status handshake");
    end

    reset_crossing_sweep(1'b1);
  endtask

  // rst_n falls the given number of clk cycles after START, or after the
  // first beats of the stream, which is stalled behind them. START is then
  // written again on the words that the cut solve left.
  task automatic clk_reset_and_restart(input string name, input int delay, input int beats, input string what);
    int irq_before;
    irq_before = irq_rises;
    load_and_start(name);
    if (beats > 0) begin
      sol_hold_after = beats;
      while (sol_received < beats) @(posedge clk);
    end
    wait_clk(delay);
    clk_reset_on();
    disarm_stream();
    clk_reset_checks();
    clk_reset_off();
    expect_quiet(irq_before, 32'h0, $sformatf("clk reset %s", what));
    start_unloaded($sformatf("START after a clk reset %s", what));
  endtask

  // The Interfaces section leaves the result of a solve on an unusable load
  // open. The solve must still stop within the case's bound with DONE and a
  // valid code, and send every beat of its size with the STATUS word last.
  task automatic start_unloaded(input string what);
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] longest;
    int          irq_before;
    arm_stream(1'b0);
    sol_headers_only = 1'b1;
    irq_before = irq_rises;
    start_solve();
    wait_irq(irq_before, solve_limit_pclk());
    apb_read(REG_STATUS, status);
    last_status = status;
    if ($isunknown(status) || status[ST_BUSY] !== 1'b0 || status[ST_DONE] !== 1'b1 || status[31:16] !== 16'h0
        || status[ST_ERROR] !== (status[6:4] != 3'd0) || status[6:4] > 3'd4
        || (status[ST_ERROR] === 1'b1 && status[ST_CONVERGED] === 1'b1) || int'(status[15:8]) > case_limit) begin
      fail($sformatf("%s: STATUS 0x%08h is no stop of a solve with limit %0d", what, status, case_limit));
    end
    if (sol_received != sol_total) begin
      fail($sformatf("%s: %0d of %0d solution beats", what, sol_received, sol_total));
    end
    check_word($sformatf("%s: status beat", what), sol_status_word, status);
    apb_read(REG_SOLVE_CYCLES, cycles);
    apb_read(REG_ITER_CYCLES, longest);
    if ($isunknown(cycles) || $isunknown(longest) || cycles == 0 || longest > cycles) begin
      fail($sformatf("%s: SOLVE_CYCLES %0d, ITER_CYCLES %0d", what, cycles, longest));
    end
    $display("%s: STATUS 0x%08h, SOLVE_CYCLES %0d, ITER_CYCLES %0d", what, status, cycles, longest);
    apb_expect(REG_IRQ, 32'h1, "IRQ after a solve without a load");
    clear_irq(status);
    disarm_stream();
  endtask

  // Both branches start at one pclk edge. The write completes six edges
  // later, and the reset falls at that moment plus the phase.
  task automatic handshake_clk_reset(input real phase, output logic slverr);
    @(posedge pclk);
    fork
      begin
        wait_pclk(4);
        ctrl_write(CTRL_START, slverr);
      end
      begin
        #(6.0 * 2.0 * PCLK_HALF_NS + phase);
        rst_n = 1'b0;
      end
    join
    wait_clk(2);
    clk_reset_checks();
    clk_reset_off();
  endtask

  // --------------------------------------------------------------------------
  // pclk-domain reset alone
  // --------------------------------------------------------------------------

  task automatic apb_reset_pulse(input int cycles);
    #(3.29);
    presetn = 1'b0;
    wait_pclk(cycles);
    @(negedge pclk);
    #(5.17);
    presetn = 1'b1;
  endtask

  // First access after the release: ID, then the registers' reset values.
  // IRQ is left out where a solve may end during the reads.
  task automatic apb_reset_first_access(input bit check_irq);
    apb_expect(REG_ID, ID_VALUE, "ID in the first cycle after the pclk reset");
    apb_expect(REG_SIZE, SIZE_RESET, "SIZE after the pclk reset");
    apb_expect(REG_TOL, TOL_RESET, "TOL after the pclk reset");
    if (check_irq) apb_expect(REG_IRQ, 32'h0, "IRQ after the pclk reset");
  endtask

  task automatic test_reset_apb();
    logic        slverr;
    logic [31:0] status;
    logic [31:0] rdata;
    int          irq_before;
    real         phases [10];
    bit          loaded;

    // idle, with an interrupt pending and SIZE and TOL changed. The reset
    // waits for the end word's handshake to end, because one that cuts it
    // sends the word and sets irq_done again.
    ld_gap_pct = 0;
    fresh_start();
    read_case("reduction_overflow");
    load_problem();
    program_size(case_cfg[0], case_cfg[1]);
    arm_stream(case_cfg[7][0]);
    irq_before = irq_rises;
    start_solve();
    wait_irq(irq_before, solve_limit_pclk());
    disarm_stream();
    apb_write(REG_SIZE, 32'h0102_0304);
    wait_pclk(20);
    apb_reset_pulse(6);
    apb_reset_first_access(1'b1);
    wait_pclk(20);
    apb_read(REG_STATUS, status);
    if (status !== 32'h0 && status !== case_cfg[4]) fail($sformatf("STATUS 0x%08h after the pclk reset", status));
    if (irq_done !== 1'b0) fail("irq_done set again after the pclk reset");

    // a write in the first cycle after the release
    apb_reset_pulse(3);
    apb_write(REG_TOL, 32'h3A83_126F);
    apb_expect(REG_TOL, 32'h3A83_126F, "TOL written in the first cycle after the pclk reset");

    // mid-load
    fresh_start();
    read_case("reduction_overflow");
    fork
      load_problem();
      begin
        while (ld_index < case_ld_count / 2) @(posedge clk);
        apb_reset_pulse(4);
        apb_reset_first_access(1'b1);
      end
    join
    program_size(case_cfg[0], case_cfg[1]);
    arm_stream(case_cfg[7][0]);
    irq_before = irq_rises;
    start_solve();
    finish_solve(irq_before, 1'b1);

    // mid-solve: the solve goes on and reports
    irq_before = irq_rises;
    load_and_start("short_solve");
    wait_clk(int'(case_cfg[5]) / 2);
    apb_reset_pulse(5);
    apb_reset_first_access(1'b1);
    finish_solve(irq_before, 1'b1);

    // mid-stream
    irq_before = irq_rises;
    load_and_start("reduction_overflow");
    sol_hold_after = 1;
    while (sol_received < 1) @(posedge clk);
    apb_reset_pulse(5);
    apb_reset_first_access(1'b1);
    sol_hold_after = -1;
    finish_solve(irq_before, 1'b1);

    // command handshake: the reset from 0 to 150 ns after the START write;
    // the command runs exactly once or never. A dropped command must leave
    // BUSY clear and nothing running for 400 cycles. A dropped command never
    // reaches the clk side, so its load is still whole and is used again.
    phases = '{0.41, 6.41, 12.91, 19.41, 25.41, 37.91, 50.41, 75.41, 100.41, 150.41};
    loaded = 1'b0;
    foreach (phases[p]) begin
      if (!loaded) begin
        fresh_start();
        read_case("reduction_overflow");
        load_problem();
      end
      program_size(case_cfg[0], case_cfg[1]);
      arm_stream(case_cfg[7][0]);
      irq_before = irq_rises;
      ctrl_write(CTRL_START, slverr);
      if (slverr !== 1'b0) fail("START refused");
      #(phases[p]);
      presetn = 1'b0;
      wait_pclk(4);
      @(negedge pclk);
      #(5.17);
      presetn = 1'b1;
      apb_reset_first_access(1'b1);
      poll_status(32'h0000_0001, 32'h0, solve_limit_pclk() / 2, "BUSY clear after the pclk reset", status);
      wait_clk(400);
      if (sol_received == 0) begin
        $display("pclk reset %0.2f ns after START: command dropped", phases[p]);
        apb_read(REG_STATUS, status);
        if (status[ST_BUSY] !== 1'b0) fail($sformatf("STATUS 0x%08h after a dropped command", status));
        if (irq_rises != irq_before) fail("interrupt without a solve");
        disarm_stream();
        loaded = 1'b1;
      end else begin
        $display("pclk reset %0.2f ns after START: command ran", phases[p]);
        finish_solve(irq_before, 1'b1);
        loaded = 1'b0;
      end
    end

    // status handshake: the reset after the status beat is released; the
    // final status must still arrive
    for (int p = 0; p < 5; p++) begin
      irq_before = irq_rises;
      load_and_start("reduction_overflow");
      sol_hold_status = 1'b1;
      wait_status_pending();
      @(posedge pclk);
      sol_hold_status = 1'b0;
      #(phases[2 * p]);
      presetn = 1'b0;
      wait_pclk(4);
      @(negedge pclk);
      #(5.17);
      presetn = 1'b1;
      apb_reset_first_access(1'b0);
      poll_status(32'hFFFF_FFFF, case_cfg[4], 60, "the final status after the pclk reset", status);
      apb_expect(REG_SOLVE_CYCLES, case_cfg[5], "SOLVE_CYCLES after the pclk reset");
      apb_expect(REG_ITER_CYCLES, case_cfg[6], "ITER_CYCLES after the pclk reset");
      $display("pclk reset %0.2f ns after the status beat: irq_done %b", phases[2 * p], irq_done);
      apb_read(REG_IRQ, rdata);
      if (rdata[0] === 1'b1) clear_irq(status);
      disarm_stream();
    end

    reset_crossing_sweep(1'b0);

    end_word_reset_sweep();

    // a pclk reset shorter than a clk cycle, in test mode
    test_mode_command_drop();

    // a command crossing in test mode
    test_mode_command_taken();
  endtask

  // --------------------------------------------------------------------------
  // pclk reset in the handshake of the end-of-solve word
  // --------------------------------------------------------------------------

  // START is written at each pclk alignment in turn, so the end word meets
  // the clocks at a new phase at every point. The case is the shortest,
  // because a point needs only a solve that ends. The twelve alignments
  // can reach only eleven phases, because the command and the status each
  // cross once, so where none reached case A the alignment whose clk edge
  // came latest before C+2 is run again with the status beat held two clk
  // cycles, which moves C+2 1 ns later against the clk edges.
  localparam real CASE_A_GAP_NS = 0.85;

  task automatic end_word_reset_sweep();
    real late [7];
    real gap;
    real widest;
    int  widest_alignment;
    int  case_b;
    bit  case_a_seen;

    late             = '{0.1, 0.4, 0.7, 1.1, 1.4, 1.7, 1.9};
    case_b           = 0;
    case_a_seen      = 1'b0;
    widest           = 0.0;
    widest_alignment = 0;
    sol_ready_pct    = 100;
    for (int alignment = 0; alignment < 12; alignment++) begin
      end_word_reset_point(alignment, 1'b0, late[case_b % 7], gap);
      if (gap < CASE_A_GAP_NS) case_a_seen = 1'b1;
      else case_b = case_b + 1;
      if (gap > widest) begin
        widest           = gap;
        widest_alignment = alignment;
      end
    end
    if (!case_a_seen) begin
      end_word_reset_point(widest_alignment, 1'b1, late[case_b % 7], gap);
      if (gap >= CASE_A_GAP_NS) fail("no point of the end word sweep reached case A");
    end
    sol_ready_pct = 75;
  endtask

  // The pclk side captures the end word at edge C and irq_done rises at
  // C+1. Where the last clk edge before C+2 lies less than 0.85 ns ahead of
  // it, presetn falls 100 ps after that edge, before any pclk edge sees
  // irq_done (case A); the midpoint is taken instead when the gap is under
  // 0.2 ns, to keep presetn off the pclk edge. Otherwise presetn falls the
  // given number of pclk cycles after C+2 (case B). Either way the end word
  // must be sent again and irq_done set again after the release.
  task automatic end_word_reset_point(input int alignment, input bit hold, input real late, output real gap);
    real   edge_c2;
    real   clk_before;
    real   fall;
    int    irq_at_reset;
    int    waited;
    string what;

    fresh_start();
    read_case("reduction_overflow");
    load_problem();
    program_size(case_cfg[0], case_cfg[1]);
    arm_stream(case_cfg[7][0]);
    sol_hold_status = hold;
    align_pclk(alignment);
    start_solve();
    if (hold) begin
      wait_status_pending();
      wait_clk(1);
      sol_hold_status = 1'b0;
    end

    waited = 0;
    while (irq_done !== 1'b1) begin
      @(posedge pclk);
      #(0.01);
      waited = waited + 1;
      if (waited > solve_limit_pclk()) begin
        fail($sformatf("case %s: no irq_done after START at alignment %0d", case_name, alignment));
        finish_run();
      end
    end
    edge_c2    = pclk_rise_time + 2.0 * PCLK_HALF_NS;
    clk_before = clk_rise_time;
    while (clk_before + clk_period_ns < edge_c2 - 0.0005) clk_before = clk_before + clk_period_ns;
    gap  = edge_c2 - clk_before;
    what = $sformatf("alignment %0d", alignment);
    if (hold) what = {what, " held"};
    what = $sformatf("%s, clk edge %0.2f ns before C+2", what, gap);
    if (gap < CASE_A_GAP_NS) begin
      fall = (gap < 0.2) ? (clk_before + edge_c2) / 2.0 : clk_before + 0.1;
      what = $sformatf("%s, presetn %0.2f ns before C+2 (case A)", what, edge_c2 - fall);
    end else begin
      fall = edge_c2 + late * 2.0 * PCLK_HALF_NS;
      what = $sformatf("%s, presetn %0.1f pclk cycles after C+2 (case B)", what, late);
    end

    #(fall - $realtime);
    presetn      = 1'b0;
    irq_at_reset = irq_rises;
    wait_pclk(2);
    @(negedge pclk);
    #(5.17);
    presetn = 1'b1;

    apb_reset_first_access(1'b0);
    poll_status(32'hFFFF_FFFF, case_cfg[4], 60, $sformatf("the end word again, %s", what), last_status);
    waited = 0;
    while (irq_rises == irq_at_reset && waited < 40) begin
      @(negedge pclk);
      waited = waited + 1;
    end
    if (irq_rises == irq_at_reset) begin
      fail($sformatf("%s: irq_done not set again after the pclk reset", what));
      disarm_stream();
      return;
    end
    $display("end word under a pclk reset, %s: irq_done set again", what);
    finish_solve(irq_at_reset, 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // One reset released as the other is asserted
  // --------------------------------------------------------------------------

  // The second reset falls from 2.3 ns to 54 ns after the first one's pin
  // rises, in steps of 4.7 ns that meet the clk period at different points,
  // so it lands in the cycle where each synchronizer releases. Every fourth
  // point loads and runs a case, the others run a START stopped by ABORT.
  task automatic reset_crossing_sweep(input bit clk_first);
    logic [31:0] status;
    real         offset;
    int          irq_before;
    string       what;

    read_case("reduction_overflow");
    for (int point = 0; point < 12; point++) begin
      offset = 2.3 + 4.7 * point;
      if (clk_first) begin
        what = $sformatf("presetn %0.1f ns after rst_n rises", offset);
        clk_reset_on();
        wait_clk(8);
        clk_reset_off();
        #(offset);
        presetn = 1'b0;
        wait_pclk(4);
        @(negedge pclk);
        #(5.17);
        presetn = 1'b1;
      end else begin
        what = $sformatf("rst_n %0.1f ns after presetn rises", offset);
        apb_reset_pulse(4);
        #(offset);
        rst_n = 1'b0;
        clk_reset_checks();
        clk_reset_off();
      end

      // both domains out of reset
      apb_reset_first_access(1'b1);
      poll_status(32'hFFFF_FFFF, 32'h0, 40, $sformatf("idle, %s", what), status);
      apb_expect(REG_SOLVE_CYCLES, 32'h0, $sformatf("SOLVE_CYCLES, %s", what));
      apb_expect(REG_ITER_CYCLES, 32'h0, $sformatf("ITER_CYCLES, %s", what));
      if (point % 4 == 3) begin
        load_problem();
        program_size(case_cfg[0], case_cfg[1]);
        arm_stream(case_cfg[7][0]);
        irq_before = irq_rises;
        start_solve();
        finish_solve(irq_before, 1'b1);
      end else begin
        start_and_abort(what);
      end
      $display("%s: solve after both resets ended with STATUS 0x%08h", what, last_status);
    end
  endtask

  // START, then ABORT as soon as it is taken. The solve stops early in its
  // prologue with code 5, whatever the SRAMs hold, so it needs no load.
  task automatic start_and_abort(input string what);
    logic        slverr;
    logic [31:0] status;
    int          irq_before;
    int          refused;

    apb_write(REG_SIZE, case_cfg[0]);
    arm_stream(1'b0);
    sol_headers_only = 1'b1;
    irq_before = irq_rises;
    ctrl_write(CTRL_START, slverr);
    if (slverr !== 1'b0) fail($sformatf("%s: START refused", what));
    refused = 0;
    ctrl_write(CTRL_ABORT, slverr);
    while (slverr === 1'b1 && refused < 40) begin
      refused = refused + 1;
      ctrl_write(CTRL_ABORT, slverr);
    end
    if (slverr !== 1'b0) fail($sformatf("%s: ABORT still refused", what));

    wait_irq(irq_before, solve_limit_pclk());
    apb_read(REG_STATUS, status);
    last_status = status;
    check_word($sformatf("%s: STATUS after ABORT", what), status, 32'h0000_0056);
    if (sol_received != sol_total) fail($sformatf("%s: stream incomplete after ABORT", what));
    check_word($sformatf("%s: status beat after ABORT", what), sol_status_word, status);
    apb_expect(REG_IRQ, 32'h1, "IRQ after ABORT");
    clear_irq(status);
    disarm_stream();
  endtask

  // --------------------------------------------------------------------------
  // Short pclk reset in test mode
  // --------------------------------------------------------------------------

  // In test mode every reset follows its pin, so a presetn pulse that holds
  // no clk edge must still drop a START whose request the clk side has
  // sampled but not yet taken. The pulse falls 2 ns after the first clk edge
  // that sees the request and lasts 4 ns. Test mode is left three pclk edges
  // later, once every reset synchronizer has released again, so that leaving
  // it moves no reset. The dropped command never reached the clk side, so its
  // load is still whole and is then solved.
  task automatic test_mode_command_drop();
    logic        slverr;
    logic [31:0] status;
    real         request_time;
    int          irq_before;
    string       what;

    what = "START under a 4 ns pclk reset in test mode";
    fresh_start();
    read_case("reduction_overflow");
    load_problem();
    program_size(case_cfg[0], case_cfg[1]);
    irq_before = irq_rises;

    force test_mode = 1'b1;
    wait_pclk(2);
    ctrl_write(CTRL_START, slverr);
    request_time = pclk_rise_time;
    if (slverr !== 1'b0) fail($sformatf("%s: START refused", what));
    if (clk_rise_time < request_time) @(posedge clk);
    #(clk_rise_time + 2.0 - $realtime);
    presetn = 1'b0;
    #(4.0);
    presetn = 1'b1;
    wait_pclk(3);
    release test_mode;

    apb_reset_first_access(1'b1);
    poll_status(32'hFFFF_FFFF, 32'h0, 40, $sformatf("idle, %s", what), status);
    expect_quiet(irq_before, 32'h0, what);
    $display("%s: command dropped", what);

    program_size(case_cfg[0], case_cfg[1]);
    arm_stream(case_cfg[7][0]);
    irq_before = irq_rises;
    start_solve();
    finish_solve(irq_before, 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Command handshake in test mode
  // --------------------------------------------------------------------------

  // With both pins high in test mode the link resets are released, so a
  // START must be taken by the clk side and stop being pending. Each CTRL
  // write of zero is refused while it is pending. The solver then runs with
  // the SRAMs switched off, so sol_ready is held low and rst_n stops it a
  // few cycles after the handshake, before it can reach its stream.
  task automatic test_mode_command_taken();
    logic        slverr;
    logic [31:0] status;
    int          writes;
    int          write_limit;
    string       what;

    what        = "START in test mode";
    write_limit = 24;
    sol_ready_pct = 0;
    sol_stall_pct = 0;
    program_size(case_cfg[0], case_cfg[1]);

    force test_mode = 1'b1;
    wait_pclk(2);
    ctrl_write(CTRL_START, slverr);
    if (slverr !== 1'b0) fail($sformatf("%s: START refused", what));

    writes = 0;
    do begin
      ctrl_write(32'h0, slverr);
      writes = writes + 1;
    end while (slverr !== 1'b0 && writes < write_limit);
    if (slverr !== 1'b0) begin
      fail($sformatf("%s: still pending after %0d CTRL writes of zero", what, writes));
    end else begin
      $display("%s: taken by the clk side, %0d CTRL writes of zero", what, writes);
    end
    apb_read(REG_STATUS, status);
    check_word($sformatf("%s: STATUS once taken", what), status, STATUS_RUNNING);

    // stop the solve
    clk_reset_on();
    wait_clk(4);
    release test_mode;
    wait_clk(4);
    clk_reset_off();
    poll_status(STATUS_IN_RESET | STATUS_RUNNING, 32'h0, 40, $sformatf("the clk side out of reset after %s", what), status);
  endtask

  task automatic test_backpressure();
    ld_gap_pct    = 1;
    ld_gap_max    = 200;
    sol_ready_pct = 30;
    sol_stall_pct = 12;
    sol_stall_max = 400;
    run_case("size_5_3_7");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    errors                   = 0;
    checks_on                = 1'b0;
    irq_seen                 = 1'b0;
    irq_rises                = 0;
    irq_rise_edge            = 0;
    apb_done_edge            = 0;
    apb_waits                = 0;
    apb_irq_at_setup         = 1'b0;
    ld_gap_pct               = 20;
    ld_gap_max               = 4;
    ld_wait_limit            = 4000;
    ld_index                 = 0;
    sol_ready_pct            = 75;
    sol_stall_pct            = 0;
    sol_stall_max            = 1;
    sol_stall_left           = 0;
    sol_total                = 0;
    sol_received             = 0;
    sol_armed                = 1'b0;
    sol_values               = 1'b0;
    sol_headers_only         = 1'b0;
    sol_hold_status          = 1'b0;
    sol_hold_after           = -1;
    sol_waiting              = 1'b0;
    ld_ready_busy_violations = 0;
    max_clk_cycles           = 600000;

    ld_valid    = 1'b0;
    ld_data     = 64'h0;
    sol_ready   = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'h0;
    apb_pwdata  = 32'h0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", rng_state)) rng_state = 1;
    rng_state = rng_state * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (rng_state == 0) rng_state = 1;
    sol_rng_state = rng_state ^ 32'h5851_F42D;
    if (sol_rng_state == 0) sol_rng_state = 1;
    $display("test %s, clk %0.3f ns, pclk offset %0.3f ns", test_name, clk_period_ns, pclk_offset_ns);

    power_up();
    poll_status(32'hFFFF_FFFF, 32'h0, 40, "idle after power-up", status_at_start);

    case (test_name)
      "workload":     test_workload();
      "targets":      test_targets();
      "sizes":        test_sizes();
      "stale":        test_stale();
      "errors":       test_errors();
      "apb":          test_apb();
      "irq":          test_irq();
      "reset_clk":    test_reset_clk();
      "reset_apb":    test_reset_apb();
      "backpressure": test_backpressure();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(20);
    finish_run();
  end

endmodule
