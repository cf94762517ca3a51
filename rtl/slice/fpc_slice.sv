module fpc_slice #(
  parameter int MSHR_ENTRIES = 12
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [2:0]   slice_id,

  input  logic         req_valid,
  input  logic         req_op,
  input  logic [92:0]  req_fp,
  input  logic [9:0]   req_tag,
  input  logic [39:0]  req_addr,
  output logic         req_credit,

  output logic         rsp_valid,
  output logic [9:0]   rsp_tag,
  output logic [1:0]   rsp_status,
  output logic [39:0]  rsp_addr,
  input  logic         rsp_credit,

  output logic         ar_valid,
  output logic [7:0]   ar_id,
  output logic [39:0]  ar_addr,
  input  logic         ar_credit,

  output logic         wb_valid,
  output logic [7:0]   wb_id,
  output logic [39:0]  wb_addr,
  output logic [127:0] wb_entry,
  input  logic         wb_credit,

  input  logic         r_valid,
  input  logic [7:0]   r_id,
  input  logic [255:0] r_data,
  input  logic [1:0]   r_resp,
  input  logic         r_last,

  input  logic         b_valid,
  input  logic [7:0]   b_id,
  input  logic [1:0]   b_resp,

  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [3:0]   ring_in_node,
  input  logic [5:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_done,
  input  logic         ring_in_error,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [3:0]   ring_out_node,
  output logic [5:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_done,
  output logic         ring_out_error
);

  logic core_rst;
  logic ring_rst;

  // configuration and status
  logic         cfg_enable;
  logic [39:6]  cfg_index_base;
  logic [4:0]   cfg_bucket_bits;
  logic         cfg_inject_arm;
  logic [6:0]   cfg_inject_bit;
  logic         inject_taken;
  logic         init_done;
  logic         idle;
  logic         parity_event;
  logic         wb_error_event;
  logic         read_error_event;
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail;

  // ring crossing
  logic         xing_req;
  logic         xing_write;
  logic [5:0]   xing_addr;
  logic [31:0]  xing_wdata;
  logic         xing_ack;
  logic [31:0]  xing_rdata;
  logic         xing_error;
  logic         acc_valid;
  logic         acc_write;
  logic [5:0]   acc_addr;
  logic [31:0]  acc_wdata;
  logic [31:0]  acc_rdata;
  logic         acc_error;

  // memory ports of the core
  logic [3:0]         core_way_ce;
  logic [3:0]         core_way_we;
  logic [7:0]         core_way_addr;
  logic [127:0]       core_way_wdata;
  logic               core_lru_ren;
  logic [5:0]         core_lru_raddr;
  logic               core_lru_wen;
  logic [5:0]         core_lru_waddr;
  logic [63:0]        core_lru_wdata;
  logic [63:0]        core_lru_wmask;
  logic               core_wl_ren;
  logic [4:0]         core_wl_raddr;
  logic               core_wl_wen;
  logic [4:0]         core_wl_waddr;
  logic [45:0]        core_wl_wdata;

  // memory ports of the macros
  logic [3:0]         way_ce;
  logic [3:0]         way_we;
  logic [7:0]         way_addr;
  logic [127:0]       way_wdata;
  logic [3:0][127:0]  way_rdata;
  logic               lru_ren;
  logic [5:0]         lru_raddr;
  logic [63:0]        lru_rdata;
  logic               lru_wen;
  logic [5:0]         lru_waddr;
  logic [63:0]        lru_wdata;
  logic [63:0]        lru_wmask;
  logic               wl_ren;
  logic [4:0]         wl_raddr;
  logic [45:0]        wl_rdata;
  logic               wl_wen;
  logic [4:0]         wl_waddr;
  logic [45:0]        wl_wdata;

  assign scan_out = '0;

  // resets
  fpc_rst_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  fpc_rst_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // cache core
  fpc_slice_core #(
    .MSHR_ENTRIES (MSHR_ENTRIES)
  ) u_core (
    .clk              (clk),
    .rst              (core_rst),
    .test_mode        (test_mode),
    .slice_id         (slice_id),
    .req_valid        (req_valid),
    .req_op           (req_op),
    .req_fp           (req_fp),
    .req_tag          (req_tag),
    .req_addr         (req_addr),
    .req_credit       (req_credit),
    .rsp_valid        (rsp_valid),
    .rsp_tag          (rsp_tag),
    .rsp_status       (rsp_status),
    .rsp_addr         (rsp_addr),
    .rsp_credit       (rsp_credit),
    .ar_valid         (ar_valid),
    .ar_id            (ar_id),
    .ar_addr          (ar_addr),
    .ar_credit        (ar_credit),
    .wb_valid         (wb_valid),
    .wb_id            (wb_id),
    .wb_addr          (wb_addr),
    .wb_entry         (wb_entry),
    .wb_credit        (wb_credit),
    .r_valid          (r_valid),
    .r_id             (r_id),
    .r_data           (r_data),
    .r_resp           (r_resp),
    .r_last           (r_last),
    .b_valid          (b_valid),
    .b_id             (b_id),
    .b_resp           (b_resp),
    .cfg_enable       (cfg_enable),
    .cfg_index_base   (cfg_index_base),
    .cfg_bucket_bits  (cfg_bucket_bits),
    .cfg_inject_arm   (cfg_inject_arm),
    .cfg_inject_bit   (cfg_inject_bit),
    .inject_taken     (inject_taken),
    .init_hold        (bist_busy),
    .init_done        (init_done),
    .idle             (idle),
    .parity_event     (parity_event),
    .wb_error_event   (wb_error_event),
    .read_error_event (read_error_event),
    .way_ce           (core_way_ce),
    .way_we           (core_way_we),
    .way_addr         (core_way_addr),
    .way_wdata        (core_way_wdata),
    .way_rdata        (way_rdata),
    .lru_ren          (core_lru_ren),
    .lru_raddr        (core_lru_raddr),
    .lru_rdata        (lru_rdata),
    .lru_wen          (core_lru_wen),
    .lru_waddr        (core_lru_waddr),
    .lru_wdata        (core_lru_wdata),
    .lru_wmask        (core_lru_wmask),
    .wl_ren           (core_wl_ren),
    .wl_raddr         (core_wl_raddr),
    .wl_rdata         (wl_rdata),
    .wl_wen           (core_wl_wen),
    .wl_waddr         (core_wl_waddr),
    .wl_wdata         (core_wl_wdata)
  );

  // march test, which owns the memories while busy
  fpc_bist u_bist (
    .clk            (clk),
    .rst            (core_rst),
    .start          (bist_start),
    .busy           (bist_busy),
    .done           (bist_done),
    .fail           (bist_fail),
    .core_way_ce    (core_way_ce),
    .core_way_we    (core_way_we),
    .core_way_addr  (core_way_addr),
    .core_way_wdata (core_way_wdata),
    .core_lru_ren   (core_lru_ren),
    .core_lru_raddr (core_lru_raddr),
    .core_lru_wen   (core_lru_wen),
    .core_lru_waddr (core_lru_waddr),
    .core_lru_wdata (core_lru_wdata),
    .core_lru_wmask (core_lru_wmask),
    .core_wl_ren    (core_wl_ren),
    .core_wl_raddr  (core_wl_raddr),
    .core_wl_wen    (core_wl_wen),
    .core_wl_waddr  (core_wl_waddr),
    .core_wl_wdata  (core_wl_wdata),
    .way_ce         (way_ce),
    .way_we         (way_we),
    .way_addr       (way_addr),
    .way_wdata      (way_wdata),
    .way_rdata      (way_rdata),
    .lru_ren        (lru_ren),
    .lru_raddr      (lru_raddr),
    .lru_rdata      (lru_rdata),
    .lru_wen        (lru_wen),
    .lru_waddr      (lru_waddr),
    .lru_wdata      (lru_wdata),
    .lru_wmask      (lru_wmask),
    .wl_ren         (wl_ren),
    .wl_raddr       (wl_raddr),
    .wl_rdata       (wl_rdata),
    .wl_wen         (wl_wen),
    .wl_waddr       (wl_waddr),
    .wl_wdata       (wl_wdata)
  );

  // memories
  for (genvar way = 0; way < 4; way++) begin : g_way
    fpc_way_ram u_way_ram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (way_ce[way]),
      .we        (way_we[way]),
      .addr      (way_addr),
      .wdata     (way_wdata),
      .rdata     (way_rdata[way])
    );
  end

  fpc_lru_rf u_lru_rf (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (lru_ren),
    .raddr     (lru_raddr),
    .rdata     (lru_rdata),
    .wen       (lru_wen),
    .waddr     (lru_waddr),
    .wdata     (lru_wdata),
    .wmask     (lru_wmask)
  );

  fpc_wait_rf u_wait_rf (
    .clk       (clk),
    .test_mode (test_mode),
    .ren       (wl_ren),
    .raddr     (wl_raddr),
    .rdata     (wl_rdata),
    .wen       (wl_wen),
    .waddr     (wl_waddr),
    .wdata     (wl_wdata)
  );

  // ring registers in the core domain
  fpc_slice_regs u_regs (
    .clk              (clk),
    .rst              (core_rst),
    .acc_valid        (acc_valid),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_rdata        (acc_rdata),
    .acc_error        (acc_error),
    .cfg_enable       (cfg_enable),
    .cfg_index_base   (cfg_index_base),
    .cfg_bucket_bits  (cfg_bucket_bits),
    .cfg_inject_arm   (cfg_inject_arm),
    .cfg_inject_bit   (cfg_inject_bit),
    .inject_taken     (inject_taken),
    .init_done        (init_done),
    .idle             (idle),
    .parity_event     (parity_event),
    .wb_error_event   (wb_error_event),
    .read_error_event (read_error_event),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  fpc_ring_target u_ring_target (
    .clk        (clk),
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

  // ring node in the ring domain
  fpc_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .test_mode      (test_mode),
    .node_id        ({1'b0, slice_id}),
    .core_rst       (core_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_in_done   (ring_in_done),
    .ring_in_error  (ring_in_error),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_out_done  (ring_out_done),
    .ring_out_error (ring_out_error),
    .xing_req       (xing_req),
    .xing_write     (xing_write),
    .xing_addr      (xing_addr),
    .xing_wdata     (xing_wdata),
    .xing_ack       (xing_ack),
    .xing_rdata     (xing_rdata),
    .xing_error     (xing_error)
  );

endmodule
