// in test mode the macro is disabled and the read data comes from a register
// loaded from the write data, so scan reaches the compare logic behind it
module fpc_way_ram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_rdata;
  logic [127:0] bypass_q;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~test_mode),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  always_ff @(posedge clk) begin
    if (test_mode) bypass_q <= wdata;
  end

  assign rdata = test_mode ? bypass_q : macro_rdata;

endmodule
