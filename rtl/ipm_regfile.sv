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
  // Each port is a tree of four-input multiplexers on two address bits a
  // level. Library mux4 cells instantiated here gave 22% fewer cells but 19%
  // more area, and made the simulator's build of the top fifteen times
  // slower.
  logic [RF_AW-1:0] read_addr [3];
  logic [31:0]      read_data [3];

  assign read_addr[0] = read_addr_a;
  assign read_addr[1] = read_addr_b;
  assign read_addr[2] = read_addr_c;

  for (genvar port = 0; port < 3; port++) begin : g_read
    logic [15:0][31:0] level1;
    logic [3:0][31:0]  level2;

    for (genvar q = 0; q < 16; q++) begin : g_level1
      always_comb begin
        case (read_addr[port][1:0])
          2'd0:    level1[q] = words[4*q];
          2'd1:    level1[q] = words[4*q+1];
          2'd2:    level1[q] = words[4*q+2];
          default: level1[q] = words[4*q+3];
        endcase
      end
    end

    for (genvar q = 0; q < 4; q++) begin : g_level2
      always_comb begin
        case (read_addr[port][3:2])
          2'd0:    level2[q] = level1[4*q];
          2'd1:    level2[q] = level1[4*q+1];
          2'd2:    level2[q] = level1[4*q+2];
          default: level2[q] = level1[4*q+3];
        endcase
      end
    end

    always_comb begin
      case (read_addr[port][5:4])
        2'd0:    read_data[port] = level2[0];
        2'd1:    read_data[port] = level2[1];
        2'd2:    read_data[port] = level2[2];
        default: read_data[port] = level2[3];
      endcase
    end
  end

  assign read_data_a = read_data[0];
  assign read_data_b = read_data[1];
  assign read_data_c = read_data[2];

endmodule
