// ============================================================================
// ipm_regfile.sv
// Lane register file, three reads and one write
// ============================================================================

module ipm_regfile
  import ipm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             write_en,
  input  logic [RF_AW-1:0] write_addr,
  input  logic [31:0]      write_data,

  input  logic [RF_AW-1:0] read_addr_a,
  input  logic [RF_AW-1:0] read_addr_b,
  input  logic [RF_AW-1:0] read_addr_c,
  output logic [31:0]      read_data_a,
  output logic [31:0]      read_data_b,
  output logic [31:0]      read_data_c
);

  logic [31:0] words [RF_WORDS];

  // ---------------------------------------------------------------- storage
  // Each word has its own clock gate, enabled by its write decode, so the
  // word flops load unconditionally and need no hold multiplexer.
  for (genvar w = 0; w < RF_WORDS; w++) begin : g_word
    logic        word_clk;
    logic [31:0] value;

    ipm_clock_gate u_gate (
      .clk     (clk),
      .en      (write_en && write_addr == RF_AW'(w)),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) value <= write_data;

    assign words[w] = value;
  end

  // ---------------------------------------------------------------- read ports
  // The ports are built as trees of library four-input multiplexers,
  // because an indexed read synthesizes to a decoded AND-OR tree with far
  // more cells.
  logic [RF_AW-1:0] read_addr [3];
  logic [31:0]      read_data [3];

  assign read_addr[0] = read_addr_a;
  assign read_addr[1] = read_addr_b;
  assign read_addr[2] = read_addr_c;

  for (genvar port = 0; port < 3; port++) begin : g_read
    logic [15:0][31:0] level1;
    logic [3:0][31:0]  level2;

    for (genvar i = 0; i < 32; i++) begin : g_bit
      for (genvar q = 0; q < 16; q++) begin : g_level1
        sky130_fd_sc_hd__mux4_1 u_mux (
          .A0 (words[4*q][i]),
          .A1 (words[4*q+1][i]),
          .A2 (words[4*q+2][i]),
          .A3 (words[4*q+3][i]),
          .S0 (read_addr[port][0]),
          .S1 (read_addr[port][1]),
          .X  (level1[q][i])
        );
      end

      for (genvar q = 0; q < 4; q++) begin : g_level2
        sky130_fd_sc_hd__mux4_1 u_mux (
          .A0 (level1[4*q][i]),
          .A1 (level1[4*q+1][i]),
          .A2 (level1[4*q+2][i]),
          .A3 (level1[4*q+3][i]),
          .S0 (read_addr[port][2]),
          .S1 (read_addr[port][3]),
          .X  (level2[q][i])
        );
      end

      sky130_fd_sc_hd__mux4_1 u_level3 (
        .A0 (level2[0][i]),
        .A1 (level2[1][i]),
        .A2 (level2[2][i]),
        .A3 (level2[3][i]),
        .S0 (read_addr[port][4]),
        .S1 (read_addr[port][5]),
        .X  (read_data[port][i])
      );
    end
  end

  assign read_data_a = read_data[0];
  assign read_data_b = read_data[1];
  assign read_data_c = read_data[2];

endmodule
