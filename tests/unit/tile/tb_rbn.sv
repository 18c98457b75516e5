// ============================================================================
// tb_rbn.sv
// Directed unit testbench for ipm_rbn
// ============================================================================

module tb;
  import ipm_pkg::*;

  logic                             clk = 1'b0;
  logic                             rst_n = 1'b0;
  logic                             scan_en = 1'b0;
  logic [TILES-1:0]                 ps_valid = '0;
  logic [TILES-1:0][LANES*32-1:0]   ps_data = '0;
  logic [TILES-1:0][LANES-1:0]      ps_error = '0;
  logic                             red_mode = 1'b0;
  logic [LANES-1:0][31:0]           red_result;
  logic                             red_error;
  logic                             tile_error;
  logic [LANES-1:0][2:0]            bc_sel = '0;
  logic [31:0]                      read_a_data = 32'h1111_1111;
  logic [31:0]                      read_b_data = 32'h2222_2222;
  logic [31:0]                      pivot_result = 32'h3333_3333;
  logic [LANES-1:0][31:0]           scalar_word = '{32'h5555_5555, 32'h4444_4444};
  logic [LANES*32-1:0]              bc_data;
  int                               cycle = 0;
  int                               checks = 0;
  int                               failures = 0;

  ipm_rbn dut (.*);

  always #6 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      failures++;
      $error("cycle %0d: %s is %h, expected %h", cycle, name, got, want);
    end
  endtask

  // Partial sums of all four tiles in the current cycle (T+7)
  task automatic sums(input logic mode, input logic [31:0] lane0 [TILES],
                      input logic [31:0] lane1 [TILES], input logic [TILES-1:0][LANES-1:0] error = '0);
    @(negedge clk);
    red_mode = mode;
    ps_valid = '1;
    ps_error = error;
    for (int t = 0; t < TILES; t++) ps_data[t] = {lane1[t], lane0[t]};
  endtask

  task automatic quiet(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      ps_valid = '0;
      ps_error = '0;
      ps_data = {TILES{64'hFFFF_FFFF_FFFF_FFFF}};
    end
  endtask

  initial begin
    quiet(4);
    rst_n = 1'b1;
    quiet(4);

    // SUM: result four cycles after the partial sums, tile error after one
    sums(1'b0, '{32'h3F80_0000, 32'h4000_0000, 32'h4040_0000, 32'h4080_0000},
               '{32'h3F00_0000, 32'hBF00_0000, 32'h4000_0000, 32'h8000_0000}, '{2'b00, 2'b10, 2'b00, 2'b00});
    quiet(1);
    check("tile_error", 32'(tile_error), 32'd1);
    quiet(1);
    check("tile_error clear", 32'(tile_error), 32'd0);
    quiet(2);
    check("lane 0 sum", red_result[0], 32'h4120_0000);
    check("lane 1 sum", red_result[1], 32'h4000_0000);
    check("red_error sum", 32'(red_error), 32'd0);

    // MIN, infinities accepted
    sums(1'b1, '{32'h4040_0000, 32'hBF80_0000, 32'h4000_0000, 32'h40A0_0000},
               '{32'h7F80_0000, 32'h7F80_0000, 32'h7F80_0000, 32'h7F80_0000});
    quiet(4);
    check("lane 0 min", red_result[0], 32'hBF80_0000);
    check("lane 1 min", red_result[1], 32'h7F80_0000);
    check("red_error min", 32'(red_error), 32'd0);

    // SUM of an infinity and MIN of a NaN both raise the error
    sums(1'b0, '{32'h3F80_0000, 32'h7F80_0000, 32'h0, 32'h0}, '{32'h0, 32'h0, 32'h0, 32'h0});
    sums(1'b1, '{32'h3F80_0000, 32'h3F80_0000, 32'h3F80_0000, 32'h3F80_0000},
               '{32'h0, 32'h7FC0_0000, 32'h0, 32'h0});
    sums(1'b1, '{32'h3F80_0000, 32'h7F80_0000, 32'h3F80_0000, 32'h3F80_0000},
               '{32'h0, 32'h0, 32'h0, 32'h0});
    quiet(2);
    check("red_error sum inf", 32'(red_error), 32'd1);
    quiet(1);
    check("red_error min nan", 32'(red_error), 32'd1);
    quiet(1);
    check("red_error min inf", 32'(red_error), 32'd0);

    // nothing valid, no error even on NaN data
    quiet(6);
    check("red_error idle", 32'(red_error), 32'd0);
    check("tile_error idle", 32'(tile_error), 32'd0);

    // broadcast sources, reduction results as held in the cycle before
    sums(1'b0, '{32'h3F80_0000, 32'h3F80_0000, 32'h3F80_0000, 32'h3F80_0000},
               '{32'h4000_0000, 32'h4000_0000, 32'h4000_0000, 32'h4000_0000});
    quiet(3);
    @(negedge clk);
    bc_sel[0] = BC_RED1;
    bc_sel[1] = BC_RED0;
    @(negedge clk);
    check("bc lane 0 reduction lane 1", bc_data[31:0], 32'h4100_0000);
    check("bc lane 1 reduction lane 0", bc_data[63:32], 32'h4080_0000);
    for (int code = 0; code < 8; code++) begin
      logic [31:0] want [LANES];
      @(negedge clk);
      bc_sel[0] = 3'(code);
      bc_sel[1] = 3'(7 - code);
      for (int l = 0; l < LANES; l++) begin
        case (bc_sel[l])
          BC_NEG_ZERO: want[l] = 32'h8000_0000;
          BC_READ_A:   want[l] = read_a_data;
          BC_READ_B:   want[l] = read_b_data;
          BC_PIVOT:    want[l] = pivot_result;
          BC_SCALAR:   want[l] = scalar_word[l];
          BC_POS_ZERO: want[l] = 32'h0000_0000;
          default:     want[l] = red_result[bc_sel[l] - 1];
        endcase
      end
      @(negedge clk);
      for (int l = 0; l < LANES; l++)
        check($sformatf("bc lane %0d code %0d", l, l == 0 ? code : 7 - code), bc_data[32*l +: 32], want[l]);
    end

    if (failures == 0 && checks > 0)
      $display("tb_rbn: %0d checks, 0 failures", checks);
    else
      $error("tb_rbn: %0d checks, %0d failures", checks, failures);
    $finish;
  end

endmodule
