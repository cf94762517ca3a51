// the kit has no mux cell, so the select is inverted once and the clocks meet
// in one AO22, whose two clock arcs case analysis on sel can tell apart
module fpc_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  INVx1_ASAP7_75t_R u_select (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
