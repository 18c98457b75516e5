// ============================================================================
// ipm_pkg.sv
// Sizes, command word and instruction layout
// ============================================================================

package ipm_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int LANES      = 2;
  localparam int TILES      = 4;
  localparam int PES        = TILES * LANES;
  localparam int RF_WORDS   = 64;
  localparam int RF_AW      = 6;
  localparam int SRAM_AW    = 9;
  localparam int MAX_NX     = 8;
  localparam int MAX_NU     = 4;
  localparam int MAX_STAGES = 10;

  // ---------------------------------------------------------------- scan
  localparam int TILE_SCAN_CHAINS = 3;
  localparam int TOP_OWN_CHAINS   = 4;
  localparam int SCAN_CHAINS      = TILES * TILE_SCAN_CHAINS + TOP_OWN_CHAINS;

  // ---------------------------------------------------------------- latencies
  localparam int FMA_STAGES   = 5;   // register stages inside ipm_fma
  localparam int PIVOT_CYCLES = 16;  // operand in T+11, result in T+11+16

  // ---------------------------------------------------------------- words
  localparam logic [31:0] FP_NEG_ZERO = 32'h8000_0000;
  localparam logic [31:0] FP_POS_INF  = 32'h7F80_0000;
  localparam logic [31:0] FP_QNAN     = 32'h7FC0_0000;
  localparam logic [31:0] FP_ONE      = 32'h3F80_0000;

  // ---------------------------------------------------------------- PE operations
  typedef enum logic [1:0] {
    PE_FMA  = 2'd0,
    PE_MIN  = 2'd1,
    PE_CMIN = 2'd2,
    PE_RSVD = 2'd3
  } pe_op_e;

  typedef enum logic [1:0] {
    CSEL_RF       = 2'd0,
    CSEL_ZERO     = 2'd1,
    CSEL_BC_OTHER = 2'd2,
    CSEL_ZERO_ALT = 2'd3
  } csel_e;

  // command word, identical for all tiles (lane enables travel apart)
  typedef struct packed {
    logic             valid;
    logic [1:0]       op;
    logic             neg;
    logic             asel;
    logic             bsel;
    logic [1:0]       csel;
    logic [RF_AW-1:0] a;
    logic [RF_AW-1:0] b;
    logic [RF_AW-1:0] c;
    logic [RF_AW-1:0] d;
    logic             wr;
    logic             ps;
  } pe_cmd_t;

  localparam int PE_CMD_W = $bits(pe_cmd_t);

  // ---------------------------------------------------------------- instructions
  localparam int INSTR_W   = 205;
  localparam int PAYLOAD_W = 201;
  localparam int ROM_AW    = 9;

  typedef enum logic [3:0] {
    OP_VEC     = 4'd0,
    OP_WAIT    = 4'd1,
    OP_KSET    = 4'd2,
    OP_KLOOP   = 4'd3,
    OP_ITER    = 4'd4,
    OP_CHECK   = 4'd5,
    OP_JUMP    = 4'd6,
    OP_HALT    = 4'd7,
    OP_ITSTART = 4'd8
  } opcode_e;

  typedef struct packed {
    logic [5:0]       base;
    logic signed [3:0] inner;
    logic signed [3:0] outer;
  } rf_gen_t;

  typedef struct packed {
    logic [8:0]        base;
    logic signed [5:0] inner;
    logic signed [5:0] outer;
    logic [6:0]        stage;
  } mem_gen_t;

  typedef struct packed {
    logic [1:0] ni_sel;
    logic [3:0] ni;
    logic [1:0] no_sel;
    logic [3:0] no;
    logic [1:0] op;
    logic       neg;
    logic       asel;
    logic       bsel;
    logic [1:0] csel;
    logic       wr;
    logic       ps;
    rf_gen_t    a;
    rf_gen_t    b;
    rf_gen_t    c;
    rf_gen_t    d;
    logic [1:0] rows;
    logic [1:0] tiles;
    logic [2:0] bc0;
    logic [2:0] bc1;
    logic [4:0] sx0;
    logic [4:0] sx1;
    logic [2:0] ra_mem;
    logic [2:0] rb_mem;
    mem_gen_t   ra;
    mem_gen_t   rb;
    logic [2:0] w_mem;
    logic [1:0] w_src;
    mem_gen_t   w;
    logic       rmode;
    logic [1:0] piv;
    logic       s_en;
    logic [1:0] s_src;
    logic [2:0] s_idx;
  } vec_t;

  typedef struct packed {
    logic [8:0]   target;
    logic [11:0]  count;
    logic [1:0]   m;
    logic         down;
    logic [4:0]   x;
    logic [4:0]   y;
    logic [166:0] zero;
  } ctl_t;

  // count selects
  localparam logic [1:0] CNT_CONST = 2'd0;
  localparam logic [1:0] CNT_NX    = 2'd1;
  localparam logic [1:0] CNT_NU    = 2'd2;

  // row masks
  localparam logic [1:0] ROWS_ALL   = 2'd0;
  localparam logic [1:0] ROWS_STATE = 2'd1;
  localparam logic [1:0] ROWS_INPUT = 2'd2;
  localparam logic [1:0] ROWS_NONE  = 2'd3;

  // tile masks
  localparam logic [1:0] TILES_ALL   = 2'd0;
  localparam logic [1:0] TILES_INNER = 2'd1;
  localparam logic [1:0] TILES_OUTER = 2'd2;
  localparam logic [1:0] TILES_STAGE = 2'd3;

  // broadcast sources
  localparam logic [2:0] BC_NEG_ZERO = 3'd0;
  localparam logic [2:0] BC_RED0     = 3'd1;
  localparam logic [2:0] BC_RED1     = 3'd2;
  localparam logic [2:0] BC_READ_A   = 3'd3;
  localparam logic [2:0] BC_READ_B   = 3'd4;
  localparam logic [2:0] BC_PIVOT    = 3'd5;
  localparam logic [2:0] BC_SCALAR   = 3'd6;
  localparam logic [2:0] BC_POS_ZERO = 3'd7;

  // SRAM selects
  localparam logic [2:0] MEM_NONE = 3'd0;
  localparam logic [2:0] MEM_DYN0 = 3'd1;
  localparam logic [2:0] MEM_DYN1 = 3'd2;
  localparam logic [2:0] MEM_CTG0 = 3'd3;
  localparam logic [2:0] MEM_CTG1 = 3'd4;
  localparam logic [2:0] MEM_ITR0 = 3'd5;
  localparam logic [2:0] MEM_ITR1 = 3'd6;

  // result sources (SRAM write, scalar write)
  localparam logic [1:0] SRC_RED0  = 2'd0;
  localparam logic [1:0] SRC_RED1  = 2'd1;
  localparam logic [1:0] SRC_PIVOT = 2'd2;

  // pivot operations
  localparam logic [1:0] PIV_NONE  = 2'd0;
  localparam logic [1:0] PIV_RECIP = 2'd1;
  localparam logic [1:0] PIV_SQRT  = 2'd2;

  // error codes
  localparam logic [2:0] ERR_NONE  = 3'd0;
  localparam logic [2:0] ERR_TILE  = 3'd1;
  localparam logic [2:0] ERR_RED   = 3'd2;
  localparam logic [2:0] ERR_SQRT  = 3'd3;
  localparam logic [2:0] ERR_RECIP = 3'd4;

endpackage
