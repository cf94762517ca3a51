module fpc_wait_list (
  input  logic       clk,
  input  logic       rst,
  input  logic       test_mode,

  input  logic       append,
  input  logic       append_linked,
  input  logic [4:0] append_tail,
  output logic [4:0] append_row,

  input  logic       walk_read,
  input  logic [4:0] walk_row,
  output logic [4:0] next_row,

  output logic [5:0] rows_free
);

  logic [31:0]      free;
  logic [31:0][4:0] link;
  logic [31:0]      first_free;
  logic [5:0]       free_count;

  // lowest free row, kept one-hot for the free vector
  fpc_first_one #(
    .WIDTH (32)
  ) u_first_free (
    .bits  (free),
    .first (first_free)
  );

  always_comb begin
    append_row = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (first_free[i]) begin
        append_row = append_row | 5'(i);
      end
    end
  end

  assign next_row = link[walk_row];

  always_ff @(posedge clk) begin
    if (append && append_linked) begin
      link[append_tail] <= append_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free <= '1;
      rows_free <= 6'd32;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (append && first_free[i]) begin
          free[i] <= 1'b0;
        end else if (walk_read && walk_row == 5'(i)) begin
          free[i] <= 1'b1;
        end
      end
      rows_free <= rows_free - 6'(append) + 6'(walk_read);
    end
  end

  always_comb begin
    free_count = 6'd0;
    for (int i = 0; i < 32; i++) begin
      free_count = free_count + 6'(free[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !test_mode) begin
      assert (rows_free == free_count);
      assert (!(append && free == 32'b0));
      assert (!(walk_read && free[walk_row]));
    end
  end

endmodule
