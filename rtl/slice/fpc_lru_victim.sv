module fpc_lru_victim (
  input  logic [15:0] state,
  output logic [3:0]  victim
);

  logic [3:0]      probation;
  logic [3:0][1:0] rank;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      probation[i] = !state[4*i+3];
      rank[i] = state[4*i+1 +: 2];
    end
  end

  // highest-ranked probationary way, the lowest-numbered on a tie
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      victim[p] = probation[p];
      for (int q = 0; q < 4; q++) begin
        if (q != p && probation[q]) begin
          if (q < p) begin
            victim[p] = victim[p] && (rank[q] < rank[p]);
          end else begin
            victim[p] = victim[p] && (rank[q] <= rank[p]);
          end
        end
      end
    end
  end

endmodule
