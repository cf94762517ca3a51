module fpc_beat_match (
  input  logic [255:0] data,
  input  logic         beat,
  input  logic [1:0]   home_slot,
  input  logic [84:0]  tag,
  output logic         found,
  output logic [39:0]  address
);

  logic [127:0] low_slot;
  logic [127:0] high_slot;
  logic         low_match;
  logic         high_match;

  assign low_slot = data[127:0];
  assign high_slot = data[255:128];

  // both halves are checked at once to keep the slot select off the parity trees
  assign low_match = low_slot[127] && !(^low_slot) && (low_slot[124:40] == tag);
  assign high_match = high_slot[127] && !(^high_slot) && (high_slot[124:40] == tag);

  assign found = (beat == home_slot[1]) && (home_slot[0] ? high_match : low_match);
  assign address = home_slot[0] ? high_slot[39:0] : low_slot[39:0];

endmodule
