module fpc_flash_bus (
  input  logic         clk,
  input  logic [271:0] fw_in,
  output logic [271:0] fw_out
);

  logic [271:0] west_q;
  logic [271:0] east_q;

  // no reset and no enable, so fw_out follows fw_in by two edges in every
  // state of the block, reset included
  always_ff @(posedge clk) begin
    west_q <= fw_in;
    east_q <= west_q;
  end

  assign fw_out = east_q;

endmodule
