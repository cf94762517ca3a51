module fpc_lru_forward (
  input  logic [63:0] lru_rdata,
  input  logic [1:0]  set_low,
  input  logic        older_same_set,
  input  logic [15:0] older_field,
  input  logic        newer_same_set,
  input  logic [15:0] newer_field,
  output logic [15:0] state
);

  logic [15:0] read_field;
  logic [15:0] partial;

  assign read_field = lru_rdata[16*set_low +: 16];
  assign partial = older_same_set ? older_field : read_field;

  // the newer write is still being computed in P3, so its mux comes last
  assign state = newer_same_set ? newer_field : partial;

endmodule
