// ============================================================================
// tile_done.sv
// Lane write-back only where the FMA's result is valid
// ============================================================================

module tile_done_proof
  import ipm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cmd_valid,
  input  logic [1:0]          cmd_op,
  input  logic                cmd_neg,
  input  logic                cmd_asel,
  input  logic                cmd_bsel,
  input  logic [1:0]          cmd_csel,
  input  logic [RF_AW-1:0]    cmd_a,
  input  logic [RF_AW-1:0]    cmd_b,
  input  logic [RF_AW-1:0]    cmd_c,
  input  logic [RF_AW-1:0]    cmd_d,
  input  logic                cmd_wr,
  input  logic                cmd_ps,
  input  logic [LANES-1:0]    cmd_en,
  input  logic [32*LANES-1:0] bc_data,
  output logic                differ
);

  logic                ps_valid;
  logic [32*LANES-1:0] ps_data;
  logic [LANES-1:0]    ps_error;
  wire                 scan_en   = 1'b0;
  wire                 test_mode = 1'b0;
  wire  [2:0]          scan_in   = '0;
  logic [2:0]          scan_out;

  ipm_tile u_tile (.*);

  // A lane takes the FMA's result and error into its partial sum and its
  // register file only with done, which must find valid_out set.
  assign differ = (u_tile.g_lane[0].u_lane.done && !u_tile.g_lane[0].u_lane.result_valid)
               || (u_tile.g_lane[1].u_lane.done && !u_tile.g_lane[1].u_lane.result_valid);

endmodule
