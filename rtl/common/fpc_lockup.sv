// transparent while the launching clock is low, so the bit is held for the
// high phase and the next column samples the old value
module fpc_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_latch begin
    if (!clk) q = d;
  end

endmodule
