module fpc_round_robin #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] request_first;
  logic [WIDTH-1:0] grant_below;

  assign masked = request & above_last;

  // lowest request above the last grant, else the lowest of all
  fpc_first_one #(
    .WIDTH (WIDTH)
  ) u_masked_first (
    .bits  (masked),
    .first (masked_first)
  );

  fpc_first_one #(
    .WIDTH (WIDTH)
  ) u_request_first (
    .bits  (request),
    .first (request_first)
  );

  assign grant = (|masked) ? masked_first : request_first;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      grant_below[i] = |(grant & WIDTH'((1 << i) - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      above_last <= '0;
    end else if (advance) begin
      above_last <= grant_below;
    end
  end

endmodule
