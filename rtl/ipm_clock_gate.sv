// ============================================================================
// ipm_clock_gate.sv
// Integrated clock gate on the library cell
// ============================================================================

module ipm_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  input  logic rst_n,
  output logic gclk
);

  // The gate is held open in reset so that every flop behind it sees the
  // clock while the synchronous resets settle.
  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .CLK  (clk),
    .GATE (en | ~rst_n),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
