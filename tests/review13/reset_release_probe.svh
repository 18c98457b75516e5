// ============================================================================
// reset_release_probe.svh
// One reset pulsed in the first cycle after the other's release
// ============================================================================

// Included into a build copy of ipm_tb by run_reset_release_probe.sh, so it
// uses the bench's own tasks and checks.
task automatic review_reset_release_probe();
  string what;
  logic [31:0] status;

  read_case("reduction_overflow");
  for (int order = 0; order < 4; order++) begin
    // first reset, then the other one in its first cycle after the release
    if (order < 2) begin
      clk_reset_on();
      wait_clk(8);
      clk_reset_off();
      if (order == 0) begin
        what = "presetn for 4 ns in the first clk cycle after rst_n rises";
        @(posedge clk);
        #(2.0);
        presetn = 1'b0;
        #(4.0);
        presetn = 1'b1;
      end else begin
        what = "presetn over one pclk edge in the first pclk cycle after rst_n rises";
        @(posedge pclk);
        #(2.0);
        presetn = 1'b0;
        wait_pclk(1);
        #(2.0);
        presetn = 1'b1;
      end
    end else begin
      apb_reset_pulse(4);
      if (order == 2) begin
        what = "rst_n over two clk edges in the first clk cycle after presetn rises";
        @(posedge clk);
      end else begin
        what = "rst_n over two clk edges in the first pclk cycle after presetn rises";
        @(posedge pclk);
      end
      #(2.0);
      rst_n = 1'b0;
      wait_clk(2);
      #(2.0);
      rst_n = 1'b1;
    end

    // both domains out of reset, as the outcome table gives
    apb_reset_first_access(1'b1);
    poll_status(32'hFFFF_FFFF, 32'h0, 40, $sformatf("idle, %s", what), status);
    apb_expect(REG_SOLVE_CYCLES, 32'h0, $sformatf("SOLVE_CYCLES, %s", what));
    apb_expect(REG_ITER_CYCLES, 32'h0, $sformatf("ITER_CYCLES, %s", what));
    start_and_abort(what);
    $display("probe: %s: STATUS 0x%08h after START and ABORT", what, last_status);
  end
endtask
