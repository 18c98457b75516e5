// ============================================================================
// ipm_seq.sv
// Stage sequencer: fetch, element expansion, action timing
// ============================================================================

module ipm_seq
  import ipm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // ---------------------------------------------------------------- host
  input  logic                        start,
  input  logic                        abort,
  input  logic [3:0]                  cfg_nx,
  input  logic [2:0]                  cfg_nu,
  input  logic [3:0]                  cfg_n,
  input  logic [7:0]                  cfg_iter_limit,
  output logic                        solver_busy,
  output logic                        solver_done,
  output logic [2:0]                  solver_code,
  output logic                        solver_converged,
  output logic [7:0]                  solver_iterations,
  output logic [31:0]                 solver_cycles,
  output logic [31:0]                 solver_iter_cycles,

  // ---------------------------------------------------------------- tiles
  output pe_cmd_t                     cmd,
  output logic [TILES-1:0][LANES-1:0] cmd_en,

  // ---------------------------------------------------------------- reduction and pivot
  output logic [LANES-1:0][2:0]       bc_sel,
  output logic                        red_mode,
  input  logic                        tile_error,
  input  logic                        red_error,
  output logic [1:0]                  piv_op,
  input  logic                        piv_err_sqrt,
  input  logic                        piv_err_recip,

  // ---------------------------------------------------------------- step unit
  output logic [3:0]                  size_nx,
  output logic [2:0]                  size_nu,
  output logic [3:0]                  size_n,
  output logic [LANES-1:0][4:0]       scalar_sel,
  output logic [4:0]                  check_x,
  output logic [4:0]                  check_y,
  input  logic                        check_less,
  output logic                        sw_red_en,
  output logic [2:0]                  sw_red_idx,
  output logic                        sw_red_lane,
  output logic                        sw_piv_en,
  output logic [2:0]                  sw_piv_idx,

  // ---------------------------------------------------------------- SRAM channels
  output logic [2:0]                  rda_mem,
  output logic [SRAM_AW-1:0]          rda_addr,
  output logic [2:0]                  rdb_mem,
  output logic [SRAM_AW-1:0]          rdb_addr,
  output logic [2:0]                  rda_data_mem,
  output logic [2:0]                  rdb_data_mem,
  output logic [2:0]                  wr_red_mem,
  output logic [SRAM_AW-1:0]          wr_red_addr,
  output logic                        wr_red_lane,
  output logic [2:0]                  wr_piv_mem,
  output logic [SRAM_AW-1:0]          wr_piv_addr
);

  localparam logic [2:0] ERR_ABORT = 3'd5;

  // The last element of a solve can be expanded in the cycle that ends it.
  // Its pivot write reaches the macro 3 + 11 + PIVOT_CYCLES cycles later.
  localparam int DRAIN_CYCLES = 3 + 11 + PIVOT_CYCLES;

  // ---------------------------------------------------------------- element words
  // Control fields are reset and are zero in a slot without an element. Data
  // fields carry no reset and are read only where their control field is set.
  typedef struct packed {
    logic                        valid;
    logic [TILES-1:0][LANES-1:0] en;
    logic [1:0]                  piv;
    logic [2:0]                  red_w_mem;
    logic                        red_s_en;
    logic [2:0]                  piv_w_mem;
    logic                        piv_s_en;
  } elem_ctl_t;

  typedef struct packed {
    logic [1:0]             op;
    logic                   neg;
    logic                   asel;
    logic                   bsel;
    logic [1:0]             csel;
    logic [RF_AW-1:0]       a;
    logic [RF_AW-1:0]       b;
    logic [RF_AW-1:0]       c;
    logic [RF_AW-1:0]       d;
    logic                   wr;
    logic                   ps;
    logic                   rmode;
    logic [SRAM_AW-1:0]     w_addr;
    logic                   w_lane;
    logic [2:0]             s_idx;
    logic                   s_lane;
  } elem_data_t;

  typedef struct packed {
    logic [LANES-1:0][2:0] bc;
    logic [LANES-1:0][4:0] sx;
  } elem_bcast_t;

  typedef struct packed {
    logic [1:0] piv;
    logic [2:0] red_w_mem;
    logic       red_s_en;
    logic [2:0] piv_w_mem;
    logic       piv_s_en;
  } late_ctl_t;

  typedef struct packed {
    logic [SRAM_AW-1:0] w_addr;
    logic               w_lane;
    logic [2:0]         s_idx;
    logic               s_lane;
  } late_data_t;

  typedef struct packed {
    logic [2:0] w_mem;
    logic       s_en;
    logic       pending;
  } pivot_ctl_t;

  typedef struct packed {
    logic [SRAM_AW-1:0] w_addr;
    logic [2:0]         s_idx;
  } pivot_data_t;

  typedef enum logic [1:0] {
    SEQ_IDLE  = 2'd0,
    SEQ_RUN   = 2'd1,
    SEQ_DRAIN = 2'd2
  } seq_state_e;

  // ---------------------------------------------------------------- address generators
  function automatic logic [3:0] count_last(
    input logic [1:0] sel,
    input logic [3:0] value,
    input logic [3:0] nx,
    input logic [2:0] nu
  );
    case (sel)
      CNT_NX:  return nx - 4'd1;
      CNT_NU:  return {1'b0, nu} - 4'd1;
      default: return value;
    endcase
  endfunction

  function automatic logic [RF_AW-1:0] rf_address(
    input rf_gen_t    gen,
    input logic [3:0] inner,
    input logic [3:0] outer
  );
    logic [RF_AW-1:0] inner_stride;
    logic [RF_AW-1:0] outer_stride;
    inner_stride = RF_AW'(gen.inner);
    outer_stride = RF_AW'(gen.outer);
    return gen.base + inner_stride * RF_AW'(inner) + outer_stride * RF_AW'(outer);
  endfunction

  function automatic logic [SRAM_AW-1:0] mem_address(
    input mem_gen_t   gen,
    input logic [3:0] inner,
    input logic [3:0] outer,
    input logic [3:0] stage
  );
    logic [SRAM_AW-1:0] inner_stride;
    logic [SRAM_AW-1:0] outer_stride;
    inner_stride = SRAM_AW'(gen.inner);
    outer_stride = SRAM_AW'(gen.outer);
    return gen.base + inner_stride * SRAM_AW'(inner) + outer_stride * SRAM_AW'(outer)
         + SRAM_AW'(gen.stage) * SRAM_AW'(stage);
  endfunction

  function automatic logic row_select(
    input logic [1:0] rows,
    input int         tile,
    input int         lane,
    input logic [3:0] nx,
    input logic [2:0] nu
  );
    case (rows)
      ROWS_ALL:   return 1'b1;
      ROWS_STATE: return (lane * TILES + tile) < int'(nx);
      ROWS_INPUT: return lane == 0 && tile < int'(nu);
      default:    return 1'b0;
    endcase
  endfunction

  function automatic logic tile_select(
    input logic [1:0] tiles,
    input int         tile,
    input logic [3:0] inner,
    input logic [3:0] outer,
    input logic [3:0] stage
  );
    case (tiles)
      TILES_ALL:   return 1'b1;
      TILES_INNER: return int'(inner) == tile;
      TILES_OUTER: return int'(outer) == tile;
      default:     return int'(stage[1:0]) == tile;
    endcase
  endfunction

  // ---------------------------------------------------------------- state
  seq_state_e          state;
  logic [4:0]          drain_q;
  logic                done_q;

  logic [3:0]          nx_q;
  logic [2:0]          nu_q;
  logic [3:0]          n_q;
  logic [7:0]          limit_q;

  logic                x_valid;
  logic [ROM_AW-1:0]   x_pc;
  logic [3:0]          x_inner;
  logic [3:0]          x_outer;
  logic [11:0]         x_wait;
  logic [3:0]          k_q;
  logic [7:0]          iter_q;
  logic                flag_q;

  logic                e_valid;
  logic                e_check;
  logic                e_halt;
  logic                e_itstart;
  logic                e_iter;
  logic [4:0]          e_check_x;
  logic [4:0]          e_check_y;
  logic [2:0]          e_ra_mem;
  logic [2:0]          e_rb_mem;
  logic [SRAM_AW-1:0]  e_ra_addr;
  logic [SRAM_AW-1:0]  e_rb_addr;
  elem_ctl_t           e_ctl;
  elem_data_t          e_data;
  elem_bcast_t         e_bcast;

  logic [2:0]          code_q;
  logic                converged_q;
  logic [31:0]         cycles_q;
  logic                iter_open_q;
  logic [31:0]         iter_span_q;
  logic [31:0]         iter_max_q;

  logic                config_clk;
  logic                counter_clk;
  logic                element_clk;
  logic                figure_clk;

  // ---------------------------------------------------------------- instruction decode
  logic [INSTR_W-1:0]  x_instr;
  logic [3:0]          x_opcode;
  vec_t                x_vec;
  ctl_t                x_ctl;
  logic                running;
  logic                active;
  logic                start_now;
  logic                x_go;
  logic                inner_last;
  logic                outer_last;
  logic                slot_last;
  logic                flag_now;
  logic                iter_more;
  logic                take;
  logic [ROM_AW-1:0]   next_pc;

  assign x_opcode  = x_instr[INSTR_W-1 -: 4];
  assign x_vec     = vec_t'(x_instr[PAYLOAD_W-1:0]);
  assign x_ctl     = ctl_t'(x_instr[PAYLOAD_W-1:0]);

  assign running   = state == SEQ_RUN;
  assign active    = state != SEQ_IDLE;
  assign start_now = state == SEQ_IDLE && start;

  assign inner_last = x_inner == count_last(x_vec.ni_sel, x_vec.ni, nx_q, nu_q);
  assign outer_last = x_outer == count_last(x_vec.no_sel, x_vec.no, nx_q, nu_q);

  always_comb begin
    case (x_opcode)
      OP_VEC:  slot_last = inner_last && outer_last;
      OP_WAIT: slot_last = x_wait == x_ctl.count;
      default: slot_last = 1'b1;
    endcase
  end

  // ---------------------------------------------------------------- branch
  // A CHECK in the slot just ahead sets the flag only at the end of this
  // cycle, so ITER takes the comparison directly to keep back-to-back
  // CHECK and ITER free of a bubble.
  assign flag_now  = (e_valid && e_check) ? check_less : flag_q;
  assign iter_more = ({1'b0, iter_q} + 9'd1) < {1'b0, limit_q};

  always_comb begin
    case (x_opcode)
      OP_JUMP:  take = 1'b1;
      OP_KLOOP: take = x_ctl.down ? (k_q != 4'd0) : (({1'b0, k_q} + 5'd1) < {1'b0, n_q});
      OP_ITER:  take = !flag_now && iter_more;
      default:  take = 1'b0;
    endcase
  end

  assign next_pc = take ? x_ctl.target : x_pc + ROM_AW'(1);

  // The program counter addresses the ROM directly, so the word in expansion
  // is read at the start of its cycle and no instruction register is kept.
  // A branch decided late in the cycle, such as ITER on a CHECK just ahead,
  // then ends at the counter instead of passing through the ROM.
  ipm_seq_rom u_rom (
    .addr       (x_pc),
    .instr      (x_instr),
    .const_idx  (4'd0),
    .const_word ()
  );

  // ---------------------------------------------------------------- error stop
  logic       piv_pending;
  logic       piv_fail;
  logic       unit_error;
  logic [2:0] unit_code;
  logic       stop_now;
  logic       end_now;

  assign piv_fail   = piv_pending && (piv_err_sqrt || piv_err_recip);
  assign unit_error = tile_error || red_error || piv_fail;

  // Errors of one cycle come from different elements; the oldest one wins.
  always_comb begin
    if (piv_pending && piv_err_sqrt) begin
      unit_code = ERR_SQRT;
    end else if (piv_pending && piv_err_recip) begin
      unit_code = ERR_RECIP;
    end else if (red_error) begin
      unit_code = ERR_RED;
    end else begin
      unit_code = ERR_TILE;
    end
  end

  // An error or abort seen in cycle c ends expansion after the slot of cycle
  // c, which completes with every element before it.
  assign stop_now = running && (unit_error || abort);
  assign end_now  = stop_now || (running && e_valid && e_halt);
  assign x_go     = x_valid && !stop_now;

  // ---------------------------------------------------------------- solve state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= SEQ_IDLE;
      drain_q <= '0;
      done_q  <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (state)
        SEQ_IDLE: begin
          if (start) begin
            state <= SEQ_RUN;
          end
        end
        SEQ_RUN: begin
          if (end_now) begin
            state   <= SEQ_DRAIN;
            drain_q <= 5'(DRAIN_CYCLES);
          end
        end
        default: begin
          drain_q <= drain_q - 5'd1;
          if (drain_q == 5'd1) begin
            state  <= SEQ_IDLE;
            done_q <= 1'b1;
          end
        end
      endcase
    end
  end

  ipm_clock_gate u_config_gate (
    .clk     (clk),
    .en      (start_now),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      nx_q    <= 4'd1;
      nu_q    <= 3'd1;
      n_q     <= 4'd1;
      limit_q <= 8'd1;
    end else begin
      nx_q    <= cfg_nx;
      nu_q    <= cfg_nu;
      n_q     <= cfg_n;
      limit_q <= cfg_iter_limit;
    end
  end

  // ---------------------------------------------------------------- fetch and counters
  // The instruction slot runs one cycle ahead of the expansion register.
  // KSET, KLOOP and ITER update k and the count at the end of that cycle, so
  // the next slot already sees the new values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else if (start_now) begin
      x_valid <= 1'b1;
    end else if (x_go && slot_last) begin
      x_valid <= x_opcode != OP_HALT;
    end else if (!x_go) begin
      x_valid <= 1'b0;
    end
  end

  ipm_clock_gate u_counter_gate (
    .clk     (clk),
    .en      (start_now || x_go),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      x_pc    <= '0;
      x_inner <= '0;
      x_outer <= '0;
      x_wait  <= '0;
      k_q     <= '0;
      iter_q  <= '0;
    end else if (start_now) begin
      x_pc    <= '0;
      x_inner <= '0;
      x_outer <= '0;
      x_wait  <= '0;
      k_q     <= '0;
      iter_q  <= '0;
    end else begin
      if (slot_last) begin
        x_pc    <= next_pc;
        x_inner <= '0;
        x_outer <= '0;
        x_wait  <= '0;
      end else if (x_opcode == OP_VEC) begin
        if (inner_last) begin
          x_inner <= '0;
          x_outer <= x_outer + 4'd1;
        end else begin
          x_inner <= x_inner + 4'd1;
        end
      end else begin
        x_wait <= x_wait + 12'd1;
      end

      case (x_opcode)
        OP_KSET: begin
          case (x_ctl.m)
            2'd0:    k_q <= '0;
            2'd1:    k_q <= n_q - 4'd1;
            2'd2:    k_q <= n_q;
            default: k_q <= '0;
          endcase
        end
        OP_KLOOP: begin
          if (take) begin
            k_q <= x_ctl.down ? k_q - 4'd1 : k_q + 4'd1;
          end
        end
        OP_ITER: begin
          iter_q <= iter_q + 8'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- element expansion
  elem_ctl_t          x_elem_ctl;
  elem_data_t         x_elem_data;
  elem_bcast_t        x_elem_bcast;
  logic               x_is_vec;

  assign x_is_vec = x_opcode == OP_VEC;

  always_comb begin
    x_elem_ctl  = '0;
    x_elem_data = '0;
    if (x_is_vec) begin
      x_elem_ctl.valid = 1'b1;
      for (int tile = 0; tile < TILES; tile++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          x_elem_ctl.en[tile][lane] = row_select(x_vec.rows, tile, lane, nx_q, nu_q)
                                   && tile_select(x_vec.tiles, tile, x_inner, x_outer, k_q);
        end
      end
      x_elem_ctl.piv = x_vec.piv;
      if (x_vec.w_src[1]) begin
        x_elem_ctl.piv_w_mem = x_vec.w_mem;
      end else begin
        x_elem_ctl.red_w_mem = x_vec.w_mem;
      end
      x_elem_ctl.piv_s_en = x_vec.s_en && x_vec.s_src[1];
      x_elem_ctl.red_s_en = x_vec.s_en && !x_vec.s_src[1];
    end

    x_elem_data.op    = x_vec.op;
    x_elem_data.neg   = x_vec.neg;
    x_elem_data.asel  = x_vec.asel;
    x_elem_data.bsel  = x_vec.bsel;
    x_elem_data.csel  = x_vec.csel;
    x_elem_data.a     = rf_address(x_vec.a, x_inner, x_outer);
    x_elem_data.b     = rf_address(x_vec.b, x_inner, x_outer);
    x_elem_data.c     = rf_address(x_vec.c, x_inner, x_outer);
    x_elem_data.d     = rf_address(x_vec.d, x_inner, x_outer);
    x_elem_data.wr    = x_vec.wr;
    x_elem_data.ps    = x_vec.ps;
    x_elem_data.rmode  = x_vec.rmode;
    x_elem_data.w_addr = mem_address(x_vec.w, x_inner, x_outer, k_q);
    x_elem_data.w_lane = x_vec.w_src[0];
    x_elem_data.s_idx  = x_vec.s_idx;
    x_elem_data.s_lane = x_vec.s_src[0];

    for (int lane = 0; lane < LANES; lane++) begin
      x_elem_bcast.bc[lane] = (lane == 0) ? x_vec.bc0 : x_vec.bc1;
      x_elem_bcast.sx[lane] = (lane == 0) ? x_vec.sx0 : x_vec.sx1;
    end
  end

  // ---------------------------------------------------------------- expansion register (E)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid   <= 1'b0;
      e_check   <= 1'b0;
      e_halt    <= 1'b0;
      e_itstart <= 1'b0;
      e_iter    <= 1'b0;
      e_ra_mem  <= MEM_NONE;
      e_rb_mem  <= MEM_NONE;
      e_ctl     <= '0;
    end else begin
      e_valid   <= x_go;
      e_check   <= x_go && x_opcode == OP_CHECK;
      e_halt    <= x_go && x_opcode == OP_HALT;
      e_itstart <= x_go && x_opcode == OP_ITSTART;
      e_iter    <= x_go && x_opcode == OP_ITER;
      e_ra_mem  <= (x_go && x_is_vec) ? x_vec.ra_mem : MEM_NONE;
      e_rb_mem  <= (x_go && x_is_vec) ? x_vec.rb_mem : MEM_NONE;
      e_ctl     <= x_go ? x_elem_ctl : '0;
    end
  end

  // The element data registers have no reset, so their gate stays shut in
  // reset and they hold through it.
  ipm_clock_gate u_element_gate (
    .clk     (clk),
    .en      (x_go),
    .scan_en (scan_en),
    .rst_n   (1'b1),
    .gclk    (element_clk)
  );

  always_ff @(posedge element_clk) begin
    e_check_x <= x_ctl.x;
    e_check_y <= x_ctl.y;
    e_ra_addr <= mem_address(x_vec.ra, x_inner, x_outer, k_q);
    e_rb_addr <= mem_address(x_vec.rb, x_inner, x_outer, k_q);
    e_data    <= x_elem_data;
    e_bcast   <= x_elem_bcast;
  end

  // ---------------------------------------------------------------- results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_q      <= ERR_NONE;
      converged_q <= 1'b0;
      flag_q      <= 1'b0;
    end else if (start_now) begin
      code_q      <= ERR_NONE;
      converged_q <= 1'b0;
      flag_q      <= 1'b0;
    end else begin
      // Errors of elements still in flight after HALT are kept as well.
      if (active && code_q == ERR_NONE) begin
        if (unit_error) begin
          code_q <= unit_code;
        end else if (stop_now) begin
          code_q <= ERR_ABORT;
        end
      end

      if (e_valid && e_check) begin
        flag_q <= check_less;
      end

      if (running && e_valid && e_halt) begin
        converged_q <= flag_q;
      end
    end
  end

  ipm_clock_gate u_figure_gate (
    .clk     (clk),
    .en      (start_now || e_valid),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (figure_clk)
  );

  always_ff @(posedge figure_clk) begin
    if (!rst_n) begin
      cycles_q    <= '0;
      iter_open_q <= 1'b0;
      iter_span_q <= '0;
      iter_max_q  <= '0;
    end else if (start_now) begin
      cycles_q    <= '0;
      iter_open_q <= 1'b0;
      iter_span_q <= '0;
      iter_max_q  <= '0;
    end else begin
      cycles_q <= cycles_q + 32'd1;
      if (e_itstart) begin
        iter_open_q <= 1'b1;
        iter_span_q <= 32'd1;
      end else begin
        iter_span_q <= iter_span_q + 32'd1;
      end
      if (e_iter && iter_open_q && (iter_span_q + 32'd1) > iter_max_q) begin
        iter_max_q <= iter_span_q + 32'd1;
      end
    end
  end

  assign solver_busy        = active;
  assign solver_done        = done_q;
  assign solver_code        = code_q;
  assign solver_converged   = converged_q && code_q == ERR_NONE;
  assign solver_iterations  = iter_q;
  assign solver_cycles      = cycles_q;
  assign solver_iter_cycles = iter_max_q;

  assign size_nx = nx_q;
  assign size_nu = nu_q;
  assign size_n  = n_q;

  // ---------------------------------------------------------------- reads and CHECK (E)
  assign rda_mem  = e_ra_mem;
  assign rda_addr = e_ra_addr;
  assign rdb_mem  = e_rb_mem;
  assign rdb_addr = e_rb_addr;
  assign check_x  = e_check_x;
  assign check_y  = e_check_y;

  ipm_seq_delay #(.WIDTH(6), .DEPTH(2), .RESET(1'b1)) u_read_select (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({e_ra_mem, e_rb_mem}),
    .q     ({rda_data_mem, rdb_data_mem})
  );

  // ---------------------------------------------------------------- broadcast select (T-1)
  elem_ctl_t   pre_ctl;
  elem_data_t  pre_data;
  elem_bcast_t pre_bcast;

  ipm_seq_delay #(.WIDTH($bits(elem_ctl_t)), .DEPTH(2), .RESET(1'b1)) u_pre_ctl (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (e_ctl),
    .q     (pre_ctl)
  );

  ipm_seq_delay #(.WIDTH($bits(elem_data_t)), .DEPTH(2)) u_pre_data (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (e_data),
    .q     (pre_data)
  );

  ipm_seq_delay #(.WIDTH($bits(elem_bcast_t)), .DEPTH(2)) u_pre_bcast (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (e_bcast),
    .q     (pre_bcast)
  );

  assign bc_sel     = pre_bcast.bc;
  assign scalar_sel = pre_bcast.sx;

  // ---------------------------------------------------------------- command launch (T)
  elem_ctl_t  t_ctl;
  elem_data_t t_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_ctl <= '0;
    end else begin
      t_ctl <= pre_ctl;
    end
  end

  always_ff @(posedge clk) begin
    t_data <= pre_data;
  end

  assign cmd.valid = t_ctl.valid;
  assign cmd.op    = t_data.op;
  assign cmd.neg   = t_data.neg;
  assign cmd.asel  = t_data.asel;
  assign cmd.bsel  = t_data.bsel;
  assign cmd.csel  = t_data.csel;
  assign cmd.a     = t_data.a;
  assign cmd.b     = t_data.b;
  assign cmd.c     = t_data.c;
  assign cmd.d     = t_data.d;
  assign cmd.wr    = t_data.wr;
  assign cmd.ps    = t_data.ps;
  assign cmd_en    = t_ctl.en;

  // ---------------------------------------------------------------- reduction mode (T+7)
  ipm_seq_delay #(.WIDTH(1), .DEPTH(7)) u_mode (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (t_data.rmode),
    .q     (red_mode)
  );

  // ---------------------------------------------------------------- reduction writes and pivot start (T+11)
  late_ctl_t   late_ctl_in;
  late_ctl_t   late_ctl;
  late_data_t  late_data;

  assign late_ctl_in = '{
    piv:       t_ctl.piv,
    red_w_mem: t_ctl.red_w_mem,
    red_s_en:  t_ctl.red_s_en,
    piv_w_mem: t_ctl.piv_w_mem,
    piv_s_en:  t_ctl.piv_s_en
  };

  ipm_seq_delay #(.WIDTH($bits(late_ctl_t)), .DEPTH(11), .RESET(1'b1)) u_late_ctl (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (late_ctl_in),
    .q     (late_ctl)
  );

  ipm_seq_delay #(.WIDTH($bits(late_data_t)), .DEPTH(11)) u_late_data (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({t_data.w_addr, t_data.w_lane, t_data.s_idx, t_data.s_lane}),
    .q     (late_data)
  );

  assign piv_op      = late_ctl.piv;
  assign wr_red_mem  = late_ctl.red_w_mem;
  assign wr_red_addr = late_data.w_addr;
  assign wr_red_lane = late_data.w_lane;
  assign sw_red_en   = late_ctl.red_s_en;
  assign sw_red_idx  = late_data.s_idx;
  assign sw_red_lane = late_data.s_lane;

  // ---------------------------------------------------------------- pivot writes and errors (T+27)
  pivot_ctl_t  pivot_ctl;
  pivot_data_t pivot_data;

  ipm_seq_delay #(.WIDTH($bits(pivot_ctl_t)), .DEPTH(PIVOT_CYCLES), .RESET(1'b1)) u_pivot_ctl (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({late_ctl.piv_w_mem, late_ctl.piv_s_en, late_ctl.piv != PIV_NONE}),
    .q     (pivot_ctl)
  );

  ipm_seq_delay #(.WIDTH($bits(pivot_data_t)), .DEPTH(PIVOT_CYCLES)) u_pivot_data (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({late_data.w_addr, late_data.s_idx}),
    .q     (pivot_data)
  );

  assign wr_piv_mem  = pivot_ctl.w_mem;
  assign wr_piv_addr = pivot_data.w_addr;
  assign sw_piv_en   = pivot_ctl.s_en;
  assign sw_piv_idx  = pivot_data.s_idx;
  assign piv_pending = pivot_ctl.pending;

  // ---------------------------------------------------------------- schedule checks
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (wr_red_mem != MEM_NONE && wr_red_mem == wr_piv_mem) begin
        $error("%m: reduction and pivot writes meet on port 0 of memory %0d", wr_red_mem);
      end
      if (rdb_mem != MEM_NONE && (rdb_mem == wr_red_mem || rdb_mem == wr_piv_mem)) begin
        $error("%m: read channel B and a write meet on port 0 of memory %0d", rdb_mem);
      end
      if (sw_red_en && sw_piv_en && sw_red_idx == sw_piv_idx) begin
        $error("%m: two writes to scalar register S%0d in one cycle", sw_red_idx);
      end
    end
  end
`endif

endmodule
