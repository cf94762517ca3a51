module fpc_way_compare (
  input  logic [127:0] rdata,
  input  logic [84:0]  tag,
  output logic         good,
  output logic         hit,
  output logic         bad,
  output logic         dirty
);

  assign bad = ^rdata;
  assign good = rdata[127] && !bad;
  assign hit = good && (rdata[124:40] == tag);
  assign dirty = rdata[126];

endmodule
