module fpc_first_one #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] first
);

  localparam int STEPS = $clog2(WIDTH);

  logic [STEPS:0][WIDTH-1:0] below;

  // log-depth prefix OR of the lower bits
  assign below[0] = {bits[WIDTH-2:0], 1'b0};

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    assign below[step+1] = below[step] | (below[step] << (1 << step));
  end

  assign first = bits & ~below[STEPS];

endmodule
