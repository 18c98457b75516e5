// ============================================================================
// ipm_host_stream.sv
// Solution stream from the itr0 iterate memory
// ============================================================================

module ipm_host_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        go,
  input  logic [3:0]  cfg_nx,
  input  logic [2:0]  cfg_nu,
  input  logic [3:0]  cfg_n,
  input  logic [31:0] status_beat,
  output logic        finish,

  // itr0 port 1
  output logic        host_re,
  output logic [8:0]  host_raddr,
  input  logic [31:0] host_rdata,

  // solution stream
  output logic        sol_valid,
  input  logic        sol_ready,
  output logic [63:0] sol_data
);

  typedef enum logic [1:0] {
    GEN_IDLE   = 2'd0,
    GEN_INPUT  = 2'd1,
    GEN_STATE  = 2'd2,
    GEN_STATUS = 2'd3
  } gen_phase_e;

  localparam logic [3:0] KIND_INPUT  = 4'd2;
  localparam logic [3:0] KIND_STATE  = 4'd3;
  localparam logic [3:0] KIND_STATUS = 4'd15;

  gen_phase_e phase;
  logic [3:0] stage;
  logic [2:0] element;
  logic [8:0] address;
  logic       last_element;
  logic       last_stage;

  logic       read_p1;
  logic       read_p2;
  logic       held;
  logic       data_ready;
  logic       out_free;
  logic       move;
  logic       issue;
  logic       load_status;
  logic       out_status;

  logic        read_state;
  logic [3:0]  read_stage;
  logic [2:0]  read_element;
  logic        out_state;
  logic [3:0]  out_stage;
  logic [2:0]  out_element;
  logic [31:0] out_value;
  logic [3:0]  out_kind;
  logic        order_clk;
  logic        read_clk;
  logic        beat_clk;

  // ---------------------------------------------------------------- word address
  // u(k)[j] is word 12k+8+j and x(k)[i] is word 12k+i of itr0.
  assign address = {2'd0, stage, 3'd0}
                 + {3'd0, stage, 2'd0}
                 + {5'd0, phase == GEN_INPUT, 3'd0}
                 + {6'd0, element};

  assign last_element = (phase == GEN_INPUT) ? (element == cfg_nu - 3'd1)
                                             : ({1'b0, element} == cfg_nx - 4'd1);
  assign last_stage   = (phase == GEN_INPUT) ? (stage == cfg_n - 4'd1)
                                             : (stage == cfg_n);

  // ---------------------------------------------------------------- read pacing
  // Only one read is out at a time. The wrapper holds its read data until
  // the next read, so the data can wait there while the output is stalled.
  // A new read goes out only when that data is certain to move on at this
  // edge, because its successor overwrites it one cycle later.
  assign data_ready  = read_p2 | held;
  assign out_free    = ~sol_valid | sol_ready;
  assign move        = data_ready & out_free;
  assign issue       = ((phase == GEN_INPUT) || (phase == GEN_STATE))
                     & ~host_re & ~read_p1 & (~data_ready | ~sol_valid);
  assign load_status = (phase == GEN_STATUS)
                     & ~host_re & ~read_p1 & ~data_ready & out_free;

  // ---------------------------------------------------------------- element order
  ipm_clock_gate u_order_gate (
    .clk     (clk),
    .en      (go || issue || load_status),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (order_clk)
  );

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase   <= GEN_IDLE;
      stage   <= '0;
      element <= '0;
    end else if (go) begin
      phase   <= GEN_INPUT;
      stage   <= '0;
      element <= '0;
    end else if (issue) begin
      if (!last_element) begin
        element <= element + 3'd1;
      end else begin
        element <= '0;
        if (!last_stage) begin
          stage <= stage + 4'd1;
        end else if (phase == GEN_INPUT) begin
          phase <= GEN_STATE;
          stage <= 4'd1;
        end else begin
          phase <= GEN_STATUS;
        end
      end
    end else begin
      phase <= GEN_IDLE;
    end
  end

  // ---------------------------------------------------------------- reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_re <= 1'b0;
      read_p1 <= 1'b0;
      read_p2 <= 1'b0;
      held    <= 1'b0;
    end else begin
      host_re <= issue;
      read_p1 <= host_re;
      read_p2 <= read_p1;
      held    <= data_ready & ~move;
    end
  end

  ipm_clock_gate u_read_gate (
    .clk     (clk),
    .en      (issue),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_raddr   <= '0;
      read_state   <= 1'b0;
      read_stage   <= '0;
      read_element <= '0;
    end else begin
      host_raddr   <= address;
      read_state   <= (phase == GEN_STATE);
      read_stage   <= stage;
      read_element <= element;
    end
  end

  // ---------------------------------------------------------------- output beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sol_valid  <= 1'b0;
      out_status <= 1'b0;
    end else if (move) begin
      sol_valid  <= 1'b1;
      out_status <= 1'b0;
    end else if (load_status) begin
      sol_valid  <= 1'b1;
      out_status <= 1'b1;
    end else if (sol_ready) begin
      sol_valid  <= 1'b0;
      out_status <= 1'b0;
    end
  end

  ipm_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (move || load_status),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_state   <= 1'b0;
      out_stage   <= '0;
      out_element <= '0;
      out_value   <= '0;
    end else if (move) begin
      out_state   <= read_state;
      out_stage   <= read_stage;
      out_element <= read_element;
      out_value   <= host_rdata;
    end else begin
      out_stage   <= '0;
      out_element <= '0;
      out_value   <= status_beat;
    end
  end

  always_comb begin
    if (out_status)
      out_kind = KIND_STATUS;
    else if (out_state)
      out_kind = KIND_STATE;
    else
      out_kind = KIND_INPUT;
  end

  assign sol_data = {out_kind, 8'd0, out_stage, 5'd0, out_element, 8'd0, out_value};

  assign finish = sol_valid & sol_ready & out_status;

endmodule
