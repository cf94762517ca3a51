module fpc_ring_target (
  input  logic        clk,
  input  logic        rst,

  input  logic        xing_req,
  input  logic        xing_write,
  input  logic [5:0]  xing_addr,
  input  logic [31:0] xing_wdata,
  output logic        xing_ack,
  output logic [31:0] xing_rdata,
  output logic        xing_error,

  output logic        acc_valid,
  output logic        acc_write,
  output logic [5:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error
);

  logic       request_seen;
  logic [1:0] primed;
  logic       abort;
  logic       accept;

  fpc_sync2 u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (xing_req),
    .q   (request_seen)
  );

  assign accept = request_seen & !abort & !xing_ack & !acc_valid;

  // a request still high after a core reset may carry a write meant for the
  // configuration that the reset discarded, so it is answered without access
  always_ff @(posedge clk) begin
    if (rst) abort <= 1'b1;
    else if (primed[1] & !request_seen) abort <= 1'b0;
  end

  // the synchronizer reads low for two cycles after reset whatever the
  // request is, so the abort flag must not clear on those cycles
  always_ff @(posedge clk) begin
    if (rst) primed <= '0;
    else primed <= {primed[0], 1'b1};
  end

  // register access
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_valid <= 1'b0;
      acc_write <= 1'b0;
      acc_addr <= '0;
      acc_wdata <= '0;
    end else begin
      acc_valid <= accept;
      if (accept) begin
        acc_write <= xing_write;
        acc_addr <= xing_addr;
        acc_wdata <= xing_wdata;
      end
    end
  end

  // answer
  always_ff @(posedge clk) begin
    if (rst) xing_ack <= 1'b0;
    else if (!request_seen) xing_ack <= 1'b0;
    else if (acc_valid | abort) xing_ack <= 1'b1;
  end

  // the result has no reset, because the ring side can still take it on its
  // delayed copy of an acknowledge that a core reset has just dropped; it is
  // loaded where the access is performed and where an aborted request is
  // answered, neither of which can happen while that copy is high
  always_ff @(posedge clk) begin
    if (acc_valid) begin
      xing_rdata <= acc_rdata;
      xing_error <= acc_error;
    end else if (!rst & abort & request_seen & !xing_ack) begin
      xing_rdata <= '0;
      xing_error <= 1'b1;
    end
  end

endmodule
