// ============================================================================
// ipm_fp_lzc.sv
// Leading-zero counter, binary tree
// ============================================================================

module ipm_fp_lzc #(
  parameter  int WIDTH  = 76,
  localparam int LEVELS = $clog2(WIDTH),
  localparam int PADDED = 1 << LEVELS
) (
  input  logic [WIDTH-1:0]  value,
  output logic [LEVELS-1:0] count,
  output logic              zero
);

  logic [PADDED-1:0] padded;
  logic              found    [LEVELS+1][PADDED];
  logic [LEVELS-1:0] position [LEVELS+1][PADDED];

  assign padded = PADDED'(value) << (PADDED - WIDTH);

  always_comb begin
    for (int i = 0; i < PADDED; i++) begin
      found[0][i]    = padded[i];
      position[0][i] = '0;
    end

    // upper half of a group wins, the lower half adds its offset
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < PADDED; i++) begin
        if (i < (PADDED >> level)) begin
          found[level][i] = found[level-1][2*i+1] | found[level-1][2*i];
          if (found[level-1][2*i+1]) begin
            position[level][i] = position[level-1][2*i+1];
          end else begin
            position[level][i] = position[level-1][2*i] | LEVELS'(1 << (level - 1));
          end
        end else begin
          found[level][i]    = 1'b0;
          position[level][i] = '0;
        end
      end
    end
  end

  assign count = position[LEVELS][0];
  assign zero  = !found[LEVELS][0];

endmodule
