// ============================================================================
// ipm_handshake_src.sv
// Sending half of a four-phase crossing
// ============================================================================

module ipm_handshake_src #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             send,
  input  logic [WIDTH-1:0] send_data,
  output logic             pending,
  output logic             acked,

  output logic             req,
  output logic [WIDTH-1:0] data,
  input  logic             ack
);

  logic ack_sync;
  logic data_clk;

  ipm_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // ---------------------------------------------------------------- request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      req <= 1'b0;
    else if (send)
      req <= 1'b1;
    else if (ack_sync)
      req <= 1'b0;
  end

  // The held word has no reset. A reset in mid-handshake must not move it
  // while the other side may still be sampling it.
  // The data register has no reset, so its gate stays shut in reset and
  // the word is kept through it.
  ipm_clock_gate u_data_gate (
    .clk     (clk),
    .en      (send),
    .scan_en (scan_en),
    .rst_n   (1'b1),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) data <= send_data;

  assign pending = req | ack_sync;
  assign acked   = req & ack_sync;

  // ---------------------------------------------------------------- checks
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && send && pending)
      $error("%m: send while the previous word is still pending");
  end
`endif

endmodule
