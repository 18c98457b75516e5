// ============================================================================
// ipm_handshake_dst.sv
// Receiving half of a four-phase crossing
// ============================================================================

module ipm_handshake_dst #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             req,
  input  logic [WIDTH-1:0] data,
  output logic             ack,

  input  logic             release_ack,
  input  logic             clear,
  output logic             take,
  output logic [WIDTH-1:0] word
);

  logic req_sync;
  logic taken;
  logic word_clk;

  ipm_sync #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign take = req_sync & ~taken;

  // ---------------------------------------------------------------- acknowledge
  // The acknowledge waits for release_ack after the word is taken, so the
  // owner can finish the work that the word caused before the sender may
  // count it as done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      ack   <= 1'b0;
    end else begin
      taken <= req_sync;
      ack   <= req_sync & taken & (ack | release_ack);
    end
  end

  // ---------------------------------------------------------------- capture
  ipm_clock_gate u_word_gate (
    .clk     (clk),
    .en      (take || clear),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n)
      word <= '0;
    else if (take)
      word <= data;
    else
      word <= '0;
  end

endmodule
