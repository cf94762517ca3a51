module fpc_req_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        credit_enable,

  input  logic        req_valid,
  input  logic        req_op,
  input  logic [92:0] req_fp,
  input  logic [9:0]  req_tag,
  input  logic [39:0] req_addr,
  output logic        req_credit,

  input  logic        pop,
  output logic        p0_valid,
  output logic        p0_insert,
  output logic [92:0] p0_fp,
  output logic [9:0]  p0_tag,
  output logic [39:0] p0_addr
);

  localparam int DEPTH = 7;

  logic [DEPTH-1:0][143:0] place;
  logic [2:0]              head;
  logic [2:0]              tail;
  logic [2:0]              count;
  logic [3:0]              owed;
  logic [143:0]            arrival;
  logic                    queue_empty;
  logic                    refill_from_queue;
  logic                    refill_from_pins;
  logic                    load_from_pins;
  logic                    push;
  logic                    give;

  assign arrival = {req_op, req_fp, req_tag, req_addr};
  assign queue_empty = (count == 3'd0);

  // pin register as P0
  assign refill_from_queue = pop && !queue_empty;
  assign load_from_pins = queue_empty && (pop || !p0_valid);
  assign refill_from_pins = req_valid && load_from_pins;
  assign push = req_valid && !refill_from_pins;

  always_ff @(posedge clk) begin
    if (rst) begin
      p0_valid <= 1'b0;
    end else if (refill_from_queue || refill_from_pins) begin
      p0_valid <= 1'b1;
    end else if (pop) begin
      p0_valid <= 1'b0;
    end
  end

  // The data registers load without req_valid in their enables, because
  // those enables become clock gates, whose clock comes early from the
  // tree, and req_valid arrives late from the column hub. A word loaded
  // without a request is never used, since p0_valid stays low and the
  // queue's tail does not move.
  always_ff @(posedge clk) begin
    if (refill_from_queue) begin
      {p0_insert, p0_fp, p0_tag, p0_addr} <= place[head];
    end else if (load_from_pins) begin
      {p0_insert, p0_fp, p0_tag, p0_addr} <= arrival;
    end
  end

  // queue behind P0
  always_ff @(posedge clk) begin
    if (count != 3'(DEPTH)) begin
      place[tail] <= arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (refill_from_queue) begin
        head <= (head == 3'(DEPTH - 1)) ? 3'd0 : head + 3'd1;
      end
      if (push) begin
        tail <= (tail == 3'(DEPTH - 1)) ? 3'd0 : tail + 3'd1;
      end
      count <= count + 3'(push) - 3'(refill_from_queue);
    end
  end

  // credits, withheld until the slice is enabled and initialized
  assign give = credit_enable && ((owed != 4'd0) || pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= 4'd8;
      req_credit <= 1'b0;
    end else begin
      owed <= owed + 4'(pop) - 4'(give);
      req_credit <= give;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !test_mode) begin
      assert (!(push && count == 3'(DEPTH) && !refill_from_queue));
      assert (!(pop && !p0_valid));
    end
  end

endmodule
