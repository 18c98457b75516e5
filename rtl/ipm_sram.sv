// ============================================================================
// ipm_sram.sv
// 512 x 32 dual-port SRAM macro with read capture
// ============================================================================

module ipm_sram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic        p0_active;
  logic        p1_active;
  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        p0_read_q;
  logic        p1_read_q;
  logic        p0_capture_clk;
  logic        p1_capture_clk;

  assign p0_active = p0_en & ~test_mode;
  assign p1_active = p1_en & ~test_mode;

  // ---------------------------------------------------------------- macro
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_active),
    .web0   (~p0_we),
    .wmask0 (4'hF),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (~p1_active),
    .addr1  (p1_addr),
    .dout1  (dout1)
  );

  // ---------------------------------------------------------------- read capture
  // The macro drives its outputs only from the falling edge after the
  // address edge up to the next rising edge, so the data is taken at that
  // rising edge and held here until the next read on the port.
  always_ff @(posedge clk) begin
    p0_read_q <= p0_active & ~p0_we;
    p1_read_q <= p1_active;
  end

  // The capture registers have no reset, so their gates stay shut in reset
  // and the last read word is kept through it.
  ipm_clock_gate u_p0_gate (
    .clk     (clk),
    .en      (p0_read_q),
    .scan_en (scan_en),
    .rst_n   (1'b1),
    .gclk    (p0_capture_clk)
  );

  ipm_clock_gate u_p1_gate (
    .clk     (clk),
    .en      (p1_read_q),
    .scan_en (scan_en),
    .rst_n   (1'b1),
    .gclk    (p1_capture_clk)
  );

  always_ff @(posedge p0_capture_clk) p0_rdata <= dout0;

  always_ff @(posedge p1_capture_clk) p1_rdata <= dout1;

endmodule
