module fpc_wait_rf (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ren,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  logic        wen,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata
);

  logic [45:0] macro_rdata;
  logic [45:0] bypass_q;

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren & ~test_mode),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata),
    .wen_in    (wen & ~test_mode),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}})
  );

  always_ff @(posedge clk) begin
    if (test_mode) bypass_q <= wdata;
  end

  assign rdata = test_mode ? bypass_q : macro_rdata;

endmodule
