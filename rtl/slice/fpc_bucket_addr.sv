module fpc_bucket_addr (
  input  logic [2:0]  slice_id,
  input  logic [39:6] index_base,
  input  logic [4:0]  bucket_bits,
  input  logic [27:0] fp_low,
  output logic [39:6] bucket_addr
);

  logic [27:0] keep;
  logic [30:0] bucket_index;

  // fingerprint bits 10+B down to 3 arrive as fp_low bits 7+B down to 0
  always_comb begin
    for (int j = 0; j < 28; j++) begin
      keep[j] = (j <= 7 + int'(bucket_bits));
    end
  end

  assign bucket_index = {fp_low & keep, slice_id};
  assign bucket_addr = index_base + {3'b000, bucket_index};

endmodule
