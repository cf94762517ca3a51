module fpc_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          test_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  input  logic          dp_req_valid,
  output logic          dp_req_ready,
  input  logic          dp_req_op,
  input  logic [95:0]   dp_req_fp,
  input  logic [9:0]    dp_req_tag,
  input  logic [39:0]   dp_req_addr,
  output logic          dp_rsp_valid,
  output logic [9:0]    dp_rsp_tag,
  output logic [1:0]    dp_rsp_status,
  output logic [39:0]   dp_rsp_addr,

  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [7:0]    m_axi_arid,
  output logic [39:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [7:0]    m_axi_rid,
  input  logic [255:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [7:0]    m_axi_awid,
  output logic [39:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic [2:0]    m_axi_awsize,
  output logic [1:0]    m_axi_awburst,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  output logic [255:0]  m_axi_wdata,
  output logic [31:0]   m_axi_wstrb,
  output logic          m_axi_wlast,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready,
  input  logic [7:0]    m_axi_bid,
  input  logic [1:0]    m_axi_bresp,

  input  logic [271:0]  fw_in,
  output logic [271:0]  fw_out,

  input  logic          ring_in_valid,
  input  logic          ring_in_write,
  input  logic [3:0]    ring_in_node,
  input  logic [5:0]    ring_in_addr,
  input  logic [31:0]   ring_in_data,
  input  logic          ring_in_done,
  input  logic          ring_in_error,
  output logic          ring_out_valid,
  output logic          ring_out_write,
  output logic [3:0]    ring_out_node,
  output logic [5:0]    ring_out_addr,
  output logic [31:0]   ring_out_data,
  output logic          ring_out_done,
  output logic          ring_out_error
);

  // clocks and resets
  logic       top_clk;
  logic       top_ring_clk;
  logic [3:0] column_clk;
  logic [3:0] column_ring_clk;
  logic [2:0] lockup_clk;
  logic       scan_enable;
  logic       core_rst;
  logic       west_rst;
  logic       east_rst;
  logic       ring_rst;

  // request bus
  logic [3:0][1:0] bus_valid;
  logic            bus_op;
  logic [92:0]     bus_fp;
  logic [9:0]      bus_tag;
  logic [39:0]     bus_addr;
  logic [3:0][1:0] bus_credit;

  // slice ports by column and row, row 0 north and row 1 south
  logic [3:0][1:0]        req_valid;
  logic [3:0]             req_op;
  logic [3:0][92:0]       req_fp;
  logic [3:0][9:0]        req_tag;
  logic [3:0][39:0]       req_addr;
  logic [3:0][1:0]        req_credit;
  logic [3:0][1:0]        rsp_valid;
  logic [3:0][1:0][9:0]   rsp_tag;
  logic [3:0][1:0][1:0]   rsp_status;
  logic [3:0][1:0][39:0]  rsp_addr;
  logic [3:0][1:0]        rsp_credit;
  logic [3:0][1:0]        ar_valid;
  logic [3:0][1:0][7:0]   ar_id;
  logic [3:0][1:0][39:0]  ar_addr;
  logic [3:0][1:0]        ar_credit;
  logic [3:0][1:0]        wb_valid;
  logic [3:0][1:0][7:0]   wb_id;
  logic [3:0][1:0][39:0]  wb_addr;
  logic [3:0][1:0][127:0] wb_entry;
  logic [3:0][1:0]        wb_credit;

  // column response buses
  logic [3:0]       column_valid;
  logic [3:0][51:0] column_data;
  logic [3:0]       column_credit;

  // eastward stage registers, index k in hub k
  logic [3:0]        ar_stream_valid;
  logic [3:0][41:0]  ar_stream_data;
  logic [3:0]        ar_stream_taken;
  logic [3:0]        wb_stream_valid;
  logic [3:0][171:0] wb_stream_data;
  logic [3:0]        wb_stream_taken;

  // westward R and B, index k leaving hub k and 4 leaving the AXI master
  logic [4:0]        r_valid;
  logic [4:0][7:0]   r_id;
  logic [4:0][255:0] r_data;
  logic [4:0][1:0]   r_resp;
  logic [4:0]        r_last;
  logic [4:0]        b_valid;
  logic [4:0][7:0]   b_id;
  logic [4:0][1:0]   b_resp;

  // ring links, index p leaving ring position p (0 the top node, 1 to 8 the slices)
  logic [8:0]       ring_valid;
  logic [8:0]       ring_write;
  logic [8:0][3:0]  ring_node;
  logic [8:0][5:0]  ring_addr;
  logic [8:0][31:0] ring_data;
  logic [8:0]       ring_done;
  logic [8:0]       ring_error;
  logic             ring_out_valid_q;

  // top node crossing and registers
  logic        xing_req;
  logic        xing_write;
  logic [5:0]  xing_addr;
  logic [31:0] xing_wdata;
  logic        xing_ack;
  logic [31:0] xing_rdata;
  logic        xing_error;
  logic        acc_valid;
  logic        acc_write;
  logic [5:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        acc_error;
  logic        top_enable;

  // scan, index p leaving ring position p
  logic [8:1][7:0] scan_chain;
  logic [2:0][7:0] scan_lockup;

  // test clocks
  fpc_test_clock u_test_clock (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .test_clk        (test_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .top_clk         (top_clk),
    .top_ring_clk    (top_ring_clk),
    .column_clk      (column_clk),
    .column_ring_clk (column_ring_clk),
    .lockup_clk      (lockup_clk),
    .scan_enable     (scan_enable)
  );

  // resets of the top's own domains
  fpc_rst_sync u_core_rst_sync (
    .clk       (top_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  // copies of the core reset at the west and east edges gate the ports, so
  // that no port path starts at the synchronizer across the die
  fpc_rst_hold u_west_rst_hold (
    .clk       (top_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_in    (core_rst),
    .rst       (west_rst)
  );

  fpc_rst_hold u_east_rst_hold (
    .clk       (top_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_in    (core_rst),
    .rst       (east_rst)
  );

  fpc_rst_sync u_ring_rst_sync (
    .clk       (top_ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // west request port
  fpc_request_port u_request_port (
    .clk           (top_clk),
    .rst           (core_rst),
    .port_rst      (west_rst),
    .top_enable    (top_enable),
    .dp_req_valid  (dp_req_valid),
    .dp_req_ready  (dp_req_ready),
    .dp_req_op     (dp_req_op),
    .dp_req_fp     (dp_req_fp),
    .dp_req_tag    (dp_req_tag),
    .dp_req_addr   (dp_req_addr),
    .bus_valid     (bus_valid),
    .bus_op        (bus_op),
    .bus_fp        (bus_fp),
    .bus_tag       (bus_tag),
    .bus_addr      (bus_addr),
    .credit_return (bus_credit)
  );

  // west response merge
  fpc_response_merge u_response_merge (
    .clk           (top_clk),
    .rst           (core_rst),
    .port_rst      (west_rst),
    .column_valid  (column_valid),
    .column_data   (column_data),
    .column_credit (column_credit),
    .dp_rsp_valid  (dp_rsp_valid),
    .dp_rsp_tag    (dp_rsp_tag),
    .dp_rsp_status (dp_rsp_status),
    .dp_rsp_addr   (dp_rsp_addr)
  );


  // column hubs, west to east

  fpc_column_hub #(
    .STREAM_SOURCES (2)
  ) u_hub_0 (
    .clk           (top_clk),
    .rst           (core_rst),
    .bus_valid     (bus_valid[0]),
    .bus_op        (bus_op),
    .bus_fp        (bus_fp),
    .bus_tag       (bus_tag),
    .bus_addr      (bus_addr),
    .bus_credit    (bus_credit[0]),
    .req_valid     (req_valid[0]),
    .req_op        (req_op[0]),
    .req_fp        (req_fp[0]),
    .req_tag       (req_tag[0]),
    .req_addr      (req_addr[0]),
    .req_credit    (req_credit[0]),
    .rsp_valid     (rsp_valid[0]),
    .rsp_tag       (rsp_tag[0]),
    .rsp_status    (rsp_status[0]),
    .rsp_addr      (rsp_addr[0]),
    .rsp_credit    (rsp_credit[0]),
    .column_valid  (column_valid[0]),
    .column_data   (column_data[0]),
    .column_credit (column_credit[0]),
    .ar_valid      (ar_valid[0]),
    .ar_data       ({ar_id[0][1], ar_addr[0][1][39:6], ar_id[0][0], ar_addr[0][0][39:6]}),
    .ar_taken      (ar_credit[0]),
    .east_ar_valid (ar_stream_valid[0]),
    .east_ar_data  (ar_stream_data[0]),
    .east_ar_taken (ar_stream_taken[0]),
    .wb_valid      (wb_valid[0]),
    .wb_data       ({wb_id[0][1], wb_addr[0][1][39:4], wb_entry[0][1], wb_id[0][0], wb_addr[0][0][39:4], wb_entry[0][0]}),
    .wb_taken      (wb_credit[0]),
    .east_wb_valid (wb_stream_valid[0]),
    .east_wb_data  (wb_stream_data[0]),
    .east_wb_taken (wb_stream_taken[0]),
    .east_r_valid  (r_valid[1]),
    .east_r_id     (r_id[1]),
    .east_r_data   (r_data[1]),
    .east_r_resp   (r_resp[1]),
    .east_r_last   (r_last[1]),
    .east_b_valid  (b_valid[1]),
    .east_b_id     (b_id[1]),
    .east_b_resp   (b_resp[1]),
    .r_valid       (r_valid[0]),
    .r_id          (r_id[0]),
    .r_data        (r_data[0]),
    .r_resp        (r_resp[0]),
    .r_last        (r_last[0]),
    .b_valid       (b_valid[0]),
    .b_id          (b_id[0]),
    .b_resp        (b_resp[0])
  );

  fpc_column_hub #(
    .STREAM_SOURCES (3)
  ) u_hub_1 (
    .clk           (top_clk),
    .rst           (core_rst),
    .bus_valid     (bus_valid[1]),
    .bus_op        (bus_op),
    .bus_fp        (bus_fp),
    .bus_tag       (bus_tag),
    .bus_addr      (bus_addr),
    .bus_credit    (bus_credit[1]),
    .req_valid     (req_valid[1]),
    .req_op        (req_op[1]),
    .req_fp        (req_fp[1]),
    .req_tag       (req_tag[1]),
    .req_addr      (req_addr[1]),
    .req_credit    (req_credit[1]),
    .rsp_valid     (rsp_valid[1]),
    .rsp_tag       (rsp_tag[1]),
    .rsp_status    (rsp_status[1]),
    .rsp_addr      (rsp_addr[1]),
    .rsp_credit    (rsp_credit[1]),
    .column_valid  (column_valid[1]),
    .column_data   (column_data[1]),
    .column_credit (column_credit[1]),
    .ar_valid      ({ar_stream_valid[0], ar_valid[1]}),
    .ar_data       ({ar_stream_data[0], ar_id[1][1], ar_addr[1][1][39:6], ar_id[1][0], ar_addr[1][0][39:6]}),
    .ar_taken      ({ar_stream_taken[0], ar_credit[1]}),
    .east_ar_valid (ar_stream_valid[1]),
    .east_ar_data  (ar_stream_data[1]),
    .east_ar_taken (ar_stream_taken[1]),
    .wb_valid      ({wb_stream_valid[0], wb_valid[1]}),
    .wb_data       ({wb_stream_data[0], wb_id[1][1], wb_addr[1][1][39:4], wb_entry[1][1], wb_id[1][0], wb_addr[1][0][39:4], wb_entry[1][0]}),
    .wb_taken      ({wb_stream_taken[0], wb_credit[1]}),
    .east_wb_valid (wb_stream_valid[1]),
    .east_wb_data  (wb_stream_data[1]),
    .east_wb_taken (wb_stream_taken[1]),
    .east_r_valid  (r_valid[2]),
    .east_r_id     (r_id[2]),
    .east_r_data   (r_data[2]),
    .east_r_resp   (r_resp[2]),
    .east_r_last   (r_last[2]),
    .east_b_valid  (b_valid[2]),
    .east_b_id     (b_id[2]),
    .east_b_resp   (b_resp[2]),
    .r_valid       (r_valid[1]),
    .r_id          (r_id[1]),
    .r_data        (r_data[1]),
    .r_resp        (r_resp[1]),
    .r_last        (r_last[1]),
    .b_valid       (b_valid[1]),
    .b_id          (b_id[1]),
    .b_resp        (b_resp[1])
  );

  fpc_column_hub #(
    .STREAM_SOURCES (3)
  ) u_hub_2 (
    .clk           (top_clk),
    .rst           (core_rst),
    .bus_valid     (bus_valid[2]),
    .bus_op        (bus_op),
    .bus_fp        (bus_fp),
    .bus_tag       (bus_tag),
    .bus_addr      (bus_addr),
    .bus_credit    (bus_credit[2]),
    .req_valid     (req_valid[2]),
    .req_op        (req_op[2]),
    .req_fp        (req_fp[2]),
    .req_tag       (req_tag[2]),
    .req_addr      (req_addr[2]),
    .req_credit    (req_credit[2]),
    .rsp_valid     (rsp_valid[2]),
    .rsp_tag       (rsp_tag[2]),
    .rsp_status    (rsp_status[2]),
    .rsp_addr      (rsp_addr[2]),
    .rsp_credit    (rsp_credit[2]),
    .column_valid  (column_valid[2]),
    .column_data   (column_data[2]),
    .column_credit (column_credit[2]),
    .ar_valid      ({ar_stream_valid[1], ar_valid[2]}),
    .ar_data       ({ar_stream_data[1], ar_id[2][1], ar_addr[2][1][39:6], ar_id[2][0], ar_addr[2][0][39:6]}),
    .ar_taken      ({ar_stream_taken[1], ar_credit[2]}),
    .east_ar_valid (ar_stream_valid[2]),
    .east_ar_data  (ar_stream_data[2]),
    .east_ar_taken (ar_stream_taken[2]),
    .wb_valid      ({wb_stream_valid[1], wb_valid[2]}),
    .wb_data       ({wb_stream_data[1], wb_id[2][1], wb_addr[2][1][39:4], wb_entry[2][1], wb_id[2][0], wb_addr[2][0][39:4], wb_entry[2][0]}),
    .wb_taken      ({wb_stream_taken[1], wb_credit[2]}),
    .east_wb_valid (wb_stream_valid[2]),
    .east_wb_data  (wb_stream_data[2]),
    .east_wb_taken (wb_stream_taken[2]),
    .east_r_valid  (r_valid[3]),
    .east_r_id     (r_id[3]),
    .east_r_data   (r_data[3]),
    .east_r_resp   (r_resp[3]),
    .east_r_last   (r_last[3]),
    .east_b_valid  (b_valid[3]),
    .east_b_id     (b_id[3]),
    .east_b_resp   (b_resp[3]),
    .r_valid       (r_valid[2]),
    .r_id          (r_id[2]),
    .r_data        (r_data[2]),
    .r_resp        (r_resp[2]),
    .r_last        (r_last[2]),
    .b_valid       (b_valid[2]),
    .b_id          (b_id[2]),
    .b_resp        (b_resp[2])
  );

  fpc_column_hub #(
    .STREAM_SOURCES (3)
  ) u_hub_3 (
    .clk           (top_clk),
    .rst           (core_rst),
    .bus_valid     (bus_valid[3]),
    .bus_op        (bus_op),
    .bus_fp        (bus_fp),
    .bus_tag       (bus_tag),
    .bus_addr      (bus_addr),
    .bus_credit    (bus_credit[3]),
    .req_valid     (req_valid[3]),
    .req_op        (req_op[3]),
    .req_fp        (req_fp[3]),
    .req_tag       (req_tag[3]),
    .req_addr      (req_addr[3]),
    .req_credit    (req_credit[3]),
    .rsp_valid     (rsp_valid[3]),
    .rsp_tag       (rsp_tag[3]),
    .rsp_status    (rsp_status[3]),
    .rsp_addr      (rsp_addr[3]),
    .rsp_credit    (rsp_credit[3]),
    .column_valid  (column_valid[3]),
    .column_data   (column_data[3]),
    .column_credit (column_credit[3]),
    .ar_valid      ({ar_stream_valid[2], ar_valid[3]}),
    .ar_data       ({ar_stream_data[2], ar_id[3][1], ar_addr[3][1][39:6], ar_id[3][0], ar_addr[3][0][39:6]}),
    .ar_taken      ({ar_stream_taken[2], ar_credit[3]}),
    .east_ar_valid (ar_stream_valid[3]),
    .east_ar_data  (ar_stream_data[3]),
    .east_ar_taken (ar_stream_taken[3]),
    .wb_valid      ({wb_stream_valid[2], wb_valid[3]}),
    .wb_data       ({wb_stream_data[2], wb_id[3][1], wb_addr[3][1][39:4], wb_entry[3][1], wb_id[3][0], wb_addr[3][0][39:4], wb_entry[3][0]}),
    .wb_taken      ({wb_stream_taken[2], wb_credit[3]}),
    .east_wb_valid (wb_stream_valid[3]),
    .east_wb_data  (wb_stream_data[3]),
    .east_wb_taken (wb_stream_taken[3]),
    .east_r_valid  (r_valid[4]),
    .east_r_id     (r_id[4]),
    .east_r_data   (r_data[4]),
    .east_r_resp   (r_resp[4]),
    .east_r_last   (r_last[4]),
    .east_b_valid  (b_valid[4]),
    .east_b_id     (b_id[4]),
    .east_b_resp   (b_resp[4]),
    .r_valid       (r_valid[3]),
    .r_id          (r_id[3]),
    .r_data        (r_data[3]),
    .r_resp        (r_resp[3]),
    .r_last        (r_last[3]),
    .b_valid       (b_valid[3]),
    .b_id          (b_id[3]),
    .b_resp        (b_resp[3])
  );

  // east AXI4 master
  fpc_axi_master u_axi_master (
    .clk           (top_clk),
    .rst           (core_rst),
    .port_rst      (east_rst),
    .ar_in_valid   (ar_stream_valid[3]),
    .ar_in_data    (ar_stream_data[3]),
    .ar_in_taken   (ar_stream_taken[3]),
    .wb_in_valid   (wb_stream_valid[3]),
    .wb_in_data    (wb_stream_data[3]),
    .wb_in_taken   (wb_stream_taken[3]),
    .r_valid       (r_valid[4]),
    .r_id          (r_id[4]),
    .r_data        (r_data[4]),
    .r_resp        (r_resp[4]),
    .r_last        (r_last[4]),
    .b_valid       (b_valid[4]),
    .b_id          (b_id[4]),
    .b_resp        (b_resp[4]),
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
    .m_axi_bresp   (m_axi_bresp)
  );

  // flash write-data bus
  fpc_flash_bus u_flash_bus (
    .clk    (top_clk),
    .fw_in  (fw_in),
    .fw_out (fw_out)
  );

  // top ring node and registers
  fpc_ring_node u_ring_node (
    .ring_clk       (top_ring_clk),
    .ring_rst       (ring_rst),
    .test_mode      (test_mode),
    .node_id        (4'd8),
    .core_rst       (core_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_in_done   (ring_in_done),
    .ring_in_error  (ring_in_error),
    .ring_out_valid (ring_valid[0]),
    .ring_out_write (ring_write[0]),
    .ring_out_node  (ring_node[0]),
    .ring_out_addr  (ring_addr[0]),
    .ring_out_data  (ring_data[0]),
    .ring_out_done  (ring_done[0]),
    .ring_out_error (ring_error[0]),
    .xing_req       (xing_req),
    .xing_write     (xing_write),
    .xing_addr      (xing_addr),
    .xing_wdata     (xing_wdata),
    .xing_ack       (xing_ack),
    .xing_rdata     (xing_rdata),
    .xing_error     (xing_error)
  );

  fpc_ring_target u_ring_target (
    .clk        (top_clk),
    .rst        (core_rst),
    .xing_req   (xing_req),
    .xing_write (xing_write),
    .xing_addr  (xing_addr),
    .xing_wdata (xing_wdata),
    .xing_ack   (xing_ack),
    .xing_rdata (xing_rdata),
    .xing_error (xing_error),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_rdata  (acc_rdata),
    .acc_error  (acc_error)
  );

  fpc_top_regs u_top_regs (
    .clk        (top_clk),
    .rst        (core_rst),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_rdata  (acc_rdata),
    .acc_error  (acc_error),
    .top_enable (top_enable)
  );

  // slices, with the ring and the scan channels in the order 0, 4, 1, 5, 2, 6, 3, 7

  fpc_slice u_slice_0 (
    .clk            (column_clk[0]),
    .ring_clk       (column_ring_clk[0]),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_chain[1]),
    .slice_id       (3'd0),
    .req_valid      (req_valid[0][0]),
    .req_op         (req_op[0]),
    .req_fp         (req_fp[0]),
    .req_tag        (req_tag[0]),
    .req_addr       (req_addr[0]),
    .req_credit     (req_credit[0][0]),
    .rsp_valid      (rsp_valid[0][0]),
    .rsp_tag        (rsp_tag[0][0]),
    .rsp_status     (rsp_status[0][0]),
    .rsp_addr       (rsp_addr[0][0]),
    .rsp_credit     (rsp_credit[0][0]),
    .ar_valid       (ar_valid[0][0]),
    .ar_id          (ar_id[0][0]),
    .ar_addr        (ar_addr[0][0]),
    .ar_credit      (ar_credit[0][0]),
    .wb_valid       (wb_valid[0][0]),
    .wb_id          (wb_id[0][0]),
    .wb_addr        (wb_addr[0][0]),
    .wb_entry       (wb_entry[0][0]),
    .wb_credit      (wb_credit[0][0]),
    .r_valid        (r_valid[0]),
    .r_id           (r_id[0]),
    .r_data         (r_data[0]),
    .r_resp         (r_resp[0]),
    .r_last         (r_last[0]),
    .b_valid        (b_valid[0]),
    .b_id           (b_id[0]),
    .b_resp         (b_resp[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_write  (ring_write[0]),
    .ring_in_node   (ring_node[0]),
    .ring_in_addr   (ring_addr[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_done   (ring_done[0]),
    .ring_in_error  (ring_error[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_write (ring_write[1]),
    .ring_out_node  (ring_node[1]),
    .ring_out_addr  (ring_addr[1]),
    .ring_out_data  (ring_data[1]),
    .ring_out_done  (ring_done[1]),
    .ring_out_error (ring_error[1])
  );

  fpc_slice u_slice_1 (
    .clk            (column_clk[1]),
    .ring_clk       (column_ring_clk[1]),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_enable),
    .scan_in        (scan_lockup[0]),
    .scan_out       (scan_chain[3]),
    .slice_id       (3'd1),
    .req_valid      (req_valid[1][0]),
    .req_op         (req_op[1]),
    .req_fp         (req_fp[1]),
    .req_tag        (req_tag[1]),
    .req_addr       (req_addr[1]),
    .req_credit     (req_credit[1][0]),
    .rsp_valid      (rsp_valid[1][0]),
    .rsp_tag        (rsp_tag[1][0]),
    .rsp_status     (rsp_status[1][0]),
    .rsp_addr       (rsp_addr[1][0]),
    .rsp_credit     (rsp_credit[1][0]),
    .ar_valid       (ar_valid[1][0]),
    .ar_id          (ar_id[1][0]),
    .ar_addr        (ar_addr[1][0]),
    .ar_credit      (ar_credit[1][0]),
    .wb_valid       (wb_valid[1][0]),
    .wb_id          (wb_id[1][0]),
    .wb_addr        (wb_addr[1][0]),
    .wb_entry       (wb_entry[1][0]),
    .wb_credit      (wb_credit[1][0]),
    .r_valid        (r_valid[1]),
    .r_id           (r_id[1]),
    .r_data         (r_data[1]),
    .r_resp         (r_resp[1]),
    .r_last         (r_last[1]),
    .b_valid        (b_valid[1]),
    .b_id           (b_id[1]),
    .b_resp         (b_resp[1]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_write  (ring_write[2]),
    .ring_in_node   (ring_node[2]),
    .ring_in_addr   (ring_addr[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_done   (ring_done[2]),
    .ring_in_error  (ring_error[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_write (ring_write[3]),
    .ring_out_node  (ring_node[3]),
    .ring_out_addr  (ring_addr[3]),
    .ring_out_data  (ring_data[3]),
    .ring_out_done  (ring_done[3]),
    .ring_out_error (ring_error[3])
  );

  fpc_slice u_slice_2 (
    .clk            (column_clk[2]),
    .ring_clk       (column_ring_clk[2]),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_enable),
    .scan_in        (scan_lockup[1]),
    .scan_out       (scan_chain[5]),
    .slice_id       (3'd2),
    .req_valid      (req_valid[2][0]),
    .req_op         (req_op[2]),
    .req_fp         (req_fp[2]),
    .req_tag        (req_tag[2]),
    .req_addr       (req_addr[2]),
    .req_credit     (req_credit[2][0]),
    .rsp_valid      (rsp_valid[2][0]),
    .rsp_tag        (rsp_tag[2][0]),
    .rsp_status     (rsp_status[2][0]),
    .rsp_addr       (rsp_addr[2][0]),
    .rsp_credit     (rsp_credit[2][0]),
    .ar_valid       (ar_valid[2][0]),
    .ar_id          (ar_id[2][0]),
    .ar_addr        (ar_addr[2][0]),
    .ar_credit      (ar_credit[2][0]),
    .wb_valid       (wb_valid[2][0]),
    .wb_id          (wb_id[2][0]),
    .wb_addr        (wb_addr[2][0]),
    .wb_entry       (wb_entry[2][0]),
    .wb_credit      (wb_credit[2][0]),
    .r_valid        (r_valid[2]),
    .r_id           (r_id[2]),
    .r_data         (r_data[2]),
    .r_resp         (r_resp[2]),
    .r_last         (r_last[2]),
    .b_valid        (b_valid[2]),
    .b_id           (b_id[2]),
    .b_resp         (b_resp[2]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_write  (ring_write[4]),
    .ring_in_node   (ring_node[4]),
    .ring_in_addr   (ring_addr[4]),
    .ring_in_data   (ring_data[4]),
    .ring_in_done   (ring_done[4]),
    .ring_in_error  (ring_error[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_write (ring_write[5]),
    .ring_out_node  (ring_node[5]),
    .ring_out_addr  (ring_addr[5]),
    .ring_out_data  (ring_data[5]),
    .ring_out_done  (ring_done[5]),
    .ring_out_error (ring_error[5])
  );

  fpc_slice u_slice_3 (
    .clk            (column_clk[3]),
    .ring_clk       (column_ring_clk[3]),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_enable),
    .scan_in        (scan_lockup[2]),
    .scan_out       (scan_chain[7]),
    .slice_id       (3'd3),
    .req_valid      (req_valid[3][0]),
    .req_op         (req_op[3]),
    .req_fp         (req_fp[3]),
    .req_tag        (req_tag[3]),
    .req_addr       (req_addr[3]),
    .req_credit     (req_credit[3][0]),
    .rsp_valid      (rsp_valid[3][0]),
    .rsp_tag        (rsp_tag[3][0]),
    .rsp_status     (rsp_status[3][0]),
    .rsp_addr       (rsp_addr[3][0]),
    .rsp_credit     (rsp_credit[3][0]),
    .ar_valid       (ar_valid[3][0]),
    .ar_id          (ar_id[3][0]),
    .ar_addr        (ar_addr[3][0]),
    .ar_credit      (ar_credit[3][0]),
    .wb_valid       (wb_valid[3][0]),
    .wb_id          (wb_id[3][0]),
    .wb_addr        (wb_addr[3][0]),
    .wb_entry       (wb_entry[3][0]),
    .wb_credit      (wb_credit[3][0]),
    .r_valid        (r_valid[3]),
    .r_id           (r_id[3]),
    .r_data         (r_data[3]),
    .r_resp         (r_resp[3]),
    .r_last         (r_last[3]),
    .b_valid        (b_valid[3]),
    .b_id           (b_id[3]),
    .b_resp         (b_resp[3]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_write  (ring_write[6]),
    .ring_in_node   (ring_node[6]),
    .ring_in_addr   (ring_addr[6]),
    .ring_in_data   (ring_data[6]),
    .ring_in_done   (ring_done[6]),
    .ring_in_error  (ring_error[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_write (ring_write[7]),
    .ring_out_node  (ring_node[7]),
    .ring_out_addr  (ring_addr[7]),
    .ring_out_data  (ring_data[7]),
    .ring_out_done  (ring_done[7]),
    .ring_out_error (ring_error[7])
  );

  fpc_slice u_slice_4 (
    .clk            (column_clk[0]),
    .ring_clk       (column_ring_clk[0]),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_enable),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2]),
    .slice_id       (3'd4),
    .req_valid      (req_valid[0][1]),
    .req_op         (req_op[0]),
    .req_fp         (req_fp[0]),
    .req_tag        (req_tag[0]),
    .req_addr       (req_addr[0]),
    .req_credit     (req_credit[0][1]),
    .rsp_valid      (rsp_valid[0][1]),
    .rsp_tag        (rsp_tag[0][1]),
    .rsp_status     (rsp_status[0][1]),
    .rsp_addr       (rsp_addr[0][1]),
    .rsp_credit     (rsp_credit[0][1]),
    .ar_valid       (ar_valid[0][1]),
    .ar_id          (ar_id[0][1]),
    .ar_addr        (ar_addr[0][1]),
    .ar_credit      (ar_credit[0][1]),
    .wb_valid       (wb_valid[0][1]),
    .wb_id          (wb_id[0][1]),
    .wb_addr        (wb_addr[0][1]),
    .wb_entry       (wb_entry[0][1]),
    .wb_credit      (wb_credit[0][1]),
    .r_valid        (r_valid[0]),
    .r_id           (r_id[0]),
    .r_data         (r_data[0]),
    .r_resp         (r_resp[0]),
    .r_last         (r_last[0]),
    .b_valid        (b_valid[0]),
    .b_id           (b_id[0]),
    .b_resp         (b_resp[0]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_write  (ring_write[1]),
    .ring_in_node   (ring_node[1]),
    .ring_in_addr   (ring_addr[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_done   (ring_done[1]),
    .ring_in_error  (ring_error[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_write (ring_write[2]),
    .ring_out_node  (ring_node[2]),
    .ring_out_addr  (ring_addr[2]),
    .ring_out_data  (ring_data[2]),
    .ring_out_done  (ring_done[2]),
    .ring_out_error (ring_error[2])
  );

  fpc_slice u_slice_5 (
    .clk            (column_clk[1]),
    .ring_clk       (column_ring_clk[1]),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_enable),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4]),
    .slice_id       (3'd5),
    .req_valid      (req_valid[1][1]),
    .req_op         (req_op[1]),
    .req_fp         (req_fp[1]),
    .req_tag        (req_tag[1]),
    .req_addr       (req_addr[1]),
    .req_credit     (req_credit[1][1]),
    .rsp_valid      (rsp_valid[1][1]),
    .rsp_tag        (rsp_tag[1][1]),
    .rsp_status     (rsp_status[1][1]),
    .rsp_addr       (rsp_addr[1][1]),
    .rsp_credit     (rsp_credit[1][1]),
    .ar_valid       (ar_valid[1][1]),
    .ar_id          (ar_id[1][1]),
    .ar_addr        (ar_addr[1][1]),
    .ar_credit      (ar_credit[1][1]),
    .wb_valid       (wb_valid[1][1]),
    .wb_id          (wb_id[1][1]),
    .wb_addr        (wb_addr[1][1]),
    .wb_entry       (wb_entry[1][1]),
    .wb_credit      (wb_credit[1][1]),
    .r_valid        (r_valid[1]),
    .r_id           (r_id[1]),
    .r_data         (r_data[1]),
    .r_resp         (r_resp[1]),
    .r_last         (r_last[1]),
    .b_valid        (b_valid[1]),
    .b_id           (b_id[1]),
    .b_resp         (b_resp[1]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_write  (ring_write[3]),
    .ring_in_node   (ring_node[3]),
    .ring_in_addr   (ring_addr[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_done   (ring_done[3]),
    .ring_in_error  (ring_error[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_write (ring_write[4]),
    .ring_out_node  (ring_node[4]),
    .ring_out_addr  (ring_addr[4]),
    .ring_out_data  (ring_data[4]),
    .ring_out_done  (ring_done[4]),
    .ring_out_error (ring_error[4])
  );

  fpc_slice u_slice_6 (
    .clk            (column_clk[2]),
    .ring_clk       (column_ring_clk[2]),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_enable),
    .scan_in        (scan_chain[5]),
    .scan_out       (scan_chain[6]),
    .slice_id       (3'd6),
    .req_valid      (req_valid[2][1]),
    .req_op         (req_op[2]),
    .req_fp         (req_fp[2]),
    .req_tag        (req_tag[2]),
    .req_addr       (req_addr[2]),
    .req_credit     (req_credit[2][1]),
    .rsp_valid      (rsp_valid[2][1]),
    .rsp_tag        (rsp_tag[2][1]),
    .rsp_status     (rsp_status[2][1]),
    .rsp_addr       (rsp_addr[2][1]),
    .rsp_credit     (rsp_credit[2][1]),
    .ar_valid       (ar_valid[2][1]),
    .ar_id          (ar_id[2][1]),
    .ar_addr        (ar_addr[2][1]),
    .ar_credit      (ar_credit[2][1]),
    .wb_valid       (wb_valid[2][1]),
    .wb_id          (wb_id[2][1]),
    .wb_addr        (wb_addr[2][1]),
    .wb_entry       (wb_entry[2][1]),
    .wb_credit      (wb_credit[2][1]),
    .r_valid        (r_valid[2]),
    .r_id           (r_id[2]),
    .r_data         (r_data[2]),
    .r_resp         (r_resp[2]),
    .r_last         (r_last[2]),
    .b_valid        (b_valid[2]),
    .b_id           (b_id[2]),
    .b_resp         (b_resp[2]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_write  (ring_write[5]),
    .ring_in_node   (ring_node[5]),
    .ring_in_addr   (ring_addr[5]),
    .ring_in_data   (ring_data[5]),
    .ring_in_done   (ring_done[5]),
    .ring_in_error  (ring_error[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_write (ring_write[6]),
    .ring_out_node  (ring_node[6]),
    .ring_out_addr  (ring_addr[6]),
    .ring_out_data  (ring_data[6]),
    .ring_out_done  (ring_done[6]),
    .ring_out_error (ring_error[6])
  );

  fpc_slice u_slice_7 (
    .clk            (column_clk[3]),
    .ring_clk       (column_ring_clk[3]),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_enable),
    .scan_in        (scan_chain[7]),
    .scan_out       (scan_chain[8]),
    .slice_id       (3'd7),
    .req_valid      (req_valid[3][1]),
    .req_op         (req_op[3]),
    .req_fp         (req_fp[3]),
    .req_tag        (req_tag[3]),
    .req_addr       (req_addr[3]),
    .req_credit     (req_credit[3][1]),
    .rsp_valid      (rsp_valid[3][1]),
    .rsp_tag        (rsp_tag[3][1]),
    .rsp_status     (rsp_status[3][1]),
    .rsp_addr       (rsp_addr[3][1]),
    .rsp_credit     (rsp_credit[3][1]),
    .ar_valid       (ar_valid[3][1]),
    .ar_id          (ar_id[3][1]),
    .ar_addr        (ar_addr[3][1]),
    .ar_credit      (ar_credit[3][1]),
    .wb_valid       (wb_valid[3][1]),
    .wb_id          (wb_id[3][1]),
    .wb_addr        (wb_addr[3][1]),
    .wb_entry       (wb_entry[3][1]),
    .wb_credit      (wb_credit[3][1]),
    .r_valid        (r_valid[3]),
    .r_id           (r_id[3]),
    .r_data         (r_data[3]),
    .r_resp         (r_resp[3]),
    .r_last         (r_last[3]),
    .b_valid        (b_valid[3]),
    .b_id           (b_id[3]),
    .b_resp         (b_resp[3]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_write  (ring_write[7]),
    .ring_in_node   (ring_node[7]),
    .ring_in_addr   (ring_addr[7]),
    .ring_in_data   (ring_data[7]),
    .ring_in_done   (ring_done[7]),
    .ring_in_error  (ring_error[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_write (ring_write[8]),
    .ring_out_node  (ring_node[8]),
    .ring_out_addr  (ring_addr[8]),
    .ring_out_data  (ring_data[8]),
    .ring_out_done  (ring_done[8]),
    .ring_out_error (ring_error[8])
  );

  // lockup latches where a channel passes from column k to column k+1
  for (genvar column = 0; column < 3; column++) begin : g_lockup
    for (genvar channel = 0; channel < 8; channel++) begin : g_channel
      fpc_lockup u_lockup (
        .clk (lockup_clk[column]),
        .d   (scan_chain[2 * column + 2][channel]),
        .q   (scan_lockup[column][channel])
      );
    end
  end

  assign scan_out = scan_chain[8];

  // ring output register at the west edge
  always_ff @(posedge top_ring_clk) begin
    if (ring_rst) ring_out_valid_q <= 1'b0;
    else ring_out_valid_q <= ring_valid[8];
  end

  always_ff @(posedge top_ring_clk) begin
    if (ring_valid[8]) begin
      ring_out_write <= ring_write[8];
      ring_out_node <= ring_node[8];
      ring_out_addr <= ring_addr[8];
      ring_out_data <= ring_data[8];
      ring_out_done <= ring_done[8];
      ring_out_error <= ring_error[8];
    end
  end

  assign ring_out_valid = ring_out_valid_q & ~ring_rst;

endmodule
