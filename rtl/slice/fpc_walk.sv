module fpc_walk (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        start,
  input  logic [4:0]  start_head,
  input  logic [4:0]  start_tail,
  input  logic [1:0]  start_status,
  input  logic [39:0] start_addr,

  input  logic        place_ok,
  output logic        needs_place,
  output logic        reserved,
  output logic        idle,

  output logic        read,
  output logic [4:0]  read_row,
  input  logic [4:0]  next_row,
  // bits 44:40 of a row are spare and written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [45:0] row_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        rsp_write,
  output logic [51:0] rsp_data
);

  localparam logic [1:0] PRESENT = 2'd1;

  logic        active;
  logic [4:0]  last_row;
  logic [1:0]  status;
  logic [39:0] addr;
  logic        row_insert;

  assign needs_place = active;
  assign read = active && place_ok;
  assign idle = !active && !reserved;

  // row reads, one a cycle from the head
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      reserved <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (read && read_row == last_row) begin
        active <= 1'b0;
      end
      reserved <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_row <= start_head;
      last_row <= start_tail;
    end else if (read) begin
      read_row <= next_row;
    end
  end

  // row data, a cycle after the read
  assign row_insert = row_data[45];
  assign rsp_write = reserved && !row_insert;
  assign rsp_data = {row_data[9:0], status, addr};

  always_ff @(posedge clk) begin
    if (start) begin
      status <= start_status;
      addr <= start_addr;
    end else if (reserved && row_insert) begin
      status <= PRESENT;
      addr <= row_data[39:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !test_mode) begin
      assert (!(start && !idle));
    end
  end

endmodule
