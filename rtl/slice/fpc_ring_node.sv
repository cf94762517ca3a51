module fpc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        test_mode,
  input  logic [3:0]  node_id,
  input  logic        core_rst,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [3:0]  ring_in_node,
  input  logic [5:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_done,
  input  logic        ring_in_error,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [3:0]  ring_out_node,
  output logic [5:0]  ring_out_addr,
  output logic [31:0] ring_out_data,
  output logic        ring_out_done,
  output logic        ring_out_error,

  output logic        xing_req,
  output logic        xing_write,
  output logic [5:0]  xing_addr,
  output logic [31:0] xing_wdata,
  input  logic        xing_ack,
  input  logic [31:0] xing_rdata,
  input  logic        xing_error
);

  localparam logic [5:0] RESET_SEEN_ADDR = 6'h0a;

  logic core_in_reset;
  logic ack_seen;
  logic holding;
  logic reset_seen;
  logic for_node;
  logic local_access;
  logic fail_now;
  logic start;
  logic finish;

  // crossing from the core domain
  fpc_sync2 u_core_rst_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  fpc_sync2 u_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (xing_ack),
    .q   (ack_seen)
  );

  // packet decode
  assign for_node = ring_in_valid & !ring_in_done & (ring_in_node == node_id) & !holding;
  assign local_access = for_node & (ring_in_addr == RESET_SEEN_ADDR);
  assign fail_now = for_node & !local_access & core_in_reset;
  assign start = for_node & !local_access & !core_in_reset;
  assign finish = holding & xing_req & ack_seen;

  // packet register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_node <= '0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
      ring_out_done <= 1'b0;
      ring_out_error <= 1'b0;
    end else if (holding) begin
      ring_out_valid <= finish;
      if (finish) begin
        ring_out_error <= xing_error;
        if (!ring_out_write) ring_out_data <= xing_rdata;
      end
    end else begin
      ring_out_valid <= ring_in_valid & !start;
      ring_out_write <= ring_in_write;
      ring_out_node <= ring_in_node;
      ring_out_addr <= ring_in_addr;
      ring_out_done <= ring_in_done | for_node;
      ring_out_error <= ring_in_error | fail_now;
      if (local_access & !ring_in_write) ring_out_data <= {31'b0, reset_seen};
      else ring_out_data <= ring_in_data;
    end
  end

  // handshake
  always_ff @(posedge ring_clk) begin
    if (ring_rst) holding <= 1'b0;
    else if (start) holding <= 1'b1;
    else if (finish) holding <= 1'b0;
  end

  // the request rises only once the previous acknowledge is seen low, so a
  // late acknowledge of an earlier access is never taken for this one
  always_ff @(posedge ring_clk) begin
    if (ring_rst) xing_req <= 1'b0;
    else if (finish) xing_req <= 1'b0;
    else if ((start | holding) & !ack_seen) xing_req <= 1'b1;
  end

  assign xing_write = ring_out_write;
  assign xing_addr = ring_out_addr;
  assign xing_wdata = ring_out_data;

  // the core side must hold its result for as long as this side can take it,
  // through a core reset too; the check is on every change of the result, since
  // it comes from the other clock domain
  always @(xing_rdata or xing_error) begin
    if (!ring_rst && !test_mode) begin
      assert (!ack_seen);
    end
  end

  // reset record
  always_ff @(posedge ring_clk) begin
    if (ring_rst) reset_seen <= 1'b1;
    else if (core_in_reset) reset_seen <= 1'b1;
    else if (local_access & ring_in_write & ring_in_data[0]) reset_seen <= 1'b0;
  end

endmodule
