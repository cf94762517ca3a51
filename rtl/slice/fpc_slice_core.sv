module fpc_slice_core #(
  parameter int MSHR_ENTRIES = 16
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,
  input  logic [2:0]        slice_id,

  input  logic              req_valid,
  input  logic              req_op,
  input  logic [92:0]       req_fp,
  input  logic [9:0]        req_tag,
  input  logic [39:0]       req_addr,
  output logic              req_credit,

  output logic              rsp_valid,
  output logic [9:0]        rsp_tag,
  output logic [1:0]        rsp_status,
  output logic [39:0]       rsp_addr,
  input  logic              rsp_credit,

  output logic              ar_valid,
  output logic [7:0]        ar_id,
  output logic [39:0]       ar_addr,
  input  logic              ar_credit,

  output logic              wb_valid,
  output logic [7:0]        wb_id,
  output logic [39:0]       wb_addr,
  output logic [127:0]      wb_entry,
  input  logic              wb_credit,

  input  logic              r_valid,
  input  logic [7:0]        r_id,
  input  logic [255:0]      r_data,
  // only bit 1 tells an error, OKAY and EXOKAY are alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]        r_resp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              r_last,

  input  logic              b_valid,
  input  logic [7:0]        b_id,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]        b_resp,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic              cfg_enable,
  input  logic [39:6]       cfg_index_base,
  input  logic [4:0]        cfg_bucket_bits,
  input  logic              cfg_inject_arm,
  input  logic [6:0]        cfg_inject_bit,
  output logic              inject_taken,
  input  logic              init_hold,
  output logic              init_done,
  output logic              idle,
  output logic              parity_event,
  output logic              wb_error_event,
  output logic              read_error_event,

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

  localparam int ENTRIES = MSHR_ENTRIES;

  localparam logic [1:0] PRESENT = 2'd1;
  localparam logic [1:0] STORED  = 2'd2;

  // P0 and admission
  logic                    p0_valid;
  logic                    p0_insert;
  logic [92:0]             p0_fp;
  logic [9:0]              p0_tag;
  logic [39:0]             p0_addr;
  logic                    req_go;
  logic                    fill_go;
  logic [4:0]              fill_entry;
  logic [92:0]             fill_fp;
  logic                    fill_has_value;
  logic                    fill_dirty;
  logic [39:0]             fill_value;
  logic                    walk_place_ok;

  // pipeline registers
  logic                    p1_valid;
  logic                    p1_fill;
  logic                    p1_insert;
  logic [92:0]             p1_fp;
  logic [9:0]              p1_tag;
  logic [39:0]             p1_addr;

  logic                    p2_valid;
  logic                    p2_fill;
  logic                    p2_insert;
  logic [92:0]             p2_fp;
  logic [9:0]              p2_tag;
  logic [39:0]             p2_addr;
  logic                    p2_has_value;
  logic                    p2_dirty;
  logic                    p2_older_same_set;
  logic                    p2_newer_same_set;

  logic                    p3_valid;
  logic                    p3_fill;
  logic                    p3_insert;
  logic [92:0]             p3_fp;
  logic [9:0]              p3_tag;
  logic [39:0]             p3_addr;
  logic                    p3_has_value;
  logic                    p3_dirty;
  logic [3:0]              p3_hit;
  logic [3:0]              p3_victim;
  logic                    p3_victim_wb;
  logic [84:0]             p3_victim_tag;
  logic [39:0]             p3_victim_addr;
  logic [39:0]             p3_hit_addr;
  logic [15:0]             p3_lru;
  logic                    p3_bad_any;

  // P2 results
  logic [3:0]              way_good;
  logic [3:0]              way_hit;
  logic [3:0]              way_bad;
  logic [3:0]              way_dirty;
  logic [15:0]             p2_lru;
  logic [3:0]              rank_victim;
  logic [3:0]              invalid_below;
  logic [3:0]              victim;
  logic                    victim_wb;
  logic [84:0]             victim_tag;
  logic [39:0]             victim_addr;
  logic [39:0]             hit_addr;
  logic [3:0][84:0]        way_tag;
  logic [3:0][39:0]        way_address;

  // P3 decision
  logic                    p3_request;
  logic                    p3_lookup;
  logic                    p3_any_hit;
  logic                    lookup_hit;
  logic                    insert_hit;
  logic                    match_any;
  logic                    match_linked;
  logic [4:0]              match_tail;
  logic                    merge;
  logic                    alloc_read;
  logic                    insert_new;
  logic                    fill_write;
  logic                    new_line;
  logic                    way_write;
  logic [3:0]              write_ways;
  logic                    fill_done;
  logic                    append;
  logic [4:0]              append_row;
  logic [127:0]            write_entry;
  logic [127:0]            inject_mask;
  logic [15:0]             hit_next;
  logic [15:0]             line_next;
  logic [15:0]             lookup_next;
  logic [15:0]             lru_next;
  logic [15:0]             history_field;

  // miss handling
  logic [ENTRIES-1:0]      fill_ready;
  logic [ENTRIES-1:0]      read_request;
  logic [ENTRIES-1:0]      read_grant;
  logic [ENTRIES-1:0]      wb_request;
  logic [ENTRIES-1:0]      wb_grant;
  logic [ENTRIES-1:0][92:0] entry_fp;
  logic [ENTRIES-1:0][39:0] entry_slot_addr;
  logic [ENTRIES-1:0][27:0] entry_fp_low;
  logic [ENTRIES-1:0][7:0] entry_set;
  logic [4:0]              entries_free;
  logic [4:0]              walk_head;
  logic [4:0]              walk_tail;
  logic                    walk_linked;
  logic [1:0]              walk_status;
  logic [39:0]             walk_addr;
  logic                    walk_needs;
  logic                    walk_reserved;
  logic                    walk_idle;
  logic                    walk_read;
  logic [4:0]              walk_row;
  logic [4:0]              next_row;
  logic                    walk_rsp_write;
  logic [51:0]             walk_rsp_data;
  logic [5:0]              rows_free;
  logic [3:0]              rsp_used;
  logic                    p3_rsp_write;
  logic [51:0]             p3_rsp_data;

  // pin registers of R and B
  logic                    r_valid_q;
  logic [7:0]              r_id_q;
  logic [255:0]            r_data_q;
  logic                    r_error_q;
  logic                    r_last_q;
  logic                    b_valid_q;
  logic [7:0]              b_id_q;
  logic                    b_error_q;

  // zero-initialization
  logic                    init_way_write;
  logic                    init_lru_write;
  logic [7:0]              init_row;

  fpc_zero_init u_zero_init (
    .clk            (clk),
    .rst            (rst),
    .init_hold      (init_hold),
    .init_way_write (init_way_write),
    .init_lru_write (init_lru_write),
    .init_row       (init_row),
    .init_done      (init_done)
  );

  // P0
  fpc_req_queue u_req_queue (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .credit_enable (cfg_enable && init_done),
    .req_valid     (req_valid),
    .req_op        (req_op),
    .req_fp        (req_fp),
    .req_tag       (req_tag),
    .req_addr      (req_addr),
    .req_credit    (req_credit),
    .pop           (req_go),
    .p0_valid      (p0_valid),
    .p0_insert     (p0_insert),
    .p0_fp         (p0_fp),
    .p0_tag        (p0_tag),
    .p0_addr       (p0_addr)
  );

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign entry_fp_low[e] = entry_fp[e][27:0];
    assign entry_set[e] = entry_fp[e][7:0];
  end

  fpc_admit #(
    .ENTRIES (ENTRIES)
  ) u_admit (
    .clk           (clk),
    .rst           (rst),
    .p0_valid      (p0_valid),
    .p0_set        (p0_fp[7:0]),
    .stage_valid   ({p3_valid, p2_valid, p1_valid}),
    .stage_fill    ({p3_fill, p2_fill, p1_fill}),
    .stage_writer  ({p2_fill || p2_insert, p1_fill || p1_insert}),
    .stage_set     ({p2_fp[7:0], p1_fp[7:0]}),
    .entries_free  (entries_free),
    .rows_free     (rows_free),
    .places_used   (rsp_used + 4'(walk_reserved)),
    .walk_needs    (walk_needs),
    .walk_idle     (walk_idle),
    .fill_ready    (fill_ready),
    .entry_set     (entry_set),
    .req_go        (req_go),
    .fill_go       (fill_go),
    .fill_entry    (fill_entry),
    .walk_place_ok (walk_place_ok)
  );

  // P1
  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= fill_go || req_go;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_go) begin
      p1_fill <= 1'b1;
      p1_insert <= 1'b0;
      p1_fp <= fill_fp;
      // a fill carries its entry number in the tag field
      p1_tag <= {5'b00000, fill_entry};
    end else begin
      p1_fill <= 1'b0;
      p1_insert <= p0_insert;
      p1_fp <= p0_fp;
      p1_tag <= p0_tag;
    end
    p1_addr <= p0_addr;
  end

  // P2
  always_ff @(posedge clk) begin
    if (rst) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_fill <= p1_fill;
    p2_insert <= p1_insert;
    p2_fp <= p1_fp;
    p2_tag <= p1_tag;
    if (p1_fill) begin
      p2_addr <= fill_value;
      p2_has_value <= fill_has_value;
      p2_dirty <= fill_dirty;
    end else begin
      p2_addr <= p1_addr;
      p2_has_value <= p1_insert;
      p2_dirty <= p1_insert;
    end
    p2_older_same_set <= p3_valid && (p3_fp[7:0] == p1_fp[7:0]);
    p2_newer_same_set <= p2_valid && (p2_fp[7:0] == p1_fp[7:0]);
  end

  // tag compare and parity on the way outputs
  for (genvar way = 0; way < 4; way++) begin : g_compare
    fpc_way_compare u_way_compare (
      .rdata (way_rdata[way]),
      .tag   (p2_fp[92:8]),
      .good  (way_good[way]),
      .hit   (way_hit[way]),
      .bad   (way_bad[way]),
      .dirty (way_dirty[way])
    );
    assign way_tag[way] = way_rdata[way][124:40];
    assign way_address[way] = way_rdata[way][39:0];
  end

  // the older write is in the history register, the newer one is the P3 step now
  fpc_lru_forward u_lru_forward (
    .lru_rdata      (lru_rdata),
    .set_low        (p2_fp[1:0]),
    .older_same_set (p2_older_same_set),
    .older_field    (history_field),
    .newer_same_set (p2_newer_same_set),
    .newer_field    (lookup_next),
    .state          (p2_lru)
  );

  fpc_lru_victim u_lru_victim (
    .state  (p2_lru),
    .victim (rank_victim)
  );

  // an invalid or odd-parity way is taken first
  assign invalid_below = {~way_good[2:0] != 3'b000, ~way_good[1:0] != 2'b00, !way_good[0], 1'b0};

  assign victim = (&way_good) ? rank_victim : (~way_good & ~invalid_below);
  assign victim_wb = (&way_good) && (|(rank_victim & way_dirty));

  // only the ranked victim can need a write-back, so its select skips the parity trees
  always_comb begin
    victim_tag = '0;
    victim_addr = '0;
    hit_addr = '0;
    for (int w = 0; w < 4; w++) begin
      victim_tag = victim_tag | ({85{rank_victim[w]}} & way_tag[w]);
      victim_addr = victim_addr | ({40{rank_victim[w]}} & way_address[w]);
      hit_addr = hit_addr | ({40{way_hit[w]}} & way_address[w]);
    end
  end

  // P3
  always_ff @(posedge clk) begin
    if (rst) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p3_fill <= p2_fill;
    p3_insert <= p2_insert;
    p3_fp <= p2_fp;
    p3_tag <= p2_tag;
    p3_addr <= p2_addr;
    p3_has_value <= p2_has_value;
    p3_dirty <= p2_dirty;
    p3_hit <= way_hit;
    p3_victim <= victim;
    p3_victim_wb <= victim_wb;
    p3_victim_tag <= victim_tag;
    p3_victim_addr <= victim_addr;
    p3_hit_addr <= hit_addr;
    p3_lru <= p2_lru;
    p3_bad_any <= |way_bad;
  end

  // decision
  assign p3_request = p3_valid && !p3_fill;
  assign p3_lookup = p3_request && !p3_insert;
  assign p3_any_hit = |p3_hit;
  assign lookup_hit = p3_lookup && p3_any_hit;
  assign insert_hit = p3_request && p3_insert && p3_any_hit;
  assign merge = p3_request && !p3_any_hit && match_any;
  assign alloc_read = p3_lookup && !p3_any_hit && !match_any;
  assign insert_new = p3_request && p3_insert && !p3_any_hit && !match_any;
  assign fill_done = p3_valid && p3_fill;
  assign fill_write = fill_done && p3_has_value;
  assign new_line = insert_new || fill_write;
  assign way_write = insert_hit || new_line;
  assign write_ways = insert_hit ? p3_hit : (new_line ? p3_victim : 4'b0000);
  assign append = merge || alloc_read;

  // way entry, with the armed parity error inverted
  assign write_entry = {1'b1, p3_dirty, !(^{p3_dirty, p3_fp[92:8], p3_addr}), p3_fp[92:8], p3_addr};
  assign inject_mask = cfg_inject_arm ? (128'd1 << cfg_inject_bit) : '0;
  assign inject_taken = way_write && cfg_inject_arm;

  // LRU next state
  fpc_lru_policy u_hit_policy (
    .state (p3_lru),
    .way   (p3_hit),
    .hit   (1'b1),
    .next  (hit_next)
  );

  fpc_lru_policy u_line_policy (
    .state (p3_lru),
    .way   (p3_victim),
    .hit   (1'b0),
    .next  (line_next)
  );

  // a P2 request with the same set can only follow a lookup, so it forwards
  // this value and stays off the match path
  assign lookup_next = (p3_request && p3_any_hit) ? hit_next : p3_lru;
  assign lru_next = new_line ? line_next : lookup_next;

  always_ff @(posedge clk) begin
    history_field <= lru_next;
  end

  // responses
  assign p3_rsp_write = lookup_hit || (p3_request && p3_insert);
  assign p3_rsp_data = p3_insert ? {p3_tag, STORED, 40'd0} : {p3_tag, PRESENT, p3_hit_addr};

  fpc_rsp_queue u_rsp_queue (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .first_valid  (p3_rsp_write),
    .first_data   (p3_rsp_data),
    .second_valid (walk_rsp_write),
    .second_data  (walk_rsp_data),
    .used         (rsp_used),
    .rsp_valid    (rsp_valid),
    .rsp_tag      (rsp_tag),
    .rsp_status   (rsp_status),
    .rsp_addr     (rsp_addr),
    .rsp_credit   (rsp_credit)
  );

  // miss-status entries
  fpc_mshr_file #(
    .ENTRIES (ENTRIES)
  ) u_mshr_file (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .p2_fp            (p2_fp),
    .p3_fp            (p3_fp),
    .match_any        (match_any),
    .match_linked     (match_linked),
    .match_tail       (match_tail),
    .alloc_read       (alloc_read),
    .alloc_wb         (insert_new && p3_victim_wb),
    .victim_fp        ({p3_victim_tag, p3_fp[7:0]}),
    .victim_addr      (p3_victim_addr),
    .merge            (merge),
    .merge_insert     (p3_insert),
    .merge_addr       (p3_addr),
    .append_row       (append_row),
    .fill_done        (fill_done),
    .fill_done_entry  (p3_tag[4:0]),
    .fill_to_wb       (fill_write && p3_victim_wb),
    .walk_head        (walk_head),
    .walk_tail        (walk_tail),
    .walk_linked      (walk_linked),
    .walk_status      (walk_status),
    .walk_addr        (walk_addr),
    .fill_ready       (fill_ready),
    .fill_go          (fill_go),
    .fill_entry       (fill_entry),
    .fill_fp          (fill_fp),
    .value_entry      (p1_tag[4:0]),
    .fill_has_value   (fill_has_value),
    .fill_dirty       (fill_dirty),
    .fill_value       (fill_value),
    .read_request     (read_request),
    .read_grant       (read_grant),
    .wb_request       (wb_request),
    .wb_grant         (wb_grant),
    .entry_fp         (entry_fp),
    .entry_slot_addr  (entry_slot_addr),
    .beat_valid       (r_valid_q && (r_id_q[7:5] == slice_id)),
    .beat_entry       (r_id_q[4:0]),
    .beat_data        (r_data_q),
    .beat_error       (r_error_q),
    .beat_last        (r_last_q),
    .b_valid          (b_valid_q && (b_id_q[7:5] == slice_id)),
    .b_entry          (b_id_q[4:0]),
    .b_error          (b_error_q),
    .entries_free     (entries_free),
    .read_error_event (read_error_event),
    .wb_error_event   (wb_error_event)
  );

  // waiting list
  fpc_wait_list u_wait_list (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .append        (append),
    .append_linked (merge && match_linked),
    .append_tail   (match_tail),
    .append_row    (append_row),
    .walk_read     (walk_read),
    .walk_row      (walk_row),
    .next_row      (next_row),
    .rows_free     (rows_free)
  );

  fpc_walk u_walk (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .start        (fill_done && walk_linked),
    .start_head   (walk_head),
    .start_tail   (walk_tail),
    .start_status (walk_status),
    .start_addr   (walk_addr),
    .place_ok     (walk_place_ok),
    .needs_place  (walk_needs),
    .reserved     (walk_reserved),
    .idle         (walk_idle),
    .read         (walk_read),
    .read_row     (walk_row),
    .next_row     (next_row),
    .row_data     (wl_rdata),
    .rsp_write    (walk_rsp_write),
    .rsp_data     (walk_rsp_data)
  );

  // AXI4 requests
  fpc_ar_issue #(
    .ENTRIES (ENTRIES)
  ) u_ar_issue (
    .clk             (clk),
    .rst             (rst),
    .slice_id        (slice_id),
    .cfg_index_base  (cfg_index_base),
    .cfg_bucket_bits (cfg_bucket_bits),
    .request         (read_request),
    .entry_fp_low    (entry_fp_low),
    .grant           (read_grant),
    .ar_valid        (ar_valid),
    .ar_id           (ar_id),
    .ar_addr         (ar_addr),
    .ar_credit       (ar_credit)
  );

  fpc_wb_issue #(
    .ENTRIES (ENTRIES)
  ) u_wb_issue (
    .clk             (clk),
    .rst             (rst),
    .slice_id        (slice_id),
    .cfg_index_base  (cfg_index_base),
    .cfg_bucket_bits (cfg_bucket_bits),
    .request         (wb_request),
    .entry_fp        (entry_fp),
    .entry_addr      (entry_slot_addr),
    .grant           (wb_grant),
    .wb_valid        (wb_valid),
    .wb_id           (wb_id),
    .wb_addr         (wb_addr),
    .wb_entry        (wb_entry),
    .wb_credit       (wb_credit)
  );

  // R and B pins
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      r_valid_q <= r_valid;
      b_valid_q <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_id_q <= r_id;
    r_data_q <= r_data;
    r_error_q <= r_resp[1];
    r_last_q <= r_last;
    b_id_q <= b_id;
    b_error_q <= b_resp[1];
  end

  // memory ports
  always_comb begin
    if (init_way_write) begin
      way_ce = 4'b1111;
      way_we = 4'b1111;
      way_addr = init_row;
      way_wdata = '0;
    end else begin
      way_ce = {4{p1_valid}} | write_ways;
      way_we = write_ways;
      way_addr = (p3_fill || p3_insert) && p3_valid ? p3_fp[7:0] : p1_fp[7:0];
      way_wdata = write_entry ^ inject_mask;
    end
  end

  assign lru_ren = p1_valid;
  assign lru_raddr = p1_fp[7:2];

  always_comb begin
    if (init_lru_write) begin
      lru_wen = 1'b1;
      lru_waddr = init_row[5:0];
      lru_wdata = '0;
      lru_wmask = '1;
    end else begin
      lru_wen = p3_valid;
      lru_waddr = p3_fp[7:2];
      lru_wdata = {4{lru_next}};
      lru_wmask = 64'hffff << (16 * p3_fp[1:0]);
    end
  end

  assign wl_ren = walk_read;
  assign wl_raddr = walk_row;
  assign wl_wen = append;
  assign wl_waddr = append_row;
  assign wl_wdata = {p3_insert, 5'b00000, p3_insert ? p3_addr : {30'd0, p3_tag}};

  // events and status
  assign parity_event = p3_valid && p3_bad_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= (entries_free == 5'(ENTRIES)) && walk_idle && !p0_valid
           && !p1_valid && !p2_valid && !p3_valid && (rsp_used == 4'd0);
    end
  end

  // in the test modes the state comes from a scan load, not a reset, so the
  // invariants below and those of the submodules are not checked there
  always_ff @(posedge clk) begin
    if (!rst && !test_mode) begin
      assert (!(p1_valid && way_write));
      assert (!(way_write && (p3_hit & ~write_ways) != 4'b0000));
      assert (!(fill_done && p3_any_hit));
      assert (!(p2_valid && p2_newer_same_set && !p3_lookup));
      assert (!(new_line && (p3_victim == 4'b0000)));
    end
  end

endmodule
