module fpc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TOP_NODE = 8;
  localparam int RING_ORDER [9] = '{TOP_NODE, 0, 4, 1, 5, 2, 6, 3, 7};
  localparam int CTRL = 'h00;
  localparam int STATUS = 'h01;
  localparam int TOP_ID = 'h01;
  localparam int INDEX_BASE_LO = 'h02;
  localparam int INDEX_BASE_HI = 'h03;
  localparam int BUCKET_BITS = 'h04;
  localparam int PARITY_INJECT = 'h05;
  localparam int BIST_START = 'h06;
  localparam int PARITY_ERRORS = 'h07;
  localparam int WB_ERRORS = 'h08;
  localparam int READ_ERRORS = 'h09;
  localparam int RESET_SEEN = 'h0a;

  localparam bit [31:0] INIT_DONE = 32'h01;
  localparam bit [31:0] BIST_BUSY = 32'h02;
  localparam bit [31:0] BIST_DONE = 32'h04;
  localparam bit [31:0] BIST_FAIL = 32'h08;
  localparam bit [31:0] IDLE = 32'h10;
  localparam bit [31:0] WAS_ENABLED = 32'h20;

  localparam bit [1:0] ABSENT = 2'd0;
  localparam bit [1:0] PRESENT = 2'd1;
  localparam bit [1:0] ERROR = 2'd3;

  localparam int KIND_EMPTY = 0;
  localparam int KIND_MATCH = 1;
  localparam int KIND_BAD_PARITY = 4;

  localparam int MSHR_ENTRIES = 12;

  localparam realtime RESET_LENGTH = 40.0ns;

  // a read's handshake lasts five ring cycles from its arrival at the node to
  // the fall of the synchronized acknowledge, and the reset sweep one more
  localparam realtime RESET_SWEEP_SPAN = 60.0ns;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic test_clk;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  logic dp_req_valid;
  logic dp_req_ready;
  logic dp_req_op;
  logic [95:0] dp_req_fp;
  logic [9:0] dp_req_tag;
  logic [39:0] dp_req_addr;
  logic dp_rsp_valid;
  logic [9:0] dp_rsp_tag;
  logic [1:0] dp_rsp_status;
  logic [39:0] dp_rsp_addr;

  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [7:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [7:0] m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [7:0] m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [7:0] m_axi_bid;
  logic [1:0] m_axi_bresp;

  logic [271:0] fw_in;
  logic [271:0] fw_out;

  logic ring_in_valid;
  logic ring_in_write;
  logic [3:0] ring_in_node;
  logic [5:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic ring_in_done;
  logic ring_in_error;
  logic ring_out_valid;
  logic ring_out_write;
  logic [3:0] ring_out_node;
  logic [5:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic ring_out_done;
  logic ring_out_error;

  // Inputs reach the design a little after the clock edge at which the bench
  // drives them. The design's clocks pass through its clock muxes, so a value
  // driven exactly at the edge would otherwise race the registers behind them.
  localparam realtime INPUT_SKEW = 100ps;

  logic [7:0] scan_in_at_dut;
  assign #(INPUT_SKEW) scan_in_at_dut = scan_in;
  logic dp_req_valid_at_dut;
  assign #(INPUT_SKEW) dp_req_valid_at_dut = dp_req_valid;
  logic dp_req_op_at_dut;
  assign #(INPUT_SKEW) dp_req_op_at_dut = dp_req_op;
  logic [95:0] dp_req_fp_at_dut;
  assign #(INPUT_SKEW) dp_req_fp_at_dut = dp_req_fp;
  logic [9:0] dp_req_tag_at_dut;
  assign #(INPUT_SKEW) dp_req_tag_at_dut = dp_req_tag;
  logic [39:0] dp_req_addr_at_dut;
  assign #(INPUT_SKEW) dp_req_addr_at_dut = dp_req_addr;
  logic m_axi_arready_at_dut;
  assign #(INPUT_SKEW) m_axi_arready_at_dut = m_axi_arready;
  logic m_axi_rvalid_at_dut;
  assign #(INPUT_SKEW) m_axi_rvalid_at_dut = m_axi_rvalid;
  logic [7:0] m_axi_rid_at_dut;
  assign #(INPUT_SKEW) m_axi_rid_at_dut = m_axi_rid;
  logic [255:0] m_axi_rdata_at_dut;
  assign #(INPUT_SKEW) m_axi_rdata_at_dut = m_axi_rdata;
  logic [1:0] m_axi_rresp_at_dut;
  assign #(INPUT_SKEW) m_axi_rresp_at_dut = m_axi_rresp;
  logic m_axi_rlast_at_dut;
  assign #(INPUT_SKEW) m_axi_rlast_at_dut = m_axi_rlast;
  logic m_axi_awready_at_dut;
  assign #(INPUT_SKEW) m_axi_awready_at_dut = m_axi_awready;
  logic m_axi_wready_at_dut;
  assign #(INPUT_SKEW) m_axi_wready_at_dut = m_axi_wready;
  logic m_axi_bvalid_at_dut;
  assign #(INPUT_SKEW) m_axi_bvalid_at_dut = m_axi_bvalid;
  logic [7:0] m_axi_bid_at_dut;
  assign #(INPUT_SKEW) m_axi_bid_at_dut = m_axi_bid;
  logic [1:0] m_axi_bresp_at_dut;
  assign #(INPUT_SKEW) m_axi_bresp_at_dut = m_axi_bresp;
  logic [271:0] fw_in_at_dut;
  assign #(INPUT_SKEW) fw_in_at_dut = fw_in;
  logic ring_in_valid_at_dut;
  assign #(INPUT_SKEW) ring_in_valid_at_dut = ring_in_valid;
  logic ring_in_write_at_dut;
  assign #(INPUT_SKEW) ring_in_write_at_dut = ring_in_write;
  logic [3:0] ring_in_node_at_dut;
  assign #(INPUT_SKEW) ring_in_node_at_dut = ring_in_node;
  logic [5:0] ring_in_addr_at_dut;
  assign #(INPUT_SKEW) ring_in_addr_at_dut = ring_in_addr;
  logic [31:0] ring_in_data_at_dut;
  assign #(INPUT_SKEW) ring_in_data_at_dut = ring_in_data;
  logic ring_in_done_at_dut;
  assign #(INPUT_SKEW) ring_in_done_at_dut = ring_in_done;
  logic ring_in_error_at_dut;
  assign #(INPUT_SKEW) ring_in_error_at_dut = ring_in_error;

  fpc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in_at_dut),
    .scan_out      (scan_out),
    .dp_req_valid  (dp_req_valid_at_dut),
    .dp_req_ready  (dp_req_ready),
    .dp_req_op     (dp_req_op_at_dut),
    .dp_req_fp     (dp_req_fp_at_dut),
    .dp_req_tag    (dp_req_tag_at_dut),
    .dp_req_addr   (dp_req_addr_at_dut),
    .dp_rsp_valid  (dp_rsp_valid),
    .dp_rsp_tag    (dp_rsp_tag),
    .dp_rsp_status (dp_rsp_status),
    .dp_rsp_addr   (dp_rsp_addr),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready_at_dut),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid_at_dut),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (m_axi_rid_at_dut),
    .m_axi_rdata   (m_axi_rdata_at_dut),
    .m_axi_rresp   (m_axi_rresp_at_dut),
    .m_axi_rlast   (m_axi_rlast_at_dut),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready_at_dut),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready_at_dut),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid_at_dut),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid_at_dut),
    .m_axi_bresp   (m_axi_bresp_at_dut),
    .fw_in         (fw_in_at_dut),
    .fw_out        (fw_out),
    .ring_in_valid (ring_in_valid_at_dut),
    .ring_in_write (ring_in_write_at_dut),
    .ring_in_node  (ring_in_node_at_dut),
    .ring_in_addr  (ring_in_addr_at_dut),
    .ring_in_data  (ring_in_data_at_dut),
    .ring_in_done  (ring_in_done_at_dut),
    .ring_in_error (ring_in_error_at_dut),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_node (ring_out_node),
    .ring_out_addr (ring_out_addr),
    .ring_out_data (ring_out_data),
    .ring_out_done (ring_out_done),
    .ring_out_error(ring_out_error)
  );

  fpc_tb_model u_model ();

  fpc_tb_mem u_mem (
    .clk           (clk),
    .rst_n         (rst_n),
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

  fpc_tb_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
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

  fpc_tb_req u_req (
    .clk           (clk),
    .rst_n         (rst_n),
    .dp_req_valid  (dp_req_valid),
    .dp_req_ready  (dp_req_ready),
    .dp_req_op     (dp_req_op),
    .dp_req_fp     (dp_req_fp),
    .dp_req_tag    (dp_req_tag),
    .dp_req_addr   (dp_req_addr),
    .dp_rsp_valid  (dp_rsp_valid),
    .dp_rsp_tag    (dp_rsp_tag),
    .dp_rsp_status (dp_rsp_status),
    .dp_rsp_addr   (dp_rsp_addr)
  );

  string test;
  int seed;
  longint cycle;
  realtime watchdog_limit;

  function automatic void fail(input string message);
    u_model.model.fail(message, cycle);
  endfunction

  function automatic void note(input string message);
    $display("%0s cycle %0d: %0s", test, cycle, message);
  endfunction

  // clocks
  realtime clk_period;
  realtime clk_rise;
  realtime ring_rise;

  always @(negedge clk)
    cycle++;

  always @(posedge clk)
    clk_rise = $realtime;

  always @(posedge ring_clk)
    ring_rise = $realtime;

  // clk and ring_clk stay low while clocks_held is set
  bit clocks_held;

  initial begin
    real period_ns;
    realtime high;
    realtime low;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    clk_period = period_ns * 1ns;
    high = $floor(period_ns * 500.0) / 1000.0 * 1ns;
    low = period_ns * 1ns - high;
    clk = 1'b0;
    #(low);
    forever begin
      clk = !clocks_held;
      #(high);
      clk = 1'b0;
      #(low);
    end
  end

  // seed-dependent phases, drifting against clk
  initial begin
    int start_seed;
    if (!$value$plusargs("seed=%d", start_seed))
      start_seed = 1;
    ring_clk = 1'b0;
    #(real'((start_seed * 3761) % 9000 + 500) * 1ps);
    forever begin
      ring_clk = !clocks_held;
      #5.0ns;
      ring_clk = 1'b0;
      #5.0ns;
    end
  end

  initial begin
    int start_seed;
    if (!$value$plusargs("seed=%d", start_seed))
      start_seed = 1;
    test_clk = 1'b0;
    #(real'((start_seed * 577) % 2300 + 100) * 1ps);
    forever begin
      test_clk = 1'b1;
      #1.25ns;
      test_clk = 1'b0;
      #1.25ns;
    end
  end

  // flash bus, resets included
  // in test mode the top runs on test_ph0, so fw_out is checked against recent fw_in values
  logic [271:0] fw_seen [2];
  int fw_edges;
  bit [63:0] fw_word [5];
  logic [271:0] fw_recent [$];
  logic [271:0] fw_last;
  int fw_capture_edges;
  int fw_still_edges;
  int fw_longest;

  always @(posedge clk) begin
    if (test_mode) begin
      fw_edges = -1;
      fw_capture_edges = scan_en ? 0 : fw_capture_edges + 1;
      fw_still_edges = fw_out === fw_last ? fw_still_edges + 1 : 0;
      if (fw_still_edges > fw_longest)
        fw_longest = fw_still_edges;
      fw_last = fw_out;
      if (fw_capture_edges > 100) begin
        int found [$];
        found = fw_recent.find_first_index(value) with (value === fw_out);
        if (found.size() == 0)
          fail($sformatf("capture mode: fw_out %068x is none of the last %0d fw_in values", fw_out,
                         fw_recent.size()));
        if (fw_still_edges > 30)
          fail($sformatf("capture mode: fw_out unchanged for %0d clk edges", fw_still_edges));
      end
      fw_recent.push_front(fw_in);
      if (fw_recent.size() > 48)
        void'(fw_recent.pop_back());
    end else begin
      fw_capture_edges = 0;
      fw_recent.delete();
      if (fw_edges >= 2 && fw_out !== fw_seen[1])
        fail($sformatf("fw_out %068x, fw_in two edges earlier %068x", fw_out, fw_seen[1]));
    end
    fw_seen[1] = fw_seen[0];
    fw_seen[0] = fw_in;
    fw_edges++;
    for (int word = 0; word < 5; word++)
      fw_word[word] = u_model.random(4);
    fw_in <= {fw_word[4][15:0], fw_word[3], fw_word[2], fw_word[1], fw_word[0]};
  end

  // A netlist with scan chains shifts them while scan_en is high in test mode,
  // so its dedup, AXI4 and ring outputs carry chain data until both resets
  // have fallen. The memory, the scoreboard and the ring host ignore them then.
  bit chains_shifted;

  always @(scan_en or test_mode)
    if (scan_en && test_mode)
      chains_shifted = 1'b1;

  always @(negedge rst_n or negedge ring_rst_n)
    if (!rst_n && !ring_rst_n)
      chains_shifted = 1'b0;

  // ports held in reset
  int core_low_edges;
  int core_high_edges;
  bit core_judged;

  function automatic void check_ports_in_reset(input string when);
    if (dp_req_ready || dp_rsp_valid || m_axi_arvalid || m_axi_awvalid || m_axi_wvalid || m_axi_rready
        || m_axi_bready)
      fail($sformatf("%0s: dp_req_ready %0d dp_rsp_valid %0d arvalid %0d awvalid %0d wvalid %0d rready %0d bready %0d",
                     when, dp_req_ready, dp_rsp_valid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready,
                     m_axi_bready));
  endfunction

  // the assertion is asynchronous, so the ports close before the next clk edge
  always @(negedge rst_n) begin
    #1ps;
    if (!rst_n) begin
      core_judged = 1'b1;
      check_ports_in_reset("just after rst_n fell");
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_judged)
        check_ports_in_reset("during rst_n");
    end else begin
      core_low_edges = 0;
      core_high_edges++;
      if (core_judged && core_high_edges > 8 && !test_mode && (!m_axi_rready || !m_axi_bready))
        fail($sformatf("out of reset: rready %0d bready %0d", m_axi_rready, m_axi_bready));
    end
  end

  // each run sets its own limit in simulated time
  initial begin
    watchdog_limit = 100.0us;
    #1ns;
    while ($realtime < watchdog_limit)
      #1us;
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", watchdog_limit / 1ns));
    $fatal(1, "BENCH FAIL %0s: watchdog", test);
  end

  // ring register access
  task automatic ring_write(input int node, input int addr, input bit [31:0] data);
    u_ring.write_reg(node, addr, data);
  endtask

  task automatic ring_read(input int node, input int addr, output bit [31:0] data);
    u_ring.read_reg(node, addr, data);
  endtask

  task automatic ring_expect(input int node, input int addr, input bit [31:0] mask, input bit [31:0] expected,
                             input string what);
    u_ring.expect_reg(node, addr, mask, expected, what);
  endtask

  task automatic configure_slice(input int slice);
    bit [39:0] base;
    base = u_model.model.index_base[slice];
    ring_write(slice, INDEX_BASE_LO, base[31:0]);
    ring_write(slice, INDEX_BASE_HI, {24'd0, base[39:32]});
    ring_write(slice, BUCKET_BITS, 32'(u_model.model.bucket_bits[slice]));
  endtask

  task automatic wait_init(input int slice);
    bit [31:0] status;
    for (int poll = 0; poll < 60; poll++) begin
      ring_read(slice, STATUS, status);
      if (status & INIT_DONE)
        return;
    end
    fail($sformatf("slice %0d: INIT_DONE not set after 60 polls", slice));
  endtask

  task automatic start_up(input bit [7:0] slices);
    for (int slice = 0; slice < 8; slice++)
      if (slices[slice])
        configure_slice(slice);
    for (int slice = 0; slice < 8; slice++)
      if (slices[slice]) begin
        wait_init(slice);
        ring_write(slice, CTRL, 32'd1);
      end
    ring_write(TOP_NODE, CTRL, 32'd1);
  endtask

  task automatic clear_reset_seen();
    for (int node = 0; node <= TOP_NODE; node++) begin
      ring_write(node, RESET_SEEN, 32'd1);
      ring_expect(node, RESET_SEEN, 32'h1, 32'h0, "RESET_SEEN after writing 1");
    end
  endtask

  task automatic expect_reset_seen(input string what);
    for (int node = 0; node <= TOP_NODE; node++)
      ring_expect(node, RESET_SEEN, 32'h1, 32'h1, what);
  endtask

  // for bits < 0, B comes from a list that sets and clears every bit of
  // BUCKET_BITS, turned by one place a run
  localparam int BUCKET_SIZES [8] = '{0, 15, 20, 5, 10, 19, 3, 12};

  function automatic void choose_config(input int bits, input bit one_base, input int turn = 0);
    bit [63:0] raw;
    bit [39:0] base;
    raw = u_model.random(0);
    base = {raw[39:6], 6'd0};
    for (int slice = 0; slice < 8; slice++) begin
      raw = u_model.random(0);
      u_model.model.index_base[slice] = one_base ? base : {raw[39:6], 6'd0};
      u_model.model.bucket_bits[slice] = bits >= 0 ? bits : BUCKET_SIZES[(slice + turn) % 8];
    end
  endfunction

  // requests
  function automatic int lookup(input bit [95:0] fp, input int group = 0);
    return u_req.push_full(1'b0, fp, 40'd0, 1'b0, 2'd0, 40'd0, 1'b0, 2'd0, 40'd0, 1'b0, group, 0);
  endfunction

  function automatic int insert(input bit [95:0] fp, input bit [39:0] addr);
    return u_req.push_full(1'b1, fp, addr, 1'b0, 2'd0, 40'd0, 1'b0, 2'd0, 40'd0, 1'b0, 0, 0);
  endfunction

  function automatic int timed_lookup(input bit [95:0] fp);
    return u_req.push_full(1'b0, fp, 40'd0, 1'b0, 2'd0, 40'd0, 1'b0, 2'd0, 40'd0, 1'b1, 0, 0);
  endfunction

  function automatic int timed_insert(input bit [95:0] fp, input bit [39:0] addr);
    return u_req.push_full(1'b1, fp, addr, 1'b0, 2'd0, 40'd0, 1'b0, 2'd0, 40'd0, 1'b1, 0, 0);
  endfunction

  function automatic int lookup_expect(input bit [95:0] fp, input bit [1:0] status, input bit [39:0] addr,
                                       input int group = 0);
    return u_req.push_full(1'b0, fp, 40'd0, 1'b1, status, addr, 1'b0, 2'd0, 40'd0, 1'b0, group, 0);
  endfunction

  function automatic int insert_at(input bit [95:0] fp, input bit [39:0] addr, input longint not_before);
    return u_req.push_full(1'b1, fp, addr, 1'b0, 2'd0, 40'd0, 1'b0, 2'd0, 40'd0, 1'b0, 0, not_before);
  endfunction

  function automatic bit [39:0] new_address();
    return u_model.random_address();
  endfunction

  int next_group = 1;

  function automatic int new_group();
    next_group++;
    return next_group;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // wait for late write-backs too
  int settled_run;

  always @(posedge clk)
    settled_run = u_req.quiet() && u_mem.idle() ? settled_run + 1 : 0;

  function automatic void report_unsettled(input string what, input int limit);
    if (!u_req.quiet())
      u_req.report_unquiet(what, limit);
    else
      fail($sformatf("%0s: the interconnect did not go idle: %0d reads and %0d write responses open", what,
                     u_mem.reads.size(), u_mem.responses.size()));
  endfunction

  task automatic settle(input string what, input int limit = 40000);
    longint deadline;
    deadline = cycle + longint'(limit);
    settled_run = 0;
    while (settled_run < 48 && cycle < deadline)
      @(posedge clk);
    if (settled_run < 48)
      report_unsettled(what, limit);
  endtask

  task automatic wait_requests(input int limit, input string what);
    longint deadline;
    deadline = cycle + longint'(limit);
    @(posedge clk);
    while (!u_req.quiet() && cycle < deadline)
      @(posedge clk);
    if (!u_req.quiet())
      u_req.report_unquiet(what, limit);
  endtask

  task automatic wait_reads(input bit [39:0] bucket, input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (u_mem.reads_of(bucket) < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_mem.reads_of(bucket) < count)
      fail($sformatf("%0s: %0d reads of bucket %010x, expected %0d", what, u_mem.reads_of(bucket), bucket, count));
  endtask

  task automatic wait_writes(input bit [39:0] slot, input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (u_mem.writes_of(slot) < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_mem.writes_of(slot) < count)
      fail($sformatf("%0s: %0d writes of slot %010x, expected %0d", what, u_mem.writes_of(slot), slot, count));
  endtask

  // predicted write-backs
  bit [135:0] expected_writes [$];
  int write_mark;

  function automatic void mark_writes();
    expected_writes.delete();
    write_mark = u_mem.write_log.size();
  endfunction

  function automatic void predict(input bit write_back, input bit [95:0] fp, input bit [39:0] addr);
    if (write_back)
      expected_writes.push_back({fp, addr});
  endfunction

  function automatic void check_writes(input string what);
    bit [135:0] seen [$];
    for (int i = write_mark; i < u_mem.write_log.size(); i++)
      seen.push_back({u_mem.write_log[i].fp, u_mem.write_log[i].addr});
    foreach (expected_writes[i]) begin
      int found [$];
      found = seen.find_first_index(item) with (item == expected_writes[i]);
      if (found.size() == 0)
        fail($sformatf("%0s: no write-back of fingerprint %024x address %010x", what, expected_writes[i][135:40],
                       expected_writes[i][39:0]));
      else
        seen.delete(found[0]);
    end
    foreach (seen[i])
      fail($sformatf("%0s: unexpected write-back of fingerprint %024x address %010x", what, seen[i][135:40],
                     seen[i][39:0]));
    mark_writes();
  endfunction

  // cache model, in request order
  function automatic int model_insert(input bit [95:0] fp, input bit [39:0] addr, input bit odd = 1'b0);
    bit [95:0] victim;
    bit [39:0] victim_addr;
    bit write_back;
    write_back = u_model.cache_insert(fp, addr, odd, victim, victim_addr);
    predict(write_back, victim, victim_addr);
    return insert(fp, addr);
  endfunction

  function automatic int model_lookup(input bit [95:0] fp, input bit timed = 1'b0);
    void'(u_model.cache_lookup(fp));
    return timed ? timed_lookup(fp) : lookup(fp);
  endfunction

  function automatic void model_fill(input bit [95:0] fp, input bit [1:0] status, input bit [39:0] addr,
                                     input bit dirty = 1'b0, input bit odd = 1'b0);
    bit [95:0] victim;
    bit [39:0] victim_addr;
    bit write_back;
    write_back = u_model.cache_fill(fp, status == PRESENT, addr, dirty, odd, victim, victim_addr);
    predict(write_back, victim, victim_addr);
  endfunction

  // new lines until fp is evicted
  task automatic evict(input bit [95:0] fp);
    bit [95:0] filler;
    int count;
    count = 0;
    while (u_model.cache_holds(fp) && count < 8) begin
      filler = u_model.set_neighbour(fp);
      u_model.plant(filler, KIND_EMPTY, 1'b0);
      void'(model_insert(filler, new_address()));
      count++;
    end
    if (u_model.cache_holds(fp))
      fail($sformatf("bench: fingerprint %024x still cached after 8 fillers", fp));
  endtask

  int used_sets [int];

  // sets still empty in the cache model
  function automatic int fresh_set(input int slice);
    int set;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      set = u_model.below(0, 256);
      if (!used_sets.exists(slice * 256 + set)) begin
        used_sets[slice * 256 + set] = 1;
        return set;
      end
    end
    $fatal(1, "no fresh set left in slice %0d", slice);
    return 0;
  endfunction

  function automatic bit [95:0] planted(input int slice, input int set, input int kind, input bit stale = 1'b0);
    bit [95:0] fp;
    fp = u_model.new_fingerprint(slice, set, -1);
    u_model.plant(fp, kind, stale);
    return fp;
  endfunction

  function automatic bit [95:0] planted_random(input int slice, input int set);
    bit [95:0] fp;
    fp = u_model.new_fingerprint(slice, set, -1);
    u_model.plant_random(fp);
    return fp;
  endfunction

  // random traffic
  bit [95:0] pool [$];

  function automatic void fill_pool(input int sparse, input int dense_sets, input int per_set, input bit [7:0] slices);
    bit [95:0] fp;
    int slice;
    int set;
    for (int i = 0; i < sparse; i++) begin
      do
        slice = u_model.below(0, 8);
      while (!slices[slice]);
      pool.push_back(planted_random(slice, -1));
    end
    slice = u_model.below(0, 8);
    for (int i = 0; i < dense_sets; i++) begin
      do
        slice = (slice + 1) % 8;
      while (!slices[slice]);
      set = u_model.below(0, 256);
      for (int j = 0; j < per_set; j++)
        if (u_model.try_fingerprint(slice, set, -1, fp)) begin
          u_model.plant_random(fp);
          pool.push_back(fp);
        end
    end
  endfunction

  function automatic void random_traffic(input int count, input int insert_percent);
    bit [95:0] fp;
    for (int i = 0; i < count; i++) begin
      fp = pool[u_model.below(0, pool.size())];
      if (u_model.chance(0, insert_percent))
        void'(insert(fp, new_address()));
      else
        void'(lookup(fp));
    end
  endfunction

  function automatic void memory_directed();
    u_mem.timing(100, 100, 100, 6, 6, 0, 0, 3, 3);
  endfunction

  function automatic void memory_random();
    u_mem.timing(u_model.between(0, 40, 100), u_model.between(0, 40, 100), u_model.between(0, 40, 100),
                 2, u_model.between(0, 10, 120), 3, 60, 1, u_model.between(0, 4, 60));
  endfunction

  // asynchronous resets
  task automatic core_reset(input realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input realtime length);
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
  endtask

  // the next ring_clk edge at least 100 ps from a clk edge, which holds for
  // the few cycles of one step because the clocks drift by 1 ps a ring cycle
  function automatic bit ring_edge_clear_of_clk();
    realtime since;
    realtime gap;
    since = ring_rise + 10.0ns - clk_rise;
    gap = since - $floor(since / clk_period) * clk_period;
    return gap > 100ps && gap < clk_period - 100ps;
  endfunction

  // rst_n falls after the last clk edge before the next ring_clk edge, so
  // that ring edge sees the core reset only if it asserts asynchronously
  task automatic core_reset_before_ring_edge();
    realtime ring_next;
    ring_next = ring_rise + 10.0ns;
    if (ring_next <= $realtime)
      ring_next += 10.0ns;
    do
      @(posedge clk);
    while ($realtime + clk_period <= ring_next);
    #((ring_next - $realtime) / 2);
    rst_n = 1'b0;
    u_req.clear_pending();
  endtask

  task automatic off_edge();
    @(posedge clk);
    #(real'(u_model.between(0, 100, 450)) * 1ps);
  endtask

  // after a core reset the index alone holds the values
  function automatic void forget_cache();
    u_model.resync_all();
    u_model.cache_clear();
    used_sets.delete();
  endfunction

  function automatic bit [95:0] planted_neighbour(input bit [95:0] of, input int kind, input bit stale = 1'b0);
    bit [95:0] fp;
    fp = u_model.set_neighbour(of);
    u_model.plant(fp, kind, stale);
    return fp;
  endfunction

  function automatic void shuffle(ref bit [95:0] lines [$]);
    bit [95:0] swap;
    int other;
    for (int i = lines.size() - 1; i > 0; i--) begin
      other = u_model.below(0, i + 1);
      swap = lines[i];
      lines[i] = lines[other];
      lines[other] = swap;
    end
  endfunction

  task automatic wait_offered(input int limit, input string what);
    int waited;
    waited = 0;
    while ((u_req.pending.size() > 0 || dp_req_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_req.pending.size() > 0 || dp_req_valid)
      fail($sformatf("%0s: %0d requests not accepted after %0d cycles", what, u_req.pending.size(), limit));
  endtask

  task automatic wait_answered(input int id, input int limit, input string what);
    int waited;
    waited = 0;
    while (!u_req.was_answered(id) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!u_req.was_answered(id))
      fail($sformatf("%0s: request %0d not answered within %0d cycles", what, id, limit));
  endtask

  // lookup hit stream
  task automatic hit_stream(input bit [95:0] lines [$], input int count, input string what);
    longint span;
    u_req.accept_log.delete();
    u_req.logging = 1'b1;
    for (int i = 0; i < count; i++)
      void'(lookup(lines[u_model.below(0, lines.size())]));
    wait_offered(count * 4, what);
    u_req.logging = 1'b0;
    span = u_req.accept_log[u_req.accept_log.size() - 1] - u_req.accept_log[0] + 1;
    if (u_req.accept_log.size() != count || span != longint'(count))
      fail($sformatf("%0s: %0d lookup hits taken over %0d cycles, dp_req_ready dropped", what,
                     u_req.accept_log.size(), span));
    else
      note($sformatf("%0s: %0d lookup hits in %0d consecutive cycles", what, count, span));
    settle(what);
  endtask

  // insert stream, spacing after the credits are used
  task automatic insert_stream(input bit [95:0] lines [$], input int count, input int skip, input int window,
                               input int period, input string what);
    longint span;
    u_req.accept_log.delete();
    u_req.logging = 1'b1;
    for (int i = 0; i < count; i++)
      void'(insert(lines[i % lines.size()], new_address()));
    wait_offered(count * 6, what);
    u_req.logging = 1'b0;
    span = u_req.accept_log[skip + window] - u_req.accept_log[skip];
    if (span < longint'(period * window - 2) || span > longint'(period * window + 2))
      fail($sformatf("%0s: %0d inserts took %0d cycles, expected %0d", what, window, span, period * window));
    else
      note($sformatf("%0s: %0d inserts in %0d cycles", what, window, span));
    settle(what);
  endtask

  task automatic run_workload();
    bit [95:0] hot [$];
    bit [95:0] fp;
    int id;
    int rate;
    int worst;
    int latency;
    int reads_before;
    int requests;
    int roll;
    longint span;
    watchdog_limit = 150.0us;
    choose_config(20, 1'b1);
    u_mem.timing(90, 90, 90, 20, 60, 2, 30, 4, 20);
    start_up(8'hff);

    // hot lines, two a set
    for (int slice = 0; slice < 8; slice++)
      for (int n = 0; n < 32; n++) begin
        int set;
        set = fresh_set(slice);
        hot.push_back(planted_random(slice, set));
        hot.push_back(planted_random(slice, set));
      end
    shuffle(hot);
    foreach (hot[i])
      void'(insert(hot[i], new_address()));
    settle("warm-up");

    // sustained lookup hits
    u_req.accept_log.delete();
    u_req.logging = 1'b1;
    for (int i = 0; i < 1200; i++)
      void'(lookup(hot[u_model.below(0, hot.size())]));
    wait_offered(5000, "hit window");
    u_req.logging = 1'b0;
    span = u_req.accept_log[u_req.accept_log.size() - 1] - u_req.accept_log[0] + 1;
    rate = int'(longint'(100 * u_req.accept_log.size()) / span);
    $display("FIGURE hit_rate_pct %0d", rate);
    if (rate != 100)
      fail($sformatf("hit window: %0d lookup hits accepted over %0d cycles", u_req.accept_log.size(), span));
    settle("hit window");

    // uncontended hits
    worst = 0;
    for (int slice = 0; slice < 8; slice++) begin
      int index [$];
      index = hot.find_first_index(line) with (line[2:0] == 3'(slice));
      id = timed_lookup(hot[index[0]]);
      wait_requests(400, "uncontended hit");
      latency = u_req.latency_of(id);
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE hit_latency_cycles %0d", worst);

    // mixed load, three in ten misses
    requests = 6000;
    reads_before = u_mem.reads_accepted;
    for (int i = 0; i < requests; i++) begin
      roll = u_model.below(0, 100);
      if (roll < 30) begin
        fp = planted_random(u_model.below(0, 8), -1);
        void'(lookup(fp));
      end else if (roll < 85)
        void'(lookup(hot[u_model.below(0, hot.size())]));
      else
        void'(insert(hot[u_model.below(0, hot.size())], new_address()));
    end
    settle("workload", 200000);
    note($sformatf("workload: %0d requests, %0d bucket reads (%0d%%)", requests,
                   u_mem.reads_accepted - reads_before, 100 * (u_mem.reads_accepted - reads_before) / requests));
  endtask

  task automatic run_hits();
    bit [95:0] fp;
    bit [95:0] lines [$];
    bit [95:0] one [$];
    watchdog_limit = 100.0us;
    choose_config(-1, 1'b0, 0);
    memory_directed();
    start_up(8'hff);

    // latency on every slice
    for (int slice = 0; slice < 8; slice++) begin
      fp = planted_random(slice, fresh_set(slice));
      void'(timed_insert(fp, new_address()));
      wait_requests(400, "uncontended insert");
      void'(timed_lookup(fp));
      wait_requests(400, "uncontended lookup hit");
      fp = planted(slice, fresh_set(slice), KIND_MATCH);
      void'(lookup(fp));
      wait_requests(400, "lookup miss");
      void'(timed_lookup(fp));
      wait_requests(400, "lookup hit on a filled line");
    end
    settle("latency");

    // hit streams
    for (int n = 0; n < 48; n++)
      lines.push_back(planted_random(5, fresh_set(5)));
    foreach (lines[i])
      void'(insert(lines[i], new_address()));
    settle("slice 5 lines");
    hit_stream(lines, 300, "lookup hits to slice 5");
    for (int slice = 0; slice < 8; slice++)
      if (slice != 5)
        for (int n = 0; n < 8; n++) begin
          fp = planted_random(slice, fresh_set(slice));
          void'(insert(fp, new_address()));
          lines.push_back(fp);
        end
    settle("lines on every slice");
    shuffle(lines);
    hit_stream(lines, 400, "lookup hits to every slice");

    // insert rates on every slice
    for (int slice = 0; slice < 8; slice++) begin
      lines.delete();
      one.delete();
      for (int n = 0; n < 30; n++)
        lines.push_back(planted_random(slice, fresh_set(slice)));
      insert_stream(lines, 100, 24, 60, 2, $sformatf("inserts to slice %0d", slice));
      one.push_back(lines[0]);
      insert_stream(one, 100, 24, 60, 3, $sformatf("inserts to one set of slice %0d", slice));
      insert_stream(lines, 100, 24, 60, 2, $sformatf("insert hits to slice %0d", slice));
    end

    // every bucket size on every slice
    // each size takes fresh sets, so that no line of an older size is touched again
    mark_writes();
    for (int bits = 1; bits <= 20; bits++) begin
      for (int slice = 0; slice < 8; slice++) begin
        u_model.model.bucket_bits[slice] = bits;
        ring_write(slice, BUCKET_BITS, 32'(bits));
      end
      one.delete();
      for (int slice = 0; slice < 8; slice++) begin
        fp = u_model.fingerprint_with_bit(slice, fresh_set(slice), 10 + bits);
        u_model.plant(fp, KIND_MATCH, 1'b0);
        one.push_back(fp);
        void'(model_lookup(fp));
      end
      settle("bucket sizes, reads");
      foreach (one[i]) begin
        model_fill(one[i], u_model.model.value[one[i]].status, u_model.model.value[one[i]].addr);
        fp = u_model.fingerprint_with_bit(int'(one[i][2:0]), int'(one[i][10:3]), 10 + bits);
        u_model.plant(fp, KIND_EMPTY, 1'b0);
        void'(model_insert(fp, new_address()));
        for (int n = 0; n < 4; n++)
          void'(model_insert(planted_neighbour(one[i], KIND_EMPTY), new_address()));
      end
      settle("bucket sizes, write-backs");
      check_writes($sformatf("bucket size %0d", bits));
    end
  endtask

  task automatic run_collisions();
    int slice;
    int set;
    int group;
    int ids [$];
    bit [95:0] a;
    bit [95:0] b;
    bit [95:0] c;
    bit [95:0] d;
    bit [95:0] f;
    bit [95:0] g;
    bit [39:0] bucket;
    bit [39:0] slot;
    bit [39:0] first;
    bit [39:0] second;
    bit [127:0] entry;
    int base_writes;
    int l1;
    int l2;
    int l3;
    int l4;
    int i1;
    int i2;
    watchdog_limit = 150.0us;
    choose_config(3, 1'b1);
    memory_directed();
    start_up(8'hff);
    mark_writes();

    // one set, back to back
    slice = 2;
    set = fresh_set(slice);
    a = planted(slice, set, KIND_MATCH);
    b = planted_neighbour(a, KIND_EMPTY);
    c = planted_neighbour(a, KIND_MATCH);
    d = planted_neighbour(a, KIND_EMPTY);
    void'(model_insert(a, new_address()));
    void'(model_insert(b, new_address()));
    void'(model_lookup(a));
    void'(model_insert(c, new_address()));
    void'(model_lookup(b));
    void'(model_lookup(c));
    void'(model_insert(a, new_address()));
    void'(model_lookup(a));
    void'(model_insert(d, new_address()));
    void'(model_lookup(d));
    void'(model_lookup(b));
    settle("one set");
    check_writes("one set");

    // one fingerprint, back to back
    f = planted(slice, fresh_set(slice), KIND_MATCH);
    void'(model_insert(f, new_address()));
    void'(model_lookup(f));
    void'(model_insert(f, new_address()));
    void'(model_lookup(f));
    void'(model_lookup(f));
    void'(model_insert(f, new_address()));
    void'(model_lookup(f));
    settle("one fingerprint");
    check_writes("one fingerprint");

    // lookups merged onto one read
    slice = 4;
    f = planted(slice, fresh_set(slice), KIND_MATCH);
    bucket = u_model.bucket_address(f);
    u_mem.hold_read[bucket] = 1'b1;
    group = new_group();
    void'(u_model.cache_lookup(f));
    ids.delete();
    for (int i = 0; i < 5; i++) begin
      ids.push_back(lookup(f, group));
      if (i > 0)
        u_model.cache_merge(f);
    end
    wait_reads(bucket, 1, 300, "merged lookups");
    u_req.wait_accepted(ids[4], 300, "merged lookups");
    wait_cycles(40);
    if (u_mem.reads_of(bucket) != 1)
      fail($sformatf("merged lookups: %0d reads of one bucket", u_mem.reads_of(bucket)));
    foreach (ids[i])
      if (u_req.was_answered(ids[i]))
        fail("merged lookups: answered before the bucket read returned");
    void'(u_mem.release_read(bucket, cycle + 2, cycle + 3));
    settle("merged lookups");
    model_fill(f, u_model.model.value[f].status, u_model.model.value[f].addr);

    // inserts merged onto a miss
    f = planted(slice, fresh_set(slice), KIND_MATCH);
    bucket = u_model.bucket_address(f);
    u_mem.hold_read[bucket] = 1'b1;
    group = new_group();
    first = new_address();
    second = new_address();
    void'(u_model.cache_lookup(f));
    l1 = lookup(f, group);
    l2 = lookup(f, group);
    i1 = insert(f, first);
    l3 = lookup(f, group);
    i2 = insert(f, second);
    l4 = lookup(f, group);
    repeat (5)
      u_model.cache_merge(f);
    wait_reads(bucket, 1, 300, "merged inserts");
    u_req.wait_accepted(l4, 300, "merged inserts");
    wait_cycles(30);
    if (!u_req.was_answered(i1) || !u_req.was_answered(i2))
      fail("merged inserts: STORED waited for the bucket read");
    if (u_req.was_answered(l1) || u_req.was_answered(l2) || u_req.was_answered(l3) || u_req.was_answered(l4))
      fail("merged inserts: a lookup was answered before the bucket read returned");
    void'(u_mem.release_read(bucket, cycle + 2, cycle + 3));
    settle("merged inserts");
    model_fill(f, PRESENT, second, 1'b1);
    void'(model_lookup(f, 1'b1));
    settle("merged inserts, hit on the fill");
    check_writes("merged inserts");

    // write-back in flight on every slice
    // a held miss takes the free wait row first, so the merged lookups start a new list
    for (slice = 0; slice < 8; slice++) begin
      f = planted(slice, fresh_set(slice), KIND_MATCH);
      first = new_address();
      second = new_address();
      void'(model_insert(f, first));
      settle("write-back in flight, insert");
      slot = u_model.slot_address(f);
      base_writes = u_mem.writes_of(slot);
      u_mem.hold_write[slot] = 1'b1;
      evict(f);
      wait_writes(slot, base_writes + 1, 600, "write-back in flight");
      g = planted(slice, fresh_set(slice), KIND_MATCH);
      bucket = u_model.bucket_address(g);
      u_mem.hold_read[bucket] = 1'b1;
      void'(model_lookup(g));
      wait_reads(bucket, 1, 300, "write-back in flight, other miss");
      l1 = lookup(f);
      i1 = insert(f, second);
      l2 = lookup(f);
      repeat (3)
        u_model.cache_merge(f);
      u_req.wait_accepted(l2, 300, "write-back in flight");
      wait_cycles(40);
      if (u_req.was_answered(l1) || u_req.was_answered(l2))
        fail("write-back in flight: a lookup was answered before the write response");
      if (!u_req.was_answered(i1))
        fail("write-back in flight: the insert waited for the write response");
      void'(u_mem.release_write(slot, cycle + 1));
      void'(u_mem.release_read(bucket, cycle + 2 + slice, cycle + 3 + slice));
      settle("write-back in flight");
      model_fill(g, u_model.model.value[g].status, u_model.model.value[g].addr);
      model_fill(f, PRESENT, second, 1'b1);
      void'(model_lookup(f));
      settle("write-back in flight, hit");
      check_writes($sformatf("write-back in flight, slice %0d", slice));
    end

    // stale copies below the home slot
    slice = 1;
    f = u_model.new_fingerprint(slice, fresh_set(slice), 2);
    u_model.plant(f, KIND_MATCH, 1'b1);
    g = u_model.new_fingerprint(slice, fresh_set(slice), 3);
    u_model.plant(g, KIND_EMPTY, 1'b1);
    a = u_model.new_fingerprint(slice, fresh_set(slice), 1);
    u_model.plant(a, KIND_BAD_PARITY, 1'b1);
    void'(model_lookup(f));
    void'(model_lookup(g));
    void'(model_lookup(a));
    settle("stale copies");
    model_fill(f, u_model.model.value[f].status, u_model.model.value[f].addr);
    model_fill(g, u_model.model.value[g].status, u_model.model.value[g].addr);
    model_fill(a, u_model.model.value[a].status, u_model.model.value[a].addr);
    f = u_model.new_fingerprint(slice, fresh_set(slice), 2);
    u_model.plant(f, KIND_EMPTY, 1'b1);
    first = new_address();
    void'(model_insert(f, first));
    evict(f);
    settle("own write-back over a stale copy");
    check_writes("own write-back over a stale copy");
    void'(model_lookup(f));
    settle("own write-back over a stale copy, lookup");
    model_fill(f, PRESENT, first);

    // two write-backs, one home slot
    slice = 3;
    f = planted(slice, fresh_set(slice), KIND_EMPTY);
    g = u_model.slot_rival(f);
    slot = u_model.slot_address(f);
    first = new_address();
    second = new_address();
    u_mem.timing(100, 100, 100, 6, 6, 0, 0, 60, 80);
    void'(model_insert(f, first));
    void'(model_insert(g, second));
    evict(f);
    evict(g);
    settle("one home slot");
    check_writes("one home slot");
    memory_directed();
    entry = u_mem.get_entry(slot);
    if (entry != u_model.make_entry(1'b1, 1'b0, f, first) && entry != u_model.make_entry(1'b1, 1'b0, g, second))
      fail($sformatf("one home slot: slot %010x holds %032x, neither write-back", slot, entry));
    u_model.resync_one(f);
    u_model.resync_one(g);
    void'(model_lookup(f));
    void'(model_lookup(g));
    settle("one home slot, lookups");
    model_fill(f, u_model.model.value[f].status, u_model.model.value[f].addr);
    model_fill(g, u_model.model.value[g].status, u_model.model.value[g].addr);

    // G replaces F's home slot
    slice = 0;
    f = u_model.new_fingerprint(slice, fresh_set(slice), 2);
    u_model.plant(f, KIND_EMPTY, 1'b1);
    first = new_address();
    void'(model_insert(f, first));
    evict(f);
    settle("home slot replaced, F");
    check_writes("home slot replaced, F");
    g = u_model.slot_rival(f);
    second = new_address();
    void'(model_insert(g, second));
    evict(g);
    settle("home slot replaced, G");
    check_writes("home slot replaced, G");
    u_model.resync_one(f);
    u_model.resync_one(g);
    if (u_model.model.value[f].status != ABSENT || u_model.model.value[g].status != PRESENT)
      fail("bench: home slot replaced, the index image is not as arranged");
    void'(u_model.cache_lookup(f));
    void'(lookup_expect(f, ABSENT, 40'd0));
    void'(model_lookup(g));
    settle("home slot replaced, lookups");
    model_fill(f, ABSENT, 40'd0);
    model_fill(g, PRESENT, second);
    check_writes("home slot replaced, lookups");

    // a protected way in each place
    // some requests are spaced so that the LRU row is read, not forwarded
    for (slice = 0; slice < 8; slice++) begin
      for (int way = 0; way < 4; way++) begin
        bit [95:0] ways [4];
        int reads_before;
        ways[0] = planted(slice, fresh_set(slice), KIND_EMPTY);
        for (int n = 1; n < 4; n++)
          ways[n] = planted_neighbour(ways[0], KIND_EMPTY);
        reads_before = u_mem.reads_accepted;
        for (int n = 0; n < 4; n++)
          void'(model_insert(ways[n], new_address()));
        void'(model_lookup(ways[way]));
        if ((slice + way) % 2 == 0)
          wait_requests(100, "protected way");
        void'(model_lookup(ways[way]));
        for (int round = 0; round < 2; round++) begin
          for (int n = 0; n < 4; n++)
            if (n != way) begin
              if (u_model.cache_holds(ways[n]))
                void'(model_lookup(ways[n]));
              if ((slice + n + round) % 3 == 0)
                wait_requests(100, "protected way");
            end
          g = planted_neighbour(ways[0], KIND_EMPTY);
          void'(model_insert(g, new_address()));
        end
        g = planted_neighbour(ways[0], KIND_EMPTY);
        void'(model_insert(g, new_address()));
        settle("protected way");
        check_writes($sformatf("protected way %0d, slice %0d", way, slice));
        if (u_mem.reads_accepted != reads_before)
          fail($sformatf("protected way %0d, slice %0d: %0d bucket reads", way, slice,
                         u_mem.reads_accepted - reads_before));
      end
    end

    // segmented-LRU victims on every slice, two sets alternating
    for (slice = 0; slice < 8; slice++) begin
      bit [95:0] sets [2];
      bit [95:0] used [$];
      int expected_reads;
      int reads_before;
      for (int k = 0; k < 2; k++) begin
        sets[k] = planted(slice, fresh_set(slice), KIND_EMPTY);
        used.push_back(sets[k]);
        void'(model_insert(sets[k], new_address()));
      end
      settle("segmented LRU, first lines");
      expected_reads = 0;
      reads_before = u_mem.reads_accepted;
      for (int step = 0; step < 48; step++) begin
        int key;
        int way;
        int roll;
        int side;
        side = step % 2;
        key = u_model.model.set_key(sets[side]);
        roll = u_model.below(0, 100);
        way = u_model.below(0, 4);
        if (roll < 8) begin
          g = used[u_model.below(0, used.size())];
          if (!u_model.cache_holds(g)) begin
            settle("segmented LRU, before a miss");
            void'(model_lookup(g));
            expected_reads++;
            settle("segmented LRU, miss");
            model_fill(g, u_model.model.value[g].status, u_model.model.value[g].addr);
            continue;
          end
        end
        if (roll < 35 || !u_model.usable(key, way)) begin
          g = planted_neighbour(sets[side], KIND_EMPTY);
          used.push_back(g);
          void'(model_insert(g, new_address()));
        end else if (roll < 80)
          void'(model_lookup(u_model.model.way_fp[key][way]));
        else
          void'(model_insert(u_model.model.way_fp[key][way], new_address()));
      end
      settle("segmented LRU");
      check_writes($sformatf("segmented LRU, slice %0d", slice));
      if (u_mem.reads_accepted - reads_before != expected_reads)
        fail($sformatf("segmented LRU, slice %0d: %0d bucket reads, expected %0d", slice,
                       u_mem.reads_accepted - reads_before, expected_reads));
    end
  endtask

  task automatic run_fill_insert();
    bit write_back;
    int slice;
    int offset;
    int id;
    longint start;
    bit [95:0] f;
    bit [95:0] g;
    bit [95:0] filler;
    bit [95:0] victim;
    bit [39:0] victim_addr;
    bit [39:0] bucket;
    bit [39:0] addr;
    watchdog_limit = 100.0us;
    choose_config(5, 1'b1);
    memory_directed();
    start_up(8'hff);
    mark_writes();

    // the read return of G lands around the insert of F in the same set;
    // odd steps leave one free way for the two of them
    for (int step = 0; step < 16; step++) begin
      offset = step - 6;
      slice = step % 8;
      g = planted(slice, fresh_set(slice), KIND_MATCH);
      f = planted_neighbour(g, KIND_EMPTY);
      if (step % 2 == 1) begin
        for (int k = 0; k < 3; k++) begin
          filler = planted_neighbour(g, KIND_EMPTY);
          void'(model_insert(filler, new_address()));
        end
        settle("fill against insert, fillers");
      end
      bucket = u_model.bucket_address(g);
      u_mem.hold_read[bucket] = 1'b1;
      void'(model_lookup(g));
      wait_reads(bucket, 1, 300, "fill against insert");
      wait_cycles(8);
      start = cycle + 12;
      void'(u_mem.release_read(bucket, start + longint'(offset), start + longint'(offset) + 1));
      addr = new_address();
      write_back = u_model.cache_insert(f, addr, 1'b0, victim, victim_addr);
      predict(write_back, victim, victim_addr);
      id = insert_at(f, addr, start);
      settle("fill against insert");
      model_fill(g, PRESENT, u_model.model.value[g].addr);
      note($sformatf("fill against insert: beats from cycle %0d, insert accepted at cycle %0d", start + offset,
                     u_req.accepted_at[id]));
      void'(model_lookup(f));
      void'(model_lookup(g));
      settle("fill against insert, lookups");
      check_writes("fill against insert");
    end
  endtask

  task automatic run_miss_storm();
    bit [95:0] lines [$];
    bit [95:0] cold [$];
    bit [95:0] extra [$];
    bit [95:0] x;
    bit [95:0] y;
    bit [95:0] f;
    bit [39:0] bucket;
    int order [$];
    int ids [$];
    int groups [$];
    int group;
    int slice;
    int waited;
    int accepted_before;
    longint start;
    watchdog_limit = 200.0us;
    choose_config(20, 1'b1);
    memory_directed();
    start_up(8'hff);

    // lines on the other slices
    for (int slice = 0; slice < 8; slice++)
      if (slice != 6)
        for (int n = 0; n < 4; n++) begin
          x = planted_random(slice, fresh_set(slice));
          void'(insert(x, new_address()));
          lines.push_back(x);
        end
    settle("lines");

    // every entry of slice 6 busy
    for (int n = 0; n < u_mem.ENTRIES; n++) begin
      x = planted_random(6, fresh_set(6));
      u_mem.hold_read[u_model.bucket_address(x)] = 1'b1;
      cold.push_back(x);
      void'(lookup(x));
    end
    waited = 0;
    while (u_mem.open_reads(6) < u_mem.ENTRIES && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (u_mem.open_reads(6) != u_mem.ENTRIES)
      fail($sformatf("miss storm: %0d reads open for slice 6, expected %0d", u_mem.open_reads(6), u_mem.ENTRIES));
    for (int n = 0; n < 4; n++) begin
      x = planted_random(6, fresh_set(6));
      u_mem.hold_read[u_model.bucket_address(x)] = 1'b1;
      extra.push_back(x);
      void'(lookup(x));
    end
    wait_cycles(200);
    if (u_mem.open_reads(6) != u_mem.ENTRIES)
      fail($sformatf("miss storm: %0d reads open for slice 6 with every entry busy", u_mem.open_reads(6)));
    ids.delete();
    for (int n = 0; n < 56; n++)
      ids.push_back(lookup(lines[u_model.below(0, lines.size())]));
    foreach (ids[i])
      wait_answered(ids[i], 800, "hits to other slices while slice 6 is full");
    ring_expect(6, STATUS, IDLE, 32'd0, "slice 6 with every entry busy");

    // release in random order
    for (int n = 0; n < u_mem.ENTRIES; n++)
      order.push_back(n);
    for (int n = u_mem.ENTRIES - 1; n > 0; n--) begin
      int other;
      int swap;
      other = u_model.below(0, n + 1);
      swap = order[n];
      order[n] = order[other];
      order[other] = swap;
    end
    start = cycle + 4;
    foreach (order[n])
      void'(u_mem.release_read(u_model.bucket_address(cold[order[n]]), start + 5 * n, start + 5 * n + 1 + n % 3));
    foreach (extra[n]) begin
      wait_reads(u_model.bucket_address(extra[n]), 1, 2000, "miss storm, waiting requests");
      void'(u_mem.release_read(u_model.bucket_address(extra[n]), cycle + 3, cycle + 4));
    end
    settle("miss storm");
    ring_expect(6, STATUS, IDLE, IDLE, "slice 6 after the miss storm");

    // two lists, last beats one cycle apart
    for (int pattern = 0; pattern < 2; pattern++) begin
      int group_x;
      int group_y;
      x = planted(1, fresh_set(1), KIND_MATCH);
      y = planted(1, fresh_set(1), KIND_MATCH);
      u_mem.hold_read[u_model.bucket_address(x)] = 1'b1;
      u_mem.hold_read[u_model.bucket_address(y)] = 1'b1;
      group_x = new_group();
      group_y = new_group();
      for (int n = 0; n < 3; n++) begin
        void'(lookup(x, group_x));
        void'(lookup(y, group_y));
      end
      wait_reads(u_model.bucket_address(x), 1, 300, "two lists");
      wait_reads(u_model.bucket_address(y), 1, 300, "two lists");
      wait_cycles(20);
      start = cycle + 4;
      if (pattern == 0) begin
        void'(u_mem.release_read(u_model.bucket_address(x), start, start + 2));
        void'(u_mem.release_read(u_model.bucket_address(y), start + 1, start + 3));
      end else begin
        void'(u_mem.release_read(u_model.bucket_address(y), start, start + 3));
        void'(u_mem.release_read(u_model.bucket_address(x), start + 1, start + 2));
      end
      settle("two lists");
    end

    // every entry, again with bits 30:11 inverted, then every wait row
    // a merge needs a free entry too, so the rows are filled over six entries,
    // and the two late lookups may hit after the fill, so they join no list order
    for (int phase = 0; phase < 3; phase++) begin
      int held;
      int merged;
      bit [95:0] previous [$];
      held = phase < 2 ? u_mem.ENTRIES : 6;
      merged = phase < 2 ? 0 : 28;
      previous = cold;
      cold.delete();
      groups.delete();
      if (phase == 0)
        u_mem.timing(0, 100, 100, 6, 6, 0, 0, 3, 3);
      for (int slice = 0; slice < 8; slice++)
        for (int n = 0; n < held; n++) begin
          if (phase == 1) begin
            x = u_model.complement_fingerprint(previous[slice * held + n]);
            u_model.plant_random(x);
          end else
            x = planted_random(slice, fresh_set(slice));
          u_mem.hold_read[u_model.bucket_address(x)] = 1'b1;
          cold.push_back(x);
          groups.push_back(new_group());
          void'(lookup(x, groups[groups.size() - 1]));
        end
      for (int slice = 0; slice < 8; slice++)
        for (int n = 0; n < merged; n++)
          void'(lookup(cold[slice * held + n % held], n < 32 - held ? groups[slice * held + n % held] : 0));
      wait_cycles(150);
      if (phase == 0 && u_mem.reads.size() != 0)
        fail($sformatf("full storm: %0d reads accepted with arready low", u_mem.reads.size()));
      memory_directed();
      waited = 0;
      while (u_mem.reads.size() < 8 * held && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      wait_offered(3000, "full storm");
      wait_cycles(100);
      for (int slice = 0; slice < 8; slice++)
        if (u_mem.open_reads(slice) != held)
          fail($sformatf("full storm: %0d reads open for slice %0d, expected %0d", u_mem.open_reads(slice), slice,
                         held));

      // an insert and a lookup wait on each entry
      // the first entry of each slice returns early to let them in
      if (phase == 0) begin
        foreach (cold[i]) begin
          void'(insert(cold[i], new_address()));
          void'(lookup(cold[i]));
        end
        for (int slice = 0; slice < 8; slice++)
          void'(u_mem.release_read(u_model.bucket_address(cold[slice * held]), cycle + 2 + slice, cycle + 3 + slice));
        wait_cycles(400);
      end
      order.delete();
      for (int n = 0; n < cold.size(); n++)
        if (phase != 0 || n % held != 0)
          order.push_back(n);
      for (int n = order.size() - 1; n > 0; n--) begin
        int other;
        int swap;
        other = u_model.below(0, n + 1);
        swap = order[n];
        order[n] = order[other];
        order[other] = swap;
      end
      start = cycle + 4;
      foreach (order[n])
        void'(u_mem.release_read(u_model.bucket_address(cold[order[n]]), start + 2 * n, start + 2 * n + 1 + n % 4));
      settle("full storm");
      foreach (cold[i])
        void'(lookup(cold[i]));
      settle("full storm, lookups after the fills");
      for (int slice = 0; slice < 8; slice++)
        ring_expect(slice, STATUS, IDLE, IDLE, "STATUS after the full storm");
    end

    // twelve write-backs a slice held at B, AW and W closed at first
    mark_writes();
    cold.delete();
    for (int slice = 0; slice < 8; slice++)
      for (int k = 0; k < 3; k++) begin
        x = planted(slice, fresh_set(slice), KIND_EMPTY);
        cold.push_back(x);
        void'(model_insert(x, new_address()));
        for (int n = 0; n < 3; n++)
          void'(model_insert(planted_neighbour(x, KIND_EMPTY), new_address()));
      end
    settle("write-back storm, lines");
    u_mem.timing(100, 0, 0, 6, 6, 0, 0, 3, 3);
    foreach (cold[i])
      for (int n = 0; n < 4; n++)
        void'(model_insert(planted_neighbour(cold[i], KIND_EMPTY), new_address()));
    if (expected_writes.size() != 8 * u_mem.ENTRIES)
      fail($sformatf("bench: write-back storm predicts %0d write-backs", expected_writes.size()));
    foreach (expected_writes[i])
      u_mem.hold_write[u_model.slot_address(expected_writes[i][135:40])] = 1'b1;
    accepted_before = u_mem.writes_accepted;
    wait_cycles(200);
    if (u_mem.writes_accepted != accepted_before)
      fail("write-back storm: a write-back was taken with awready and wready low");
    memory_directed();
    waited = 0;
    while (u_mem.writes_accepted < accepted_before + 8 * u_mem.ENTRIES && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(100);
    if (u_mem.writes_accepted != accepted_before + 8 * u_mem.ENTRIES)
      fail($sformatf("write-back storm: %0d write-backs, expected %0d", u_mem.writes_accepted - accepted_before,
                     8 * u_mem.ENTRIES));
    order.delete();
    foreach (expected_writes[i])
      order.push_back(i);
    for (int n = order.size() - 1; n > 0; n--) begin
      int other;
      int swap;
      other = u_model.below(0, n + 1);
      swap = order[n];
      order[n] = order[other];
      order[other] = swap;
    end
    start = cycle + 4;
    foreach (order[n])
      void'(u_mem.release_write(u_model.slot_address(expected_writes[order[n]][135:40]), start + 2 * n));
    settle("write-back storm");
    check_writes("write-back storm");
    for (int slice = 0; slice < 8; slice++)
      ring_expect(slice, STATUS, IDLE, IDLE, "STATUS after the write-back storm");

    // long list under hit streams
    for (int variant = 0; variant < 2; variant++) begin
      lines.delete();
      for (int n = 0; n < 24; n++) begin
        slice = variant == 0 ? 4 : u_model.below(0, 8);
        x = planted_random(slice, fresh_set(slice));
        void'(insert(x, new_address()));
        lines.push_back(x);
      end
      settle("long list, lines");
      f = planted(4, fresh_set(4), KIND_MATCH);
      bucket = u_model.bucket_address(f);
      u_mem.hold_read[bucket] = 1'b1;
      group = new_group();
      for (int n = 0; n < 20; n++)
        void'(lookup(f, group));
      wait_reads(bucket, 1, 300, "long list");
      wait_offered(400, "long list");
      accepted_before = u_req.accepted_count;
      for (int n = 0; n < 400; n++)
        void'(lookup(lines[u_model.below(0, lines.size())]));
      waited = 0;
      while (u_req.accepted_count < accepted_before + 100 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      void'(u_mem.release_read(bucket, cycle + 1, cycle + 2));
      settle("long list under a hit stream");
    end

    // three lists a slice under hits to its column
    // the walk and the hits then fill the response queue together
    for (slice = 0; slice < 8; slice++) begin
      bit [95:0] heads [$];
      lines.delete();
      for (int n = 0; n < 8; n++) begin
        x = planted_random(n < 6 ? slice : slice ^ 4, fresh_set(n < 6 ? slice : slice ^ 4));
        void'(insert(x, new_address()));
        lines.push_back(x);
      end
      settle("long lists, lines");
      for (int k = 0; k < 3; k++) begin
        f = planted(slice, fresh_set(slice), KIND_MATCH);
        u_mem.hold_read[u_model.bucket_address(f)] = 1'b1;
        heads.push_back(f);
        group = new_group();
        for (int n = 0; n < 12; n++)
          void'(lookup(f, group));
      end
      foreach (heads[k])
        wait_reads(u_model.bucket_address(heads[k]), 1, 300, "long lists");
      wait_offered(400, "long lists");
      u_req.gap_percent = 10 * (slice % 3);
      for (int n = 0; n < 240; n++)
        void'(lookup(lines[u_model.below(0, lines.size())]));
      start = cycle;
      foreach (heads[k])
        void'(u_mem.release_read(u_model.bucket_address(heads[k]), start + 10 + 23 * k + slice,
                                 start + 11 + 23 * k + slice + k % 2));
      settle("long lists under hits to their own column");
      u_req.gap_percent = 0;
    end
  endtask

  task automatic run_errors();
    int slice;
    int group;
    int bits [10];
    int reads_before;
    int writes_before;
    bit [95:0] f;
    bit [95:0] x;
    bit [39:0] bucket;
    bit [39:0] slot;
    bit [39:0] first;
    bit [39:0] second;
    bit [41:0] planted_value;
    watchdog_limit = 200.0us;
    choose_config(4, 1'b1);
    memory_directed();
    start_up(8'hff);
    mark_writes();

    // read error on either beat, on every slice
    for (slice = 0; slice < 8; slice++) begin
      ring_write(slice, READ_ERRORS, 32'd0);
      for (int beat = 0; beat < 2; beat++) begin
        f = planted(slice, fresh_set(slice), KIND_MATCH);
        bucket = u_model.bucket_address(f);
        u_mem.hold_read[bucket] = 1'b1;
        u_mem.read_error[bucket] = beat == 0 ? 2'b01 : 2'b10;
        group = new_group();
        void'(lookup_expect(f, ERROR, 40'd0, group));
        void'(lookup_expect(f, ERROR, 40'd0, group));
        wait_reads(bucket, 1, 300, "read error");
        wait_cycles(10);
        void'(u_mem.release_read(bucket, cycle + 2, cycle + 3));
        settle("read error");
        void'(lookup(f));
        settle("lookup after a read error");
      end
      ring_expect(slice, READ_ERRORS, 32'hffff, 32'd2, "READ_ERRORS after two failed reads");
    end

    // first-beat error in each miss-status entry
    // entries are taken lowest free first, so held misses below fix the errored read's entry
    for (slice = 0; slice < 8; slice++) begin
      ring_write(slice, READ_ERRORS, 32'd0);
      for (int entry = 0; entry < MSHR_ENTRIES; entry++) begin
        bit [39:0] held [$];
        int answers;
        bit answered;
        bit found;

        for (int n = 0; n < entry; n++) begin
          x = planted(slice, fresh_set(slice), KIND_MATCH);
          held.push_back(u_model.bucket_address(x));
          u_mem.hold_read[held[n]] = 1'b1;
          void'(lookup(x));
        end
        foreach (held[n])
          wait_reads(held[n], 1, 300, "first-beat error, held reads");

        f = planted(slice, fresh_set(slice), KIND_MATCH);
        bucket = u_model.bucket_address(f);
        u_mem.hold_read[bucket] = 1'b1;
        u_mem.read_error[bucket] = 2'b01;
        group = new_group();
        void'(lookup_expect(f, ERROR, 40'd0, group));

        // admission needs a free entry even for a lookup that would merge, so with
        // every entry taken a second lookup waits until the errored entry is freed
        // and then reads again. The last entry is given one lookup only.
        answers = entry < MSHR_ENTRIES - 1 ? 2 : 1;
        if (answers == 2)
          void'(lookup_expect(f, ERROR, 40'd0, group));
        wait_reads(bucket, 1, 300, "first-beat error");
        wait_cycles(10);

        // entry number from the read's ID
        found = 1'b0;
        foreach (u_mem.reads[i])
          if (u_mem.reads[i].addr == bucket && u_mem.reads[i].held) begin
            found = 1'b1;
            if (u_mem.reads[i].id[4:0] != 5'(entry))
              fail($sformatf("slice %0d: errored read in entry %0d, expected %0d", slice,
                             u_mem.reads[i].id[4:0], entry));
          end
        if (!found)
          fail($sformatf("slice %0d, entry %0d: errored read not held", slice, entry));

        void'(u_mem.release_read(bucket, cycle + 2, cycle + 3));
        for (int waited = 0; waited < 300; waited++) begin
          answered = u_req.group_answers.exists(group) && u_req.group_answers[group] == answers;
          if (answered)
            break;
          @(posedge clk);
        end
        if (!answered)
          fail($sformatf("slice %0d, entry %0d: lookups on the errored read not answered", slice, entry));

        foreach (held[n])
          void'(u_mem.release_read(held[n], cycle + 2 + 2 * n, cycle + 3 + 2 * n));
        settle("first-beat error in each entry");
      end
      ring_expect(slice, READ_ERRORS, 32'hffff, 32'(MSHR_ENTRIES),
                  "READ_ERRORS after a first-beat error in each entry");
    end
    slice = 1;

    // read error with inserts on the list
    ring_write(slice, READ_ERRORS, 32'd0);
    f = planted(slice, fresh_set(slice), KIND_MATCH);
    bucket = u_model.bucket_address(f);
    u_mem.hold_read[bucket] = 1'b1;
    u_mem.read_error[bucket] = 2'b11;
    group = new_group();
    first = new_address();
    second = new_address();
    void'(lookup_expect(f, ERROR, 40'd0, group));
    void'(lookup_expect(f, ERROR, 40'd0, group));
    void'(insert(f, first));
    void'(lookup(f, group));
    void'(insert(f, second));
    void'(lookup(f, group));
    wait_reads(bucket, 1, 300, "read error with inserts");
    wait_cycles(20);
    void'(u_mem.release_read(bucket, cycle + 2, cycle + 3));
    settle("read error with inserts");
    ring_expect(slice, READ_ERRORS, 32'hffff, 32'd1, "READ_ERRORS, read error with inserts");
    void'(timed_lookup(f));
    settle("hit on the insert after a read error");

    // write-back error on every slice
    for (slice = 0; slice < 8; slice++) begin
      ring_write(slice, WB_ERRORS, 32'd0);
      f = planted(slice, fresh_set(slice), KIND_MATCH);
      planted_value = u_model.model.value[f];
      void'(model_insert(f, new_address()));
      settle("write-back error, insert");
      slot = u_model.slot_address(f);
      u_mem.write_error[slot] = 1'b1;
      evict(f);
      settle("write-back error");
      check_writes("write-back error");
      ring_expect(slice, WB_ERRORS, 32'hffff, 32'd1, "WB_ERRORS after one failed write-back");
      u_model.resync_one(f);
      if (u_model.model.value[f] != planted_value)
        fail("bench: the failed write-back changed the index image");
      void'(model_lookup(f));
      settle("lookup after a write-back error");
      model_fill(f, u_model.model.value[f].status, u_model.model.value[f].addr);
    end

    // parity injection in every field
    bits = '{127, 126, 125, 124, 101, 63, 40, 39, 20, 0};
    foreach (bits[n]) begin
      slice = n % 8;
      f = planted(slice, fresh_set(slice), KIND_MATCH);
      bucket = u_model.bucket_address(f);
      ring_write(slice, PARITY_ERRORS, 32'd0);
      u_model.model.parity_steps[slice] = 0;
      ring_write(slice, PARITY_INJECT, 32'h80 | 32'(bits[n]));
      void'(model_insert(f, new_address(), 1'b1));
      settle("parity injection, insert");
      ring_expect(slice, PARITY_INJECT, 32'h80, 32'h00, "PARITY_INJECT.ARM after the way write");
      u_model.resync_one(f);
      reads_before = u_mem.reads_of(bucket);
      void'(model_lookup(f));
      settle("parity injection, lookup");
      model_fill(f, u_model.model.value[f].status, u_model.model.value[f].addr);
      if (u_mem.reads_of(bucket) != reads_before + 1)
        fail($sformatf("parity bit %0d: %0d bucket reads after the lookup, expected %0d", bits[n],
                       u_mem.reads_of(bucket), reads_before + 1));
      void'(model_lookup(f, 1'b1));
      settle("parity injection, hit on the refill");
      check_writes($sformatf("parity bit %0d", bits[n]));
      ring_expect(slice, PARITY_ERRORS, 32'hffff, 32'(u_model.model.parity_steps[slice]),
                  $sformatf("PARITY_ERRORS, bit %0d", bits[n]));
    end

    // injection into each way of every slice
    // the inverted bit is an address bit, so only parity keeps the way from a hit
    for (slice = 0; slice < 8; slice++) begin
      bit [95:0] odd [4];
      ring_write(slice, PARITY_ERRORS, 32'd0);
      u_model.model.parity_steps[slice] = 0;
      for (int way = 0; way < 4; way++) begin
        odd[way] = planted(slice, fresh_set(slice), KIND_MATCH);
        for (int n = 0; n < way; n++)
          void'(model_insert(planted_neighbour(odd[way], KIND_EMPTY), new_address()));
        ring_write(slice, PARITY_INJECT, 32'h80 | 32'((way * 13 + slice * 5) % 40));
        void'(model_insert(odd[way], new_address(), 1'b1));
        settle("parity injection in each way, insert");
      end
      for (int way = 0; way < 4; way++) begin
        u_model.resync_one(odd[way]);
        void'(model_lookup(odd[way]));
        settle("parity injection in each way, lookup");
        model_fill(odd[way], u_model.model.value[odd[way]].status, u_model.model.value[odd[way]].addr);
      end
      check_writes($sformatf("parity injection in each way, slice %0d", slice));
      ring_expect(slice, PARITY_ERRORS, 32'hffff, 32'(u_model.model.parity_steps[slice]),
                  "PARITY_ERRORS, injection in each way");
    end

    // injection by a fill
    slice = 3;
    f = planted(slice, fresh_set(slice), KIND_MATCH);
    bucket = u_model.bucket_address(f);
    ring_write(slice, PARITY_ERRORS, 32'd0);
    u_model.model.parity_steps[slice] = 0;
    ring_write(slice, PARITY_INJECT, 32'h80 | 32'd77);
    void'(model_lookup(f));
    settle("parity injection by a fill");
    model_fill(f, u_model.model.value[f].status, u_model.model.value[f].addr, 1'b0, 1'b1);
    reads_before = u_mem.reads_of(bucket);
    void'(model_lookup(f));
    settle("lookup of a line filled with odd parity");
    model_fill(f, u_model.model.value[f].status, u_model.model.value[f].addr);
    if (u_mem.reads_of(bucket) != reads_before + 1)
      fail("parity injection by a fill: the line was not read again");
    void'(model_lookup(f));
    settle("hit after the refill");
    ring_expect(slice, PARITY_ERRORS, 32'hffff, 32'(u_model.model.parity_steps[slice]), "PARITY_ERRORS, fill");

    // odd dirty way replaced
    slice = 5;
    f = planted(slice, fresh_set(slice), KIND_MATCH);
    ring_write(slice, PARITY_ERRORS, 32'd0);
    u_model.model.parity_steps[slice] = 0;
    ring_write(slice, PARITY_INJECT, 32'h80 | 32'd55);
    writes_before = u_mem.writes_of(u_model.slot_address(f));
    void'(model_insert(f, new_address(), 1'b1));
    x = planted_neighbour(f, KIND_EMPTY);
    void'(model_insert(x, new_address()));
    settle("odd dirty way replaced");
    check_writes("odd dirty way replaced");
    if (u_mem.writes_of(u_model.slot_address(f)) != writes_before)
      fail("odd dirty way replaced: it was written back");
    ring_expect(slice, PARITY_ERRORS, 32'hffff, 32'(u_model.model.parity_steps[slice]), "PARITY_ERRORS, replaced way");
    u_model.resync_one(f);
    void'(model_lookup(f));
    settle("odd dirty way replaced, lookup");
    model_fill(f, u_model.model.value[f].status, u_model.model.value[f].addr);
    void'(model_lookup(x));
    settle("odd dirty way replaced, hit");
    ring_expect(slice, PARITY_ERRORS, 32'hffff, 32'(u_model.model.parity_steps[slice]),
                "PARITY_ERRORS once the odd way is gone");
  endtask

  function automatic bit [95:0] pool_line(input int slice);
    int index [$];
    index = pool.find_index(line) with (line[2:0] == 3'(slice));
    if (index.size() == 0) begin
      pool.push_back(planted_random(slice, -1));
      return pool[pool.size() - 1];
    end
    return pool[index[u_model.below(0, index.size())]];
  endfunction

  task automatic check_reset_configuration(input int slice);
    ring_expect(slice, CTRL, 32'h1, 32'h0, "CTRL after rst_n");
    ring_expect(slice, INDEX_BASE_LO, 32'hffffffff, 32'h0, "INDEX_BASE_LO after rst_n");
    ring_expect(slice, INDEX_BASE_HI, 32'hffffffff, 32'h0, "INDEX_BASE_HI after rst_n");
    ring_expect(slice, BUCKET_BITS, 32'hffffffff, 32'h0, "BUCKET_BITS after rst_n");
    ring_expect(slice, STATUS, WAS_ENABLED, 32'h0, "WAS_ENABLED after rst_n");
  endtask

  task automatic run_core_reset();
    bit returned;
    bit done;
    bit error;
    bit [31:0] data;
    int id;
    int accepted_before;
    int sweep_steps;
    bit [95:0] fp;
    watchdog_limit = 300.0us;
    choose_config(-1, 1'b0, 1);
    memory_random();
    start_up(8'hff);
    clear_reset_seen();
    fill_pool(160, 6, 5, 8'hff);
    u_req.gap_percent = 10;

    // rst_n in mid-traffic
    random_traffic(3000, 40);
    wait_cycles(u_model.between(0, 300, 1200));
    off_edge();
    rst_n = 1'b0;
    u_req.clear_pending();
    #(RESET_LENGTH);
    rst_n = 1'b1;

    // first cycle after rst_n
    fp = pool_line(u_model.below(0, 8));
    id = lookup(fp);
    accepted_before = u_req.accepted_count;
    u_ring.transact(1'b0, TOP_NODE, RESET_SEEN, 32'd0, returned, done, error, data);
    if (!returned || !done || error || data != 32'h1)
      fail($sformatf("RESET_SEEN read in the first ring cycle after rst_n: returned %0d done %0d error %0d data %08x",
                     returned, done, error, data));
    expect_reset_seen("RESET_SEEN after rst_n");
    for (int slice = 0; slice < 8; slice++)
      check_reset_configuration(slice);
    ring_expect(TOP_NODE, CTRL, 32'h1, 32'h0, "top CTRL after rst_n");
    forget_cache();
    memory_random();
    for (int slice = 0; slice < 8; slice++)
      configure_slice(slice);
    for (int slice = 0; slice < 8; slice++) begin
      wait_init(slice);
      ring_write(slice, CTRL, 32'd1);
    end
    if (u_req.accepted_count != accepted_before)
      fail("a request was accepted before the top was enabled after rst_n");
    ring_write(TOP_NODE, CTRL, 32'd1);
    u_req.wait_accepted(id, 200, "request offered since the end of rst_n");
    random_traffic(800, 40);
    settle("after rst_n");
    clear_reset_seen();

    // long rst_n
    off_edge();
    rst_n = 1'b0;
    u_req.clear_pending();
    wait_ring_cycles(2);
    u_ring.transact(1'b0, TOP_NODE, RESET_SEEN, 32'd0, returned, done, error, data);
    if (!returned || !done || error || data != 32'h1)
      fail($sformatf("RESET_SEEN read during rst_n: returned %0d done %0d error %0d data %08x", returned, done,
                     error, data));
    u_ring.transact(1'b1, TOP_NODE, RESET_SEEN, 32'd1, returned, done, error, data);
    if (!returned || !done || error)
      fail($sformatf("RESET_SEEN write during rst_n: returned %0d done %0d error %0d", returned, done, error));
    ring_expect(TOP_NODE, RESET_SEEN, 32'h1, 32'h1, "RESET_SEEN cleared during rst_n");
    u_ring.expect_refused(1'b0, 2, STATUS, 32'd0, "slice read during rst_n");
    u_ring.expect_refused(1'b1, TOP_NODE, CTRL, 32'd1, "top write during rst_n");
    rst_n = 1'b1;
    forget_cache();
    start_up(8'hff);
    random_traffic(400, 40);
    settle("after a long rst_n");

    // rst_n falls just before the ring edge two cycles ahead of a packet's
    // arrival at its node, with no clk edge between, so the packet fails at
    // once only if the core reset asserts asynchronously
    for (int position = 0; position < 9; position++) begin
      int node;
      node = RING_ORDER[position];
      for (int tries = 0; tries < 40 && !ring_edge_clear_of_clk(); tries++)
        wait_ring_cycles(20);
      @(posedge ring_clk);
      #1ns;
      if (position == 0) begin
        core_reset_before_ring_edge();
        @(posedge ring_clk);
        #1ns;
        u_ring.send(1'b0, node, STATUS, 32'd0);
      end else
        fork
          u_ring.send(1'b0, node, STATUS, 32'd0);
          begin
            repeat (position - 1) @(posedge ring_clk);
            core_reset_before_ring_edge();
          end
        join
      u_ring.collect(20, returned, done, error, data);
      if (!returned || !done || !error)
        fail($sformatf("packet for node %0d reaching it two ring cycles after rst_n fell: returned %0d done %0d error %0d",
                       node, returned, done, error));
      wait_ring_cycles(4);
      rst_n = 1'b1;
      wait_ring_cycles(6);
    end
    forget_cache();
    start_up(8'hff);
    random_traffic(300, 40);
    settle("after rst_n just before a ring edge");

    // rst_n during an ENABLE write to each node, three times to the top
    // the write fails or is lost, and the node stays disabled until written again
    for (int step = 0; step < 11; step++) begin
      int node;
      int delay;
      node = step < 8 ? step : TOP_NODE;
      delay = step < 8 ? 2 + step % 6 : step - 8;
      u_ring.send(1'b1, node, CTRL, 32'd1);
      wait_ring_cycles(delay);
      #(real'(u_model.between(0, 500, 9500)) * 1ps);
      rst_n = 1'b0;
      u_req.clear_pending();
      #(RESET_LENGTH);
      rst_n = 1'b1;
      u_ring.collect(80, returned, done, error, data);
      if (!returned || !done)
        fail($sformatf("ENABLE write to node %0d under rst_n, delay %0d: returned %0d done %0d", node, delay,
                       returned, done));
      else
        note($sformatf("ENABLE write to node %0d under rst_n, delay %0d ring cycles: error %0d", node, delay, error));
      forget_cache();
      if (node == TOP_NODE) begin
        wait_ring_cycles(4);
        ring_expect(TOP_NODE, CTRL, 32'h1, 32'h0, "top ENABLE after a reset during its write");
      end else begin
        configure_slice(node);
        wait_init(node);
        ring_write(TOP_NODE, CTRL, 32'd1);
        ring_expect(node, CTRL, 32'h1, 32'h0, "ENABLE after a reset during its write");
        ring_expect(node, STATUS, WAS_ENABLED, 32'h0, "WAS_ENABLED after a reset during the ENABLE write");
        id = lookup(pool_line(node));
        wait_cycles(300);
        if (u_req.was_answered(id))
          fail($sformatf("slice %0d answered a request before ENABLE was written again", node));
        ring_write(node, CTRL, 32'd1);
        wait_answered(id, 400, "request after ENABLE");
      end
    end
    settle("ENABLE under rst_n");

    // rst_n after each clk edge of a read of a core register at slice 3 and
    // at the top node, from the packet's arrival; the slice's register is
    // written again before each read, because the reset clears it
    sweep_steps = int'($ceil(RESET_SWEEP_SPAN / clk_period));
    for (int pass = 0; pass < 2; pass++) begin
      int node;
      int position;
      int addr;
      int completed;
      int refused;
      bit [31:0] expected;
      bit [63:0] raw;
      node = pass == 0 ? 3 : TOP_NODE;
      position = pass == 0 ? 7 : 0;
      addr = pass == 0 ? INDEX_BASE_LO : TOP_ID;
      expected = 32'h46504301;
      completed = 0;
      refused = 0;
      for (int step = 0; step < sweep_steps; step++) begin
        if (node != TOP_NODE) begin
          raw = u_model.random(0);
          expected = {raw[31:6], 6'd0};
          ring_write(node, INDEX_BASE_LO, expected);
        end
        #1ns;
        fork
          u_ring.send(1'b0, node, addr, 32'd0);
          begin
            repeat (position + 2) @(posedge ring_clk);
            repeat (step) @(posedge clk);
            #(clk_period / 2);
            rst_n = 1'b0;
            #(RESET_LENGTH);
            rst_n = 1'b1;
          end
        join
        u_ring.collect(80, returned, done, error, data);
        if (!returned || !done || (!error && data != expected))
          fail($sformatf("read of node %0d with rst_n %0d clk cycles after its arrival: returned %0d done %0d error %0d data %08x, expected %08x",
                         node, step, returned, done, error, data, expected));
        if (error)
          refused++;
        else
          completed++;

        // the next read of the top node must find its core out of reset
        if (node == TOP_NODE)
          wait_ring_cycles(4);
      end
      note($sformatf("node %0d: rst_n over %0d clk cycles of a read, %0d reads completed and %0d failed", node,
                     sweep_steps, completed, refused));
      if (completed == 0 || refused == 0)
        fail($sformatf("node %0d: the sweep missed the handshake, %0d reads completed and %0d failed", node, completed,
                       refused));
    end
    forget_cache();
    start_up(8'h08);
    for (int n = 0; n < 60; n++)
      if (u_model.chance(0, 40))
        void'(insert(pool_line(3), new_address()));
      else
        void'(lookup(pool_line(3)));
    settle("slice 3 after the reset sweep");
  endtask

  task automatic run_ring_reset();
    bit returned;
    bit done;
    bit error;
    bit [31:0] data;
    int length;
    int node;
    int slice;
    bit early;
    watchdog_limit = 200.0us;
    choose_config(-1, 1'b0, 2);
    memory_random();
    start_up(8'hff);
    clear_reset_seen();
    fill_pool(200, 6, 5, 8'hff);
    u_req.gap_percent = 50;
    random_traffic(5000, 40);

    // access length
    u_ring.transact(1'b0, 7, INDEX_BASE_LO, 32'd0, returned, done, error, data);
    length = int'(u_ring.arrival_cycle - u_ring.sent_cycle);
    note($sformatf("an access to slice 7 takes %0d ring cycles", length));

    // ring_rst_n in each cycle of an access
    for (int delay = 0; delay < length; delay++) begin
      node = delay % 9;
      slice = delay % 8;
      case (delay % 3)
        0: u_ring.send(1'b0, node, STATUS, 32'd0);
        1: begin
          if (node == TOP_NODE)
            u_ring.send(1'b1, node, CTRL, 32'd1);
          else
            u_ring.send(1'b1, node, BUCKET_BITS, 32'(u_model.model.bucket_bits[node]));
        end
        default: u_ring.send(1'b0, node, node == TOP_NODE ? CTRL : INDEX_BASE_LO, 32'd0);
      endcase
      wait_ring_cycles(delay);
      #(real'(u_model.between(0, 500, 9500)) * 1ps);
      early = u_ring.arrivals.size() > 0;
      ring_rst_n = 1'b0;
      if (delay == 3) begin
        // a packet offered during the reset is not taken; the release falls
        // half a ring cycle off the clock edge, as in the other steps
        wait_ring_cycles(1);
        u_ring.send(1'b1, TOP_NODE, CTRL, 32'd0);
        #(RESET_LENGTH - 15.0ns);
      end else
        #(RESET_LENGTH);
      ring_rst_n = 1'b1;
      if (early)
        note($sformatf("ring reset at delay %0d came after the packet returned", delay));

      // the first two ring cycles after the release lose a packet, the third takes one
      u_ring.send(1'b1, TOP_NODE, CTRL, 32'd0);
      u_ring.transact(1'b0, slice, INDEX_BASE_LO, 32'd0, returned, done, error, data);
      if (!returned || !done || error || data != {u_model.model.index_base[slice][31:6], 6'd0})
        fail($sformatf("access in the third ring cycle after ring_rst_n at delay %0d: returned %0d done %0d error %0d data %08x",
                       delay, returned, done, error, data));
    end
    ring_expect(TOP_NODE, CTRL, 32'h1, 32'h1, "top CTRL after writes sent in or just after ring resets");
    expect_reset_seen("RESET_SEEN after ring_rst_n");
    clear_reset_seen();
    settle("traffic through ring resets", 100000);

    // configuration kept
    for (int s = 0; s < 8; s++) begin
      ring_expect(s, INDEX_BASE_LO, 32'hffffffff, {u_model.model.index_base[s][31:6], 6'd0}, "INDEX_BASE_LO kept");
      ring_expect(s, INDEX_BASE_HI, 32'hffffffff, {24'd0, u_model.model.index_base[s][39:32]}, "INDEX_BASE_HI kept");
      ring_expect(s, BUCKET_BITS, 32'hffffffff, 32'(u_model.model.bucket_bits[s]), "BUCKET_BITS kept");
      ring_expect(s, CTRL, 32'h1, 32'h1, "CTRL kept");
    end
    random_traffic(300, 40);
  endtask

  task automatic run_both_resets();
    bit returned;
    bit done;
    bit error;
    bit [31:0] data;
    watchdog_limit = 200.0us;
    choose_config(-1, 1'b0, 3);
    memory_random();
    start_up(8'hff);
    clear_reset_seen();
    fill_pool(160, 6, 5, 8'hff);
    u_req.gap_percent = 10;

    for (int round = 0; round < 2; round++) begin
      random_traffic(2500, 40);
      wait_cycles(u_model.between(0, 200, 900));
      u_ring.send(1'b0, u_model.below(0, 9), STATUS, 32'd0);
      wait_ring_cycles(u_model.below(0, 8));
      off_edge();
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      u_req.clear_pending();
      #(RESET_LENGTH);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      u_ring.send(1'b1, TOP_NODE, CTRL, 32'd1);
      u_ring.transact(1'b0, TOP_NODE, RESET_SEEN, 32'd0, returned, done, error, data);
      if (!returned || !done || error || data != 32'h1)
        fail($sformatf("RESET_SEEN read in the third ring cycle after both resets: returned %0d done %0d error %0d data %08x",
                       returned, done, error, data));
      ring_expect(TOP_NODE, CTRL, 32'h1, 32'h0, "top CTRL written in the first ring cycle after both resets");
      forget_cache();
      memory_random();
      check_reset_configuration(u_model.below(0, 8));
      start_up(8'hff);
      expect_reset_seen("RESET_SEEN after both resets");
      clear_reset_seen();
      random_traffic(600, 40);
      settle("after both resets");
    end
  endtask

  task automatic run_bist();
    bit returned;
    bit done;
    bit error;
    bit [31:0] data;
    bit [31:0] status;
    longint start;
    longint started [8];
    bit [7:0] finished;
    bit [95:0] lines [$];
    bit [95:0] fp;
    watchdog_limit = 300.0us;
    choose_config(-1, 1'b0, 4);
    memory_directed();
    start_up(8'hff);

    // register map
    ring_expect(TOP_NODE, TOP_ID, 32'hffffffff, 32'h46504301, "top ID");
    u_ring.expect_refused(1'b1, TOP_NODE, TOP_ID, 32'd0, "write of the read-only ID");
    u_ring.expect_refused(1'b0, TOP_NODE, 'h02, 32'd0, "read of an unmapped top address");
    u_ring.expect_refused(1'b1, 2, STATUS, 32'd0, "write of the read-only STATUS");
    u_ring.expect_refused(1'b0, 2, 'h0b, 32'd0, "read of an unmapped slice address");
    u_ring.expect_refused(1'b1, 5, 'h3f, 32'd0, "write of an unmapped slice address");
    ring_expect(2, BIST_START, 32'hffffffff, 32'h0, "BIST_START reads 0");
    u_ring.transact(1'b0, 12, CTRL, 32'd0, returned, done, error, data);
    if (!returned || done)
      fail($sformatf("packet for node 12: returned %0d done %0d", returned, done));
    // masks, limits and counter writes on every slice
    for (int slice = 0; slice < 8; slice++) begin
      ring_write(slice, INDEX_BASE_LO, 32'hffffffff);
      ring_expect(slice, INDEX_BASE_LO, 32'hffffffff, 32'hffffffc0, "INDEX_BASE_LO bits 5:0");
      ring_write(slice, INDEX_BASE_HI, 32'hffffffff);
      ring_expect(slice, INDEX_BASE_HI, 32'hffffffff, 32'h000000ff, "INDEX_BASE_HI bits 7:0");
      ring_write(slice, BUCKET_BITS, slice % 2 == 0 ? 32'd31 : 32'h00000101);
      ring_expect(slice, BUCKET_BITS, 32'hffffffff, 32'd20, "BUCKET_BITS above 20");
      ring_write(slice, BUCKET_BITS, 32'd21 + 32'(slice % 2) * 32'd11);
      ring_expect(slice, BUCKET_BITS, 32'hffffffff, 32'd20, "BUCKET_BITS just above 20");
      ring_write(slice, PARITY_INJECT, 32'h7f - 32'(slice) * 32'd9);
      ring_expect(slice, PARITY_INJECT, 32'hffffffff, 32'h7f - 32'(slice) * 32'd9, "PARITY_INJECT disarmed");
      ring_write(slice, PARITY_INJECT, 32'h0);
      configure_slice(slice);
      ring_write(slice, PARITY_ERRORS + slice % 3, 32'd5);
      ring_expect(slice, PARITY_ERRORS + slice % 3, 32'hffffffff, 32'h0, "error counter after a write");
      ring_write(slice, CTRL, 32'd0);
      ring_expect(slice, STATUS, WAS_ENABLED, WAS_ENABLED, "WAS_ENABLED after ENABLE is cleared");
      ring_write(slice, CTRL, 32'd1);
    end
    ring_write(2, RESET_SEEN, 32'd0);
    ring_expect(2, RESET_SEEN, 32'hffffffff, 32'h1, "RESET_SEEN after writing 0");
    clear_reset_seen();

    // BIST_START after ENABLE
    for (int n = 0; n < 8; n++)
      void'(insert(planted_random(2, -1), new_address()));
    settle("traffic on slice 2");
    u_ring.expect_refused(1'b1, 2, BIST_START, 32'd1, "BIST_START after ENABLE");
    ring_expect(2, STATUS, WAS_ENABLED | BIST_BUSY | BIST_DONE, WAS_ENABLED, "STATUS after a refused BIST_START");

    // BIST beside traffic
    off_edge();
    core_reset(RESET_LENGTH);
    u_ring.expect_refused(1'b1, 0, BIST_START, 32'd1, "BIST_START before INIT_DONE");
    forget_cache();
    start_up(8'hf7);
    fill_pool(200, 4, 4, 8'hf7);
    u_req.gap_percent = 20;
    random_traffic(3000, 40);
    configure_slice(3);
    wait_init(3);
    start = cycle;
    ring_write(3, BIST_START, 32'd1);
    ring_expect(3, STATUS, BIST_BUSY | BIST_DONE, BIST_BUSY, "STATUS just after BIST_START");
    u_ring.expect_refused(1'b1, 3, BIST_START, 32'd1, "BIST_START while BIST runs");
    status = 32'd0;
    for (int poll = 0; poll < 60 && !(status & BIST_DONE); poll++)
      ring_read(3, STATUS, status);
    if (!(status & BIST_DONE))
      fail("BIST_DONE not set after 60 polls");
    else if (cycle - start > 2600 + 256 + 600)
      fail($sformatf("BIST took %0d cycles", cycle - start));
    note($sformatf("BIST_DONE seen %0d cycles after BIST_START", cycle - start));
    if (status & BIST_FAIL)
      fail("BIST_FAIL set");
    for (int poll = 0; poll < 20 && (!(status & INIT_DONE) || (status & BIST_BUSY)); poll++)
      ring_read(3, STATUS, status);
    ring_expect(3, STATUS, INIT_DONE | BIST_BUSY | BIST_DONE | BIST_FAIL | WAS_ENABLED, INIT_DONE | BIST_DONE,
                "STATUS after BIST");
    settle("traffic on the other slices during BIST");

    // slice 3 from an empty cache
    ring_write(3, CTRL, 32'd1);
    for (int n = 0; n < 32; n++)
      lines.push_back(planted_random(3, -1));
    for (int n = 0; n < 200; n++) begin
      fp = lines[u_model.below(0, lines.size())];
      if (u_model.chance(0, 40))
        void'(insert(fp, new_address()));
      else
        void'(lookup(fp));
    end
    settle("traffic on slice 3 after BIST");

    // BIST_DONE after rst_n
    off_edge();
    core_reset(RESET_LENGTH);
    wait_ring_cycles(4);
    ring_expect(3, STATUS, BIST_DONE | BIST_FAIL, 32'h0, "BIST_DONE after rst_n");

    // BIST on every slice at once
    forget_cache();
    for (int slice = 0; slice < 8; slice++)
      wait_init(slice);
    for (int slice = 0; slice < 8; slice++) begin
      started[slice] = cycle;
      ring_write(slice, BIST_START, 32'd1);
    end
    finished = 8'h00;
    for (int poll = 0; poll < 80 && finished != 8'hff; poll++)
      for (int slice = 0; slice < 8; slice++)
        if (!finished[slice]) begin
          ring_read(slice, STATUS, status);
          if (status & (BIST_DONE | BIST_FAIL)) begin
            finished[slice] = 1'b1;
            if (status & BIST_FAIL)
              fail($sformatf("slice %0d: BIST_FAIL set", slice));
            if (cycle - started[slice] > 2600 + 256 + 600 + 1600)
              fail($sformatf("slice %0d: BIST_DONE seen %0d cycles after BIST_START", slice, cycle - started[slice]));
          end
        end
    if (finished != 8'hff)
      fail($sformatf("BIST_DONE missing on slices %08b", ~finished));
    for (int slice = 0; slice < 8; slice++) begin
      status = 32'd0;
      for (int poll = 0; poll < 20 && (!(status & INIT_DONE) || (status & BIST_BUSY)); poll++)
        ring_read(slice, STATUS, status);
      ring_expect(slice, STATUS, INIT_DONE | BIST_BUSY | BIST_DONE | BIST_FAIL | WAS_ENABLED, INIT_DONE | BIST_DONE,
                  "STATUS after BIST on every slice");
    end
    start_up(8'hff);
    random_traffic(400, 40);
    settle("traffic after BIST on every slice");

    // capture mode
    // every memory is bypassed by its write data, so the march test must fail
    off_edge();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    u_req.clear_pending();
    #(RESET_LENGTH / 2);
    test_mode = 1'b1;
    #(RESET_LENGTH / 2);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    forget_cache();
    wait_ring_cycles(4);
    ring_expect(TOP_NODE, TOP_ID, 32'hffffffff, 32'h46504301, "top ID in capture mode");
    for (int slice = 0; slice < 8; slice++)
      wait_init(slice);
    for (int slice = 0; slice < 8; slice++)
      ring_write(slice, BIST_START, 32'd1);
    finished = 8'h00;
    for (int poll = 0; poll < 40 && finished != 8'hff; poll++)
      for (int slice = 0; slice < 8; slice++)
        if (!finished[slice]) begin
          ring_read(slice, STATUS, status);
          if (status & BIST_FAIL)
            finished[slice] = 1'b1;
        end
    if (finished != 8'hff)
      fail($sformatf("capture mode: BIST_FAIL missing on slices %08b", ~finished));

    // shift mode and back
    // each change of scan_en blanks one test_ph0 cycle, a longer pause of fw_out
    fw_longest = 0;
    scan_en = 1'b1;
    wait_cycles(400);
    if (fw_longest < 14)
      fail($sformatf("no blank test_ph0 cycle after scan_en rose: fw_out paused %0d edges at most", fw_longest));
    fw_longest = 0;
    scan_en = 1'b0;
    wait_cycles(400);
    if (fw_longest < 14)
      fail($sformatf("no blank test_ph0 cycle after scan_en fell: fw_out paused %0d edges at most", fw_longest));
    off_edge();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH / 2);
    test_mode = 1'b0;
    #(RESET_LENGTH / 2);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring_cycles(4);
    start_up(8'hff);
    random_traffic(200, 40);
  endtask

  task automatic run_random();
    int slice;
    int addr;
    int phase;
    watchdog_limit = 200.0us;
    choose_config(-1, 1'b0, 5 + seed % 2);
    memory_random();
    start_up(8'hff);
    fill_pool(300, 24, 6, 8'hff);
    u_req.gap_percent = u_model.between(0, 0, 30);
    u_req.change_percent = 10;
    note($sformatf("random: B %0d %0d %0d %0d %0d %0d %0d %0d, gaps %0d%%", u_model.model.bucket_bits[0],
                   u_model.model.bucket_bits[1], u_model.model.bucket_bits[2], u_model.model.bucket_bits[3], u_model.model.bucket_bits[4],
                   u_model.model.bucket_bits[5], u_model.model.bucket_bits[6], u_model.model.bucket_bits[7], u_req.gap_percent));

    // the interconnect changes its timing between phases, and the ring reads
    // counters while the traffic runs
    for (phase = 0; phase < 3; phase++) begin
      memory_random();
      random_traffic(2000, u_model.between(0, 30, 60));
      while (u_req.pending.size() > 0) begin
        slice = u_model.below(0, 8);
        addr = u_model.chance(0, 50) ? READ_ERRORS : WB_ERRORS;
        ring_expect(slice, addr, 32'hffff, 32'h0, "error counter with no error injected");
      end
    end
    settle("random", 100000);
    for (int s = 0; s < 8; s++) begin
      ring_expect(s, PARITY_ERRORS, 32'hffff, 32'h0, "PARITY_ERRORS with no error injected");
      ring_expect(s, READ_ERRORS, 32'hffff, 32'h0, "READ_ERRORS at the end");
      ring_expect(s, WB_ERRORS, 32'hffff, 32'h0, "WB_ERRORS at the end");
      ring_expect(s, STATUS, IDLE | INIT_DONE, IDLE | INIT_DONE, "STATUS at the end");
    end
  endtask

  // the test protocol from power-up, where the slices' flops are never reset
  // because no phase pulses while rst_n is low; the flash bus input is held
  // at a constant that, in capture mode, the top must pass on test_ph0
  localparam bit [271:0] FW_HELD = {17{16'hc35a}};

  task automatic run_test_protocol(input bit shift);
    fw_in = FW_HELD;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100ns;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #2us;
    if (!shift && fw_out !== FW_HELD)
      fail($sformatf("test protocol in capture mode: fw_out %068x, fw_in held at %068x", fw_out, FW_HELD));
    note($sformatf("test protocol in %0s mode for 2 us", shift ? "shift" : "capture"));

    // chains_shifted is set again while scan_en and test_mode are both high,
    // so scan_en falls before the resets that clear it
    scan_en = 1'b0;
    #1ns;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clocks_held = 1'b0;
    #20ns;
    test_mode = 1'b0;
  endtask

  initial begin
    bit protocol;
    clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    chains_shifted = 1'b0;
    fw_in = 272'd0;
    fw_seen[0] = 272'd0;
    fw_seen[1] = 272'd0;
    fw_edges = 0;
    fw_last = 272'd0;
    fw_capture_edges = 0;
    fw_still_edges = 0;
    fw_longest = 0;
    cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_judged = 1'b0;
    write_mark = 0;
    settled_run = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    u_model.seed_all(seed);
    u_model.model.test = test;

    // the bist run begins with the test protocol in capture mode and
    // both_resets with it in shift mode
    protocol = test == "bist" || test == "both_resets";
    clocks_held = protocol;
    test_mode = protocol;
    scan_en = test == "both_resets";
    chains_shifted = scan_en;

    // Both resets fall 10 ps in, before the first edge of any clock. A reset
    // that is low from time 0 has no edge, so registers that start at random
    // would be reset only by the first clock edge, which already samples them.
    #10ps;
    if (protocol)
      run_test_protocol(scan_en);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100ns;
    #(real'(u_model.between(0, 0, 3000)) * 1ps);
    rst_n = 1'b1;
    #(real'(u_model.between(0, 0, 3000)) * 1ps);
    ring_rst_n = 1'b1;
    wait_ring_cycles(2);

    case (test)
      "workload": run_workload();
      "hits": run_hits();
      "collisions": run_collisions();
      "fill_insert": run_fill_insert();
      "miss_storm": run_miss_storm();
      "errors": run_errors();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "both_resets": run_both_resets();
      "bist": run_bist();
      "random": run_random();
      default: fail({"unknown test ", test});
    endcase

    settle("end of run");
    note($sformatf("%0d requests accepted, %0d answered, %0d dropped by resets, %0d bucket reads, %0d write-backs, %0d ring accesses",
                   u_req.accepted_count, u_req.answered_count, u_req.flushed_count, u_mem.reads_accepted,
                   u_mem.writes_accepted, u_ring.accesses));
    if (u_model.model.errors != 0)
      $fatal(1, "BENCH FAIL %0s: %0d failures", test, u_model.model.errors);
    $display("BENCH PASS");
    $finish;
  end
endmodule
