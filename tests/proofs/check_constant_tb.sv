// ============================================================================
// check_constant_tb.sv
// Constant words that the program's CHECKs compare
// ============================================================================

// STUCK_BIT names the bit of the step unit's x constant that is held at 1.
`ifndef STUCK_BIT
`define STUCK_BIT 25
`endif

module check_constant_tb;

  import ipm_pkg::*;

  logic [8:0]         addr;
  logic [INSTR_W-1:0] instr;
  logic [3:0]         const_idx;
  logic [31:0]        const_word;

  ipm_seq_rom u_rom (
    .addr       (addr),
    .instr      (instr),
    .const_idx  (const_idx),
    .const_word (const_word)
  );

  // ---------------------------------------------------------------- constants
  // The x operand of a CHECK is the constant at x[3:0] while x[4] is clear,
  // else a scalar, TOL or a size word. The stuck bit changes the operand
  // only where that constant has the bit clear.
  logic [15:0] changed;
  logic [3:0]  opcode;
  ctl_t        ctl;
  int          checks;
  int          failures;

  initial begin
    for (int index = 0; index < 16; index++) begin
      const_idx = 4'(index);
      #1;
      changed[index] = const_word[`STUCK_BIT] == 1'b0;
    end
    $display("constants changed by bit %0d held at 1: 0x%04h", `STUCK_BIT, changed);

    // ---------------------------------------------------------------- program
    checks   = 0;
    failures = 0;
    for (int index = 0; index < (1 << ROM_AW); index++) begin
      addr = 9'(index);
      #1;
      if ($isunknown(instr)) begin
        $display("PROOF FAIL: address %0d of the program table is unknown", index);
        failures++;
      end
      opcode = instr[INSTR_W-1 -: 4];
      ctl    = ctl_t'(instr[PAYLOAD_W-1:0]);
      if (opcode == OP_CHECK) begin
        checks++;
        $display("CHECK at %0d: x 0x%02h, y 0x%02h", index, ctl.x, ctl.y);
        if (!ctl.x[4] && changed[ctl.x[3:0]]) begin
          $display("PROOF FAIL: the CHECK at %0d compares constant %0d, which bit %0d changes",
                   index, ctl.x[3:0], `STUCK_BIT);
          failures++;
        end
      end
    end

    if (checks == 0) begin
      $display("PROOF FAIL: the program table holds no CHECK");
      failures++;
    end
    if (failures != 0) $fatal(1);
    $display("PROOF PASS: %0d CHECKs, none compares a constant that bit %0d changes", checks, `STUCK_BIT);
    $finish;
  end

endmodule
