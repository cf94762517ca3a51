module fpc_test_clock (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       test_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       top_clk,
  output logic       top_ring_clk,
  output logic [3:0] column_clk,
  output logic [3:0] column_ring_clk,
  output logic [2:0] lockup_clk,
  output logic       scan_enable
);

  logic       test_rst;
  logic [3:0] phase_q;
  logic [3:0] phase_enable_q;
  logic [3:0] test_ph;
  logic       shift_request;
  logic       shift_select_q;
  logic       gate_request_q;
  logic [3:0] column_test_clk;
  logic [2:0] lockup_window_q;

  // the divider runs in test mode only, so its reset is always synchronized
  fpc_rst_sync u_rst_sync (
    .clk       (test_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst       (test_rst)
  );

  // one-hot divider, all zero in reset so that phase 0 rises first
  always_ff @(posedge test_clk) begin
    if (test_rst) phase_q <= 4'd0;
    else phase_q <= {phase_q[2:0], ~|phase_q[2:0]};
  end

  // registered scan_en
  fpc_sync2 u_scan_en_sync (
    .clk (test_clk),
    .rst (test_rst),
    .d   (scan_en),
    .q   (shift_request)
  );

  // the request changes on the edge that ends phase 0 and every gate samples
  // it once a cycle, so each phase cycle is passed or blanked whole, and a
  // change of mode blanks one cycle and switches the selection in it
  always_ff @(posedge test_clk) begin
    if (test_rst) begin
      gate_request_q <= 1'b0;
    end else if (phase_q[0]) begin
      gate_request_q <= !gate_request_q || shift_request == shift_select_q;
    end
  end

  // a reset can arrive while a gated phase is high, so the selection resets
  // only on a reset edge with every phase low, which is the second one
  always_ff @(posedge test_clk) begin
    if (test_rst) begin
      if (phase_q == 4'd0) shift_select_q <= 1'b0;
    end else if (phase_q[0] && !gate_request_q) begin
      shift_select_q <= shift_request;
    end
  end

  // the partitions take the sequenced scan enable, so that no pulse of the
  // old clocking meets the new scan_en, and it is held at 0 in functional
  // mode, where test_clk may be stopped and the selection never reset
  assign scan_enable = test_mode & shift_select_q;

  // each gate enable moves only on the edge after which its phase stays low
  // for two more test_clk cycles
  for (genvar phase = 0; phase < 4; phase++) begin : g_phase_enable
    always_ff @(posedge test_clk) begin
      if (test_rst) phase_enable_q[phase] <= 1'b0;
      else if (phase_q[(phase + 1) % 4]) phase_enable_q[phase] <= gate_request_q;
    end
  end

  // phase gates, the generated clock points
  fpc_icg u_ph0_gate (
    .clk     (phase_q[0]),
    .en      (phase_enable_q[0]),
    .test_en (1'b0),
    .gclk    (test_ph[0])
  );

  fpc_icg u_ph1_gate (
    .clk     (phase_q[1]),
    .en      (phase_enable_q[1]),
    .test_en (1'b0),
    .gclk    (test_ph[1])
  );

  fpc_icg u_ph2_gate (
    .clk     (phase_q[2]),
    .en      (phase_enable_q[2]),
    .test_en (1'b0),
    .gclk    (test_ph[2])
  );

  fpc_icg u_ph3_gate (
    .clk     (phase_q[3]),
    .en      (phase_enable_q[3]),
    .test_en (1'b0),
    .gclk    (test_ph[3])
  );

  // column phase selection, own phase in shift and phase 0 in capture
  assign column_test_clk[0] = test_ph[0];

  fpc_clock_mux u_col1_select (
    .clk0    (test_ph[0]),
    .clk1    (test_ph[1]),
    .sel     (shift_select_q),
    .clk_out (column_test_clk[1])
  );

  fpc_clock_mux u_col2_select (
    .clk0    (test_ph[0]),
    .clk1    (test_ph[2]),
    .sel     (shift_select_q),
    .clk_out (column_test_clk[2])
  );

  fpc_clock_mux u_col3_select (
    .clk0    (test_ph[0]),
    .clk1    (test_ph[3]),
    .sel     (shift_select_q),
    .clk_out (column_test_clk[3])
  );

  // each lockup latch closes when phase k rises and opens when phase k+1
  // falls, because a latch on phase k alone would reopen on the very edge at
  // which column k+1 captures
  always_ff @(posedge test_clk) begin
    if (test_rst) lockup_window_q <= 3'd0;
    else lockup_window_q <= {phase_q[1] | phase_q[2], phase_q[0] | phase_q[1], phase_q[0] | ~|phase_q[2:0]};
  end

  fpc_icg u_lock0_gate (
    .clk     (lockup_window_q[0]),
    .en      (phase_enable_q[0]),
    .test_en (1'b0),
    .gclk    (lockup_clk[0])
  );

  fpc_icg u_lock1_gate (
    .clk     (lockup_window_q[1]),
    .en      (phase_enable_q[1]),
    .test_en (1'b0),
    .gclk    (lockup_clk[1])
  );

  fpc_icg u_lock2_gate (
    .clk     (lockup_window_q[2]),
    .en      (phase_enable_q[2]),
    .test_en (1'b0),
    .gclk    (lockup_clk[2])
  );

  // functional or test clock
  fpc_clock_mux u_top_clk_mux (
    .clk0    (clk),
    .clk1    (test_ph[0]),
    .sel     (test_mode),
    .clk_out (top_clk)
  );

  fpc_clock_mux u_top_ring_clk_mux (
    .clk0    (ring_clk),
    .clk1    (test_ph[0]),
    .sel     (test_mode),
    .clk_out (top_ring_clk)
  );

  fpc_clock_mux u_col0_clk_mux (
    .clk0    (clk),
    .clk1    (column_test_clk[0]),
    .sel     (test_mode),
    .clk_out (column_clk[0])
  );

  fpc_clock_mux u_col0_ring_clk_mux (
    .clk0    (ring_clk),
    .clk1    (column_test_clk[0]),
    .sel     (test_mode),
    .clk_out (column_ring_clk[0])
  );

  fpc_clock_mux u_col1_clk_mux (
    .clk0    (clk),
    .clk1    (column_test_clk[1]),
    .sel     (test_mode),
    .clk_out (column_clk[1])
  );

  fpc_clock_mux u_col1_ring_clk_mux (
    .clk0    (ring_clk),
    .clk1    (column_test_clk[1]),
    .sel     (test_mode),
    .clk_out (column_ring_clk[1])
  );

  fpc_clock_mux u_col2_clk_mux (
    .clk0    (clk),
    .clk1    (column_test_clk[2]),
    .sel     (test_mode),
    .clk_out (column_clk[2])
  );

  fpc_clock_mux u_col2_ring_clk_mux (
    .clk0    (ring_clk),
    .clk1    (column_test_clk[2]),
    .sel     (test_mode),
    .clk_out (column_ring_clk[2])
  );

  fpc_clock_mux u_col3_clk_mux (
    .clk0    (clk),
    .clk1    (column_test_clk[3]),
    .sel     (test_mode),
    .clk_out (column_clk[3])
  );

  fpc_clock_mux u_col3_ring_clk_mux (
    .clk0    (ring_clk),
    .clk1    (column_test_clk[3]),
    .sel     (test_mode),
    .clk_out (column_ring_clk[3])
  );

endmodule
