module fpc_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  reg clk;
  reg rst_n;
  reg ring_clk;
  reg ring_rst_n;
  reg test_clk;
  reg test_mode;
  reg scan_en;
  reg [7:0] scan_in;
  wire [7:0] scan_out;
  reg dp_req_valid;
  wire dp_req_ready;
  reg dp_req_op;
  reg [95:0] dp_req_fp;
  reg [9:0] dp_req_tag;
  reg [39:0] dp_req_addr;
  wire dp_rsp_valid;
  wire [9:0] dp_rsp_tag;
  wire [1:0] dp_rsp_status;
  wire [39:0] dp_rsp_addr;
  wire m_axi_arvalid;
  reg m_axi_arready;
  wire [7:0] m_axi_arid;
  wire [39:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  reg m_axi_rvalid;
  wire m_axi_rready;
  reg [7:0] m_axi_rid;
  reg [255:0] m_axi_rdata;
  reg [1:0] m_axi_rresp;
  reg m_axi_rlast;
  wire m_axi_awvalid;
  reg m_axi_awready;
  wire [7:0] m_axi_awid;
  wire [39:0] m_axi_awaddr;
  wire [7:0] m_axi_awlen;
  wire [2:0] m_axi_awsize;
  wire [1:0] m_axi_awburst;
  wire m_axi_wvalid;
  reg m_axi_wready;
  wire [255:0] m_axi_wdata;
  wire [31:0] m_axi_wstrb;
  wire m_axi_wlast;
  reg m_axi_bvalid;
  wire m_axi_bready;
  reg [7:0] m_axi_bid;
  reg [1:0] m_axi_bresp;
  reg [271:0] fw_in;
  wire [271:0] fw_out;
  reg ring_in_valid;
  reg ring_in_write;
  reg [3:0] ring_in_node;
  reg [5:0] ring_in_addr;
  reg [31:0] ring_in_data;
  reg ring_in_done;
  reg ring_in_error;
  wire ring_out_valid;
  wire ring_out_write;
  wire [3:0] ring_out_node;
  wire [5:0] ring_out_addr;
  wire [31:0] ring_out_data;
  wire ring_out_done;
  wire ring_out_error;

  fpc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .dp_req_valid  (dp_req_valid),
    .dp_req_ready  (dp_req_ready),
    .dp_req_op     (dp_req_op),
    .dp_req_fp     (dp_req_fp),
    .dp_req_tag    (dp_req_tag),
    .dp_req_addr   (dp_req_addr),
    .dp_rsp_valid  (dp_rsp_valid),
    .dp_rsp_tag    (dp_rsp_tag),
    .dp_rsp_status (dp_rsp_status),
    .dp_rsp_addr   (dp_rsp_addr),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .fw_in         (fw_in),
    .fw_out        (fw_out),
    .ring_in_valid (ring_in_valid),
    .ring_in_write (ring_in_write),
    .ring_in_node  (ring_in_node),
    .ring_in_addr  (ring_in_addr),
    .ring_in_data  (ring_in_data),
    .ring_in_done  (ring_in_done),
    .ring_in_error (ring_in_error),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_node (ring_out_node),
    .ring_out_addr (ring_out_addr),
    .ring_out_data (ring_out_data),
    .ring_out_done (ring_out_done),
    .ring_out_error(ring_out_error)
  );

  wire [7:0] control = {dp_req_ready, dp_rsp_valid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready,
                        m_axi_bready, ring_out_valid};

  integer unknown;
  integer checked;

  initial begin
    clk = 1'b0;
    forever #0.5555 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    test_clk = 1'b0;
    #0.7;
    forever #1.25 test_clk = ~test_clk;
  end

  // control outputs after reset, every clk and ring_clk edge
  always @(posedge clk or posedge ring_clk)
    if (rst_n && ring_rst_n && checked >= 0) begin
      checked = checked + 1;
      if ((^control) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("unknown control output at %0.3f ns: dp_req_ready %b dp_rsp_valid %b arvalid %b awvalid %b wvalid %b rready %b bready %b ring_out_valid %b",
                   $realtime, dp_req_ready, dp_rsp_valid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid,
                   m_axi_rready, m_axi_bready, ring_out_valid);
      end
    end

  initial begin
    unknown = 0;
    checked = -1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    dp_req_valid = 1'b0;
    dp_req_op = 1'b0;
    dp_req_fp = 96'd0;
    dp_req_tag = 10'd0;
    dp_req_addr = 40'd0;
    m_axi_arready = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_rid = 8'd0;
    m_axi_rdata = 256'd0;
    m_axi_rresp = 2'd0;
    m_axi_rlast = 1'b0;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_bid = 8'd0;
    m_axi_bresp = 2'd0;
    fw_in = 272'd0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_node = 4'd0;
    ring_in_addr = 6'd0;
    ring_in_data = 32'd0;
    ring_in_done = 1'b0;
    ring_in_error = 1'b0;

    #100.2;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checked = 0;

    // past the zero-initialization of the ways
    #500.0;
    if (checked == 0)
      unknown = unknown + 1;
    $display("%0d edges checked, %0d with an unknown control output", checked, unknown);
    if (unknown == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish(0);
  end
endmodule
