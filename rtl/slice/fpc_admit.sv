module fpc_admit #(
  parameter int ENTRIES = 16
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    p0_valid,
  input  logic [7:0]              p0_set,
  input  logic [2:0]              stage_valid,
  input  logic [2:0]              stage_fill,
  input  logic [1:0]              stage_writer,
  input  logic [1:0][7:0]         stage_set,

  input  logic [4:0]              entries_free,
  input  logic [5:0]              rows_free,
  input  logic [3:0]              places_used,
  input  logic                    walk_needs,
  input  logic                    walk_idle,

  input  logic [ENTRIES-1:0]      fill_ready,
  input  logic [ENTRIES-1:0][7:0] entry_set,

  output logic                    req_go,
  output logic                    fill_go,
  output logic [4:0]              fill_entry,
  output logic                    walk_place_ok
);

  logic [ENTRIES-1:0] pick;
  logic               fill_valid;
  logic [7:0]         fill_set;
  logic               load;
  logic [4:0]         pick_entry;
  logic [7:0]         pick_set;
  logic [2:0]         stage_request;
  logic [2:0]         in_flight;
  logic [4:0]         need;
  logic               writer_in_p2;
  logic               p0_blocked;
  logic               fill_blocked;
  logic               resources;

  // reservations for P1 to P3
  assign stage_request = stage_valid & ~stage_fill;
  assign in_flight = 3'(stage_request[0]) + 3'(stage_request[1]) + 3'(stage_request[2]);
  assign need = 5'(in_flight) + 5'd1;

  assign resources = (entries_free >= need)
                  && (rows_free >= 6'(need))
                  && (5'(places_used) + need + 5'(walk_needs) <= 5'd8);
  assign walk_place_ok = (5'(places_used) + 5'(in_flight) < 5'd8);

  // a P1 read must never meet the P3 write of an insert or fill
  assign writer_in_p2 = stage_valid[1] && stage_writer[1];

  // a writer in P3 has written before the next P1 read, so the set term
  // covers P1 and P2 only
  always_comb begin
    p0_blocked = writer_in_p2;
    fill_blocked = writer_in_p2;
    for (int s = 0; s < 2; s++) begin
      p0_blocked = p0_blocked || (stage_valid[s] && stage_writer[s] && stage_set[s] == p0_set);
      fill_blocked = fill_blocked || (stage_valid[s] && stage_writer[s] && stage_set[s] == fill_set);
    end
  end

  assign fill_go = fill_valid && !fill_blocked;
  assign req_go = p0_valid && !fill_go && !p0_blocked && resources;

  // fill injection register, one fill in P1 to P3 or the walk at a time
  assign load = !fill_valid && (stage_valid & stage_fill) == 3'b000 && walk_idle && (|fill_ready);

  fpc_round_robin #(
    .WIDTH (ENTRIES)
  ) u_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (fill_ready),
    .advance (load),
    .grant   (pick)
  );

  always_comb begin
    pick_entry = 5'd0;
    pick_set = 8'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (pick[e]) begin
        pick_entry = pick_entry | 5'(e);
        pick_set = pick_set | entry_set[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else if (load) begin
      fill_valid <= 1'b1;
    end else if (fill_go) begin
      fill_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fill_entry <= pick_entry;
      fill_set <= pick_set;
    end
  end

endmodule
