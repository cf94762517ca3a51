module fpc_lru_policy (
  input  logic [15:0] state,
  input  logic [3:0]  way,
  input  logic        hit,
  output logic [15:0] next
);

  logic [3:0]      protect;
  logic [3:0]      referenced;
  logic [3:0][1:0] rank;
  logic [3:0][1:0] new_rank;
  logic [1:0]      way_rank;
  logic            way_protected;
  logic            way_referenced;
  logic            promote;
  logic [3:0]      others;
  logic            full;
  logic [3:0]      demote;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      protect[i] = state[4*i+3];
      rank[i] = state[4*i+1 +: 2];
      referenced[i] = state[4*i];
    end
  end

  always_comb begin
    way_rank = 2'd0;
    for (int i = 0; i < 4; i++) begin
      way_rank = way_rank | ({2{way[i]}} & rank[i]);
    end
  end

  assign way_protected = |(way & protect);
  assign way_referenced = |(way & referenced);

  // ageing saturates at 3, so ranks of other ways can tie
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (way[i]) begin
        new_rank[i] = 2'd0;
      end else if (rank[i] <= way_rank && rank[i] != 2'd3) begin
        new_rank[i] = rank[i] + 2'd1;
      end else begin
        new_rank[i] = rank[i];
      end
    end
  end

  // promotion of a referenced probationary way
  assign promote = hit && !way_protected && way_referenced;
  assign others = protect & ~way;
  assign full = (others == 4'b0011) || (others == 4'b0101) || (others == 4'b0110)
             || (others == 4'b1001) || (others == 4'b1010) || (others == 4'b1100);

  // demote the highest-ranked other protected way, the lowest-numbered on a tie
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      demote[p] = promote && full && others[p];
      for (int q = 0; q < 4; q++) begin
        if (q != p && others[q]) begin
          if (q < p) begin
            demote[p] = demote[p] && (new_rank[q] < new_rank[p]);
          end else begin
            demote[p] = demote[p] && (new_rank[q] <= new_rank[p]);
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (way[i]) begin
        next[4*i+3] = hit && (way_protected || way_referenced);
        next[4*i] = hit && (way_protected ? way_referenced : !way_referenced);
      end else begin
        next[4*i+3] = protect[i] && !demote[i];
        next[4*i] = referenced[i] && !demote[i];
      end
      next[4*i+1 +: 2] = new_rank[i];
    end
  end

endmodule
