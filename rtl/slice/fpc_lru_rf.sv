module fpc_lru_rf (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic [63:0] macro_rdata;
  logic [63:0] bypass_q;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren & ~test_mode),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata),
    .wen_in    (wen & ~test_mode),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

  always_ff @(posedge clk) begin
    if (test_mode) bypass_q <= wdata;
  end

  assign rdata = test_mode ? bypass_q : macro_rdata;

endmodule
