module fpc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             nonempty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_WIDTH = (DEPTH > 4) ? 3 : ((DEPTH > 2) ? 2 : 1);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(DEPTH - 1);

  logic [WIDTH-1:0]         entry_q [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [POINTER_WIDTH:0]   count_q;

  assign nonempty = count_q != '0;
  assign head = entry_q[read_pointer_q];

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_pointer_q == POINTER_WIDTH'(i)) entry_q[i] <= push_data;
    end
  end

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) write_pointer_q <= (write_pointer_q == LAST) ? '0 : write_pointer_q + 1'b1;
      if (pop) read_pointer_q <= (read_pointer_q == LAST) ? '0 : read_pointer_q + 1'b1;
      count_q <= count_q + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pop);
    end
  end

endmodule
