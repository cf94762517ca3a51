module fpc_bist (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic              fail,

  input  logic [3:0]        core_way_ce,
  input  logic [3:0]        core_way_we,
  input  logic [7:0]        core_way_addr,
  input  logic [127:0]      core_way_wdata,
  input  logic              core_lru_ren,
  input  logic [5:0]        core_lru_raddr,
  input  logic              core_lru_wen,
  input  logic [5:0]        core_lru_waddr,
  input  logic [63:0]       core_lru_wdata,
  input  logic [63:0]       core_lru_wmask,
  input  logic              core_wl_ren,
  input  logic [4:0]        core_wl_raddr,
  input  logic              core_wl_wen,
  input  logic [4:0]        core_wl_waddr,
  input  logic [45:0]       core_wl_wdata,

  output logic [3:0]        way_ce,
  output logic [3:0]        way_we,
  output logic [7:0]        way_addr,
  output logic [127:0]      way_wdata,
  input  logic [3:0][127:0] way_rdata,
  output logic              lru_ren,
  output logic [5:0]        lru_raddr,
  input  logic [63:0]       lru_rdata,
  output logic              lru_wen,
  output logic [5:0]        lru_waddr,
  output logic [63:0]       lru_wdata,
  output logic [63:0]       lru_wmask,
  output logic              wl_ren,
  output logic [4:0]        wl_raddr,
  input  logic [45:0]       wl_rdata,
  output logic              wl_wen,
  output logic [4:0]        wl_waddr,
  output logic [45:0]       wl_wdata
);

  // march elements, then one cycle for the last compare
  localparam logic [2:0] FIRST_WRITE = 3'd0;
  localparam logic [2:0] LAST_READ   = 3'd5;
  localparam logic [2:0] DRAIN       = 3'd6;

  logic [2:0] element;
  logic [7:0] count;
  logic       second_op;
  logic [7:0] address;
  logic       descending;
  logic       paired;
  logic       running;
  logic       read_op;
  logic       write_op;
  logic       background;
  logic       lru_in_range;
  logic       wl_in_range;
  logic       way_check;
  logic       lru_check;
  logic       wl_check;
  logic       expected;
  logic [3:0] way_mismatch;
  logic       mismatch;

  // elements 1 to 4 read the inverse of what they write, element 0 writes
  // zeros and element 5 reads zeros, so bit 0 of the element is the write
  // background and its inverse the read background
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign paired = (element != FIRST_WRITE) & (element != LAST_READ);
  assign running = busy & (element != DRAIN);
  assign read_op = running & (element != FIRST_WRITE) & !second_op;
  assign write_op = running & ((element == FIRST_WRITE) | second_op);
  assign background = element[0];

  assign address = count ^ {8{descending}};
  assign lru_in_range = address[7:6] == 2'b00;
  assign wl_in_range = address[7:5] == 3'b000;

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      element <= FIRST_WRITE;
      count <= '0;
      second_op <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      element <= FIRST_WRITE;
      count <= '0;
      second_op <= 1'b0;
    end else if (busy) begin
      if (element == DRAIN) begin
        busy <= 1'b0;
      end else if (paired & !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        count <= count + 8'd1;
        if (count == 8'hff) element <= element + 3'd1;
      end
    end
  end

  // compare, one cycle after each read
  always_ff @(posedge clk) begin
    if (rst) begin
      way_check <= 1'b0;
      lru_check <= 1'b0;
      wl_check <= 1'b0;
      expected <= 1'b0;
    end else begin
      way_check <= read_op;
      lru_check <= read_op & lru_in_range;
      wl_check <= read_op & wl_in_range;
      expected <= !background;
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_way_compare
    assign way_mismatch[way] = way_rdata[way] != {128{expected}};
  end

  assign mismatch = (way_check & (|way_mismatch))
                  | (lru_check & (lru_rdata != {64{expected}}))
                  | (wl_check & (wl_rdata != {46{expected}}));

  // result
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (busy & (element == DRAIN)) done <= 1'b1;
      if (mismatch) fail <= 1'b1;
    end
  end

  // memory ports
  assign way_ce = busy ? {4{read_op | write_op}} : core_way_ce;
  assign way_we = busy ? {4{write_op}} : core_way_we;
  assign way_addr = busy ? address : core_way_addr;
  assign way_wdata = busy ? {128{background}} : core_way_wdata;

  assign lru_ren = busy ? read_op & lru_in_range : core_lru_ren;
  assign lru_raddr = busy ? address[5:0] : core_lru_raddr;
  assign lru_wen = busy ? write_op & lru_in_range : core_lru_wen;
  assign lru_waddr = busy ? address[5:0] : core_lru_waddr;
  assign lru_wdata = busy ? {64{background}} : core_lru_wdata;
  assign lru_wmask = busy ? '1 : core_lru_wmask;

  assign wl_ren = busy ? read_op & wl_in_range : core_wl_ren;
  assign wl_raddr = busy ? address[4:0] : core_wl_raddr;
  assign wl_wen = busy ? write_op & wl_in_range : core_wl_wen;
  assign wl_waddr = busy ? address[4:0] : core_wl_waddr;
  assign wl_wdata = busy ? {46{background}} : core_wl_wdata;

endmodule
