module fpc_stream_merge #(
  parameter int WIDTH = 42,
  parameter int SOURCES = 3
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic [SOURCES-1:0]            source_valid,
  input  logic [SOURCES-1:0][WIDTH-1:0] source_data,
  output logic [SOURCES-1:0]            source_taken,

  output logic                          east_valid,
  output logic [WIDTH-1:0]              east_data,
  input  logic                          east_taken
);

  localparam int PLACES = 2;
  localparam int INDEX_WIDTH = (SOURCES > 2) ? 2 : 1;
  localparam logic [INDEX_WIDTH-1:0] LAST = INDEX_WIDTH'(SOURCES - 1);

  logic [SOURCES-1:0]            waiting;
  logic [SOURCES-1:0][WIDTH-1:0] waiting_data;
  logic [SOURCES-1:0]            grant;
  logic [INDEX_WIDTH-1:0]        grant_index;
  logic [INDEX_WIDTH-1:0]        priority_q;
  logic                          stage_free;
  logic                          send;

  // two places for each slice, which starts with a credit for each
  for (genvar row = 0; row < 2; row++) begin : g_slice
    fpc_fifo #(
      .WIDTH (WIDTH),
      .DEPTH (PLACES)
    ) u_places (
      .clk       (clk),
      .rst       (rst),
      .push      (source_valid[row]),
      .push_data (source_data[row]),
      .pop       (grant[row]),
      .nonempty  (waiting[row]),
      .head      (waiting_data[row])
    );
  end

  // the west source is the stage register of the hub to the west, which holds
  // its entry until the taken pulse reaches it, so it is masked for the cycle
  // in which that pulse is on its way
  if (SOURCES > 2) begin : g_west
    assign waiting[2] = source_valid[2] & ~source_taken[2];
    assign waiting_data[2] = source_data[2];
  end

  // round robin into the stage register
  assign stage_free = ~east_valid | east_taken;
  assign send = stage_free && waiting != '0;

  always_comb begin
    grant_index = priority_q;
    for (int offset = SOURCES - 1; offset >= 0; offset--) begin
      if (waiting[(32'(priority_q) + offset) % SOURCES]) grant_index = INDEX_WIDTH'((32'(priority_q) + offset) % SOURCES);
    end
  end

  for (genvar source = 0; source < SOURCES; source++) begin : g_grant
    assign grant[source] = send && grant_index == INDEX_WIDTH'(source);
  end

  always_ff @(posedge clk) begin
    if (rst) priority_q <= '0;
    else if (send) priority_q <= (grant_index == LAST) ? '0 : grant_index + 1'b1;
  end

  // stage register, held until the east takes it
  always_ff @(posedge clk) begin
    if (rst) begin
      east_valid <= 1'b0;
      source_taken <= '0;
    end else begin
      east_valid <= send | (east_valid & ~east_taken);
      source_taken <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (send) east_data <= waiting_data[grant_index];
  end

endmodule
