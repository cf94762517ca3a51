module fpc_column_hub #(
  parameter int STREAM_SOURCES = 3
) (
  input  logic                 clk,
  input  logic                 rst,

  // request bus from the west port
  input  logic [1:0]           bus_valid,
  input  logic                 bus_op,
  input  logic [92:0]          bus_fp,
  input  logic [9:0]           bus_tag,
  input  logic [39:0]          bus_addr,
  output logic [1:0]           bus_credit,

  // slice requests, row 0 north and row 1 south
  output logic [1:0]           req_valid,
  output logic                 req_op,
  output logic [92:0]          req_fp,
  output logic [9:0]           req_tag,
  output logic [39:0]          req_addr,
  input  logic [1:0]           req_credit,

  // slice responses
  input  logic [1:0]           rsp_valid,
  input  logic [1:0][9:0]      rsp_tag,
  input  logic [1:0][1:0]      rsp_status,
  input  logic [1:0][39:0]     rsp_addr,
  output logic [1:0]           rsp_credit,

  // column response bus to the west merge
  output logic                 column_valid,
  output logic [51:0]          column_data,
  input  logic                 column_credit,

  // read requests and write-backs of the north and south slice, then the
  // stage register of the hub to the west
  input  logic [STREAM_SOURCES-1:0]         ar_valid,
  input  logic [STREAM_SOURCES-1:0][41:0]   ar_data,
  output logic [STREAM_SOURCES-1:0]         ar_taken,
  output logic                              east_ar_valid,
  output logic [41:0]                       east_ar_data,
  input  logic                              east_ar_taken,
  input  logic [STREAM_SOURCES-1:0]         wb_valid,
  input  logic [STREAM_SOURCES-1:0][171:0]  wb_data,
  output logic [STREAM_SOURCES-1:0]         wb_taken,
  output logic                              east_wb_valid,
  output logic [171:0]                      east_wb_data,
  input  logic                              east_wb_taken,

  // R and B from the east, registered here for the slices and the next hub west
  input  logic                 east_r_valid,
  input  logic [7:0]           east_r_id,
  input  logic [255:0]         east_r_data,
  input  logic [1:0]           east_r_resp,
  input  logic                 east_r_last,
  input  logic                 east_b_valid,
  input  logic [7:0]           east_b_id,
  input  logic [1:0]           east_b_resp,
  output logic                 r_valid,
  output logic [7:0]           r_id,
  output logic [255:0]         r_data,
  output logic [1:0]           r_resp,
  output logic                 r_last,
  output logic                 b_valid,
  output logic [7:0]           b_id,
  output logic [1:0]           b_resp
);

  // the slice starts with a credit for each response place, and the hub with
  // one for each place of its queue in the west merge
  localparam int RSP_PLACES = 4;
  localparam logic [1:0] WEST_PLACES = 2'd3;

  logic [1:0]       stored;
  logic [1:0][51:0] stored_rsp;
  logic [1:0]       offered;
  logic [1:0][51:0] offered_rsp;
  logic [1:0]       push;
  logic [1:0]       pop;
  logic [1:0]       grant;
  logic             send;
  logic             north_last_q;
  logic [1:0]       column_credits_q;

  // request register shared by both slices
  always_ff @(posedge clk) begin
    if (rst) req_valid <= 2'd0;
    else req_valid <= bus_valid;
  end

  always_ff @(posedge clk) begin
    if (|bus_valid) begin
      req_op <= bus_op;
      req_fp <= bus_fp;
      req_tag <= bus_tag;
      req_addr <= bus_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) bus_credit <= 2'd0;
    else bus_credit <= req_credit;
  end

  // response places, bypassed when empty
  for (genvar row = 0; row < 2; row++) begin : g_rsp
    fpc_fifo #(
      .WIDTH (52),
      .DEPTH (RSP_PLACES)
    ) u_places (
      .clk       (clk),
      .rst       (rst),
      .push      (push[row]),
      .push_data ({rsp_tag[row], rsp_status[row], rsp_addr[row]}),
      .pop       (pop[row]),
      .nonempty  (stored[row]),
      .head      (stored_rsp[row])
    );

    assign offered[row] = stored[row] | rsp_valid[row];
    assign offered_rsp[row] = stored[row] ? stored_rsp[row] : {rsp_tag[row], rsp_status[row], rsp_addr[row]};
    assign push[row] = rsp_valid[row] & ~(grant[row] & ~stored[row]);
    assign pop[row] = grant[row] & stored[row];
  end

  // round robin of the two slices onto the column bus
  assign send = column_credits_q != 2'd0 && offered != 2'd0;
  assign grant[0] = send & offered[0] & (~offered[1] | ~north_last_q);
  assign grant[1] = send & ~grant[0];

  always_ff @(posedge clk) begin
    if (rst) north_last_q <= 1'b0;
    else if (send) north_last_q <= grant[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= 1'b0;
      column_credits_q <= WEST_PLACES;
      rsp_credit <= 2'd0;
    end else begin
      column_valid <= send;
      column_credits_q <= column_credits_q + 2'(column_credit) - 2'(send);
      rsp_credit <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (send) column_data <= grant[0] ? offered_rsp[0] : offered_rsp[1];
  end

  // eastward merges
  fpc_stream_merge #(
    .WIDTH   (42),
    .SOURCES (STREAM_SOURCES)
  ) u_ar_merge (
    .clk           (clk),
    .rst           (rst),
    .source_valid  (ar_valid),
    .source_data   (ar_data),
    .source_taken  (ar_taken),
    .east_valid    (east_ar_valid),
    .east_data     (east_ar_data),
    .east_taken    (east_ar_taken)
  );

  fpc_stream_merge #(
    .WIDTH   (172),
    .SOURCES (STREAM_SOURCES)
  ) u_wb_merge (
    .clk           (clk),
    .rst           (rst),
    .source_valid  (wb_valid),
    .source_data   (wb_data),
    .source_taken  (wb_taken),
    .east_valid    (east_wb_valid),
    .east_data     (east_wb_data),
    .east_taken    (east_wb_taken)
  );

  // westward R and B stage
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      r_valid <= east_r_valid;
      b_valid <= east_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (east_r_valid) begin
      r_id <= east_r_id;
      r_data <= east_r_data;
      r_resp <= east_r_resp;
      r_last <= east_r_last;
    end
  end

  always_ff @(posedge clk) begin
    if (east_b_valid) begin
      b_id <= east_b_id;
      b_resp <= east_b_resp;
    end
  end

endmodule
