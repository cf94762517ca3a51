module fpc_rsp_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        first_valid,
  input  logic [51:0] first_data,
  input  logic        second_valid,
  input  logic [51:0] second_data,
  output logic [3:0]  used,

  output logic        rsp_valid,
  output logic [9:0]  rsp_tag,
  output logic [1:0]  rsp_status,
  output logic [39:0] rsp_addr,
  input  logic        rsp_credit
);

  localparam int DEPTH = 7;

  logic [DEPTH-1:0][51:0] place;
  logic [2:0]             head;
  logic [2:0]             tail;
  logic [2:0]             count;
  logic [2:0]             tail_next;
  logic                   out_valid;
  logic                   credit_in;
  logic [2:0]             credits;
  logic [2:0]             credits_next;
  logic                   out_free;
  logic                   take_queue;
  logic                   take_first;
  logic                   take_second;
  logic                   push_first;
  logic                   push_second;
  logic                   out_valid_next;

  assign used = {1'b0, count} + {3'b0, out_valid};
  assign tail_next = (tail == 3'(DEPTH - 1)) ? 3'd0 : tail + 3'd1;

  // output register as the first place
  assign out_free = !out_valid || rsp_valid;
  assign take_queue = out_free && (count != 3'd0);
  assign take_first = out_free && (count == 3'd0) && first_valid;
  assign take_second = out_free && (count == 3'd0) && !first_valid && second_valid;
  assign push_first = first_valid && !take_first;
  assign push_second = second_valid && !take_second;

  assign out_valid_next = (out_valid && !rsp_valid) || take_queue || take_first || take_second;

  // credits from the hub, four after reset
  assign credits_next = credits - 3'(rsp_valid) + 3'(credit_in);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
      credits <= 3'd4;
      out_valid <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      credit_in <= rsp_credit;
      credits <= credits_next;
      out_valid <= out_valid_next;
      rsp_valid <= out_valid_next && (credits_next != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (take_queue) begin
      {rsp_tag, rsp_status, rsp_addr} <= place[head];
    end else if (take_first) begin
      {rsp_tag, rsp_status, rsp_addr} <= first_data;
    end else if (take_second) begin
      {rsp_tag, rsp_status, rsp_addr} <= second_data;
    end
  end

  // queue behind the output register
  always_ff @(posedge clk) begin
    if (push_first) begin
      place[tail] <= first_data;
    end
    if (push_second) begin
      place[push_first ? tail_next : tail] <= second_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (take_queue) begin
        head <= (head == 3'(DEPTH - 1)) ? 3'd0 : head + 3'd1;
      end
      if (push_first && push_second) begin
        tail <= (tail_next == 3'(DEPTH - 1)) ? 3'd0 : tail_next + 3'd1;
      end else if (push_first || push_second) begin
        tail <= tail_next;
      end
      count <= count + 3'(push_first) + 3'(push_second) - 3'(take_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !test_mode) begin
      assert ({1'b0, count} + 4'(push_first) + 4'(push_second) - 4'(take_queue) <= 4'(DEPTH));
      assert (credits <= 3'd4);
    end
  end

endmodule
