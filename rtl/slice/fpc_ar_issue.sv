module fpc_ar_issue #(
  parameter int ENTRIES = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [2:0]               slice_id,
  input  logic [39:6]              cfg_index_base,
  input  logic [4:0]               cfg_bucket_bits,

  input  logic [ENTRIES-1:0]       request,
  input  logic [ENTRIES-1:0][27:0] entry_fp_low,
  output logic [ENTRIES-1:0]       grant,

  output logic                     ar_valid,
  output logic [7:0]               ar_id,
  output logic [39:0]              ar_addr,
  input  logic                     ar_credit
);

  logic [ENTRIES-1:0] pick;
  logic [ENTRIES-1:0] chosen;
  logic               chosen_valid;
  logic               credit_in;
  logic [1:0]         credits;
  logic               issue;
  logic [4:0]         entry;
  logic [27:0]        fp_low;
  logic [39:6]        bucket_addr;

  fpc_round_robin #(
    .WIDTH (ENTRIES)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (request),
    .advance (issue),
    .grant   (pick)
  );

  assign issue = (|request) && ((credits != 2'd0) || credit_in);
  assign grant = issue ? pick : '0;

  // the entry is chosen one cycle and read the next, to keep the
  // arbiter off the mux and address adder
  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    chosen <= pick;
  end

  always_comb begin
    entry = 5'd0;
    fp_low = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (chosen[e]) begin
        entry = entry | 5'(e);
        fp_low = fp_low | entry_fp_low[e];
      end
    end
  end

  fpc_bucket_addr u_bucket_addr (
    .slice_id    (slice_id),
    .index_base  (cfg_index_base),
    .bucket_bits (cfg_bucket_bits),
    .fp_low      (fp_low),
    .bucket_addr (bucket_addr)
  );

  // two credits from the top after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
      credits <= 2'd2;
      ar_valid <= 1'b0;
    end else begin
      credit_in <= ar_credit;
      credits <= credits + 2'(credit_in) - 2'(issue);
      ar_valid <= chosen_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (chosen_valid) begin
      ar_id <= {slice_id, entry};
      ar_addr <= {bucket_addr, 6'b000000};
    end
  end

endmodule
