module fpc_top_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [5:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  output logic        acc_error,

  output logic        top_enable
);

  localparam logic [5:0]  CTRL_ADDR = 6'h00;
  localparam logic [5:0]  ID_ADDR   = 6'h01;
  localparam logic [31:0] ID_VALUE  = 32'h4650_4301;

  // read data and error
  always_comb begin
    acc_rdata = '0;
    acc_error = 1'b0;
    case (acc_addr)
      CTRL_ADDR: acc_rdata = {31'b0, top_enable};
      ID_ADDR: begin
        acc_rdata = ID_VALUE;
        acc_error = acc_write;
      end
      default:   acc_error = 1'b1;
    endcase
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) top_enable <= 1'b0;
    else if (acc_valid & acc_write & (acc_addr == CTRL_ADDR)) top_enable <= acc_wdata[0];
  end

endmodule
