module fpc_zero_init (
  input  logic       clk,
  input  logic       rst,
  input  logic       init_hold,
  output logic       init_way_write,
  output logic       init_lru_write,
  output logic [7:0] init_row,
  output logic       init_done
);

  logic active;

  always_ff @(posedge clk) begin
    if (rst || init_hold) begin
      active <= 1'b1;
      init_row <= '0;
      init_done <= 1'b0;
    end else if (active) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hff) begin
        active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  assign init_way_write = active && !init_hold;
  assign init_lru_write = init_way_write && (init_row[7:6] == 2'b00);

endmodule
