module fpc_mshr_file #(
  parameter int ENTRIES = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_mode,

  input  logic [92:0]              p2_fp,
  input  logic [92:0]              p3_fp,
  output logic                     match_any,
  output logic                     match_linked,
  output logic [4:0]               match_tail,

  input  logic                     alloc_read,
  input  logic                     alloc_wb,
  input  logic [92:0]              victim_fp,
  input  logic [39:0]              victim_addr,
  input  logic                     merge,
  input  logic                     merge_insert,
  input  logic [39:0]              merge_addr,
  input  logic [4:0]               append_row,

  input  logic                     fill_done,
  input  logic [4:0]               fill_done_entry,
  input  logic                     fill_to_wb,
  output logic [4:0]               walk_head,
  output logic [4:0]               walk_tail,
  output logic                     walk_linked,
  output logic [1:0]               walk_status,
  output logic [39:0]              walk_addr,

  output logic [ENTRIES-1:0]       fill_ready,
  input  logic                     fill_go,
  input  logic [4:0]               fill_entry,
  output logic [92:0]              fill_fp,
  input  logic [4:0]               value_entry,
  output logic                     fill_has_value,
  output logic                     fill_dirty,
  output logic [39:0]              fill_value,

  output logic [ENTRIES-1:0]       read_request,
  input  logic [ENTRIES-1:0]       read_grant,
  output logic [ENTRIES-1:0]       wb_request,
  input  logic [ENTRIES-1:0]       wb_grant,
  output logic [ENTRIES-1:0][92:0] entry_fp,
  output logic [ENTRIES-1:0][39:0] entry_slot_addr,

  input  logic                     beat_valid,
  input  logic [4:0]               beat_entry,
  input  logic [255:0]             beat_data,
  input  logic                     beat_error,
  input  logic                     beat_last,

  input  logic                     b_valid,
  input  logic [4:0]               b_entry,
  input  logic                     b_error,

  output logic [4:0]               entries_free,
  output logic                     read_error_event,
  output logic                     wb_error_event
);

  localparam logic [2:0] FREE       = 3'd0;
  localparam logic [2:0] READ_ISSUE = 3'd1;
  localparam logic [2:0] READ_WAIT  = 3'd2;
  localparam logic [2:0] FILL_READY = 3'd3;
  localparam logic [2:0] FILL       = 3'd4;
  localparam logic [2:0] WB_ISSUE   = 3'd5;
  localparam logic [2:0] WB_WAIT    = 3'd6;

  localparam logic [1:0] ABSENT  = 2'd0;
  localparam logic [1:0] PRESENT = 2'd1;
  localparam logic [1:0] ERROR   = 2'd3;

  logic [ENTRIES-1:0][2:0]  state;
  logic [ENTRIES-1:0][4:0]  head;
  logic [ENTRIES-1:0][4:0]  tail;
  logic [ENTRIES-1:0]       linked;
  logic [ENTRIES-1:0]       has_insert;
  logic [ENTRIES-1:0][39:0] insert_addr;
  logic [ENTRIES-1:0]       found;
  logic [ENTRIES-1:0]       error;
  logic [ENTRIES-1:0]       beat;

  logic [ENTRIES-1:0]       busy;
  logic [ENTRIES-1:0]       free;
  logic [ENTRIES-1:0]       first_free;
  logic [ENTRIES-1:0]       equal;
  logic                     same_as_previous;
  logic [ENTRIES-1:0]       allocated_previous;
  logic                     allocated_previous_read;
  logic [ENTRIES-1:0]       match;

  logic [ENTRIES-1:0]       beat_here;
  logic [ENTRIES-1:0]       b_here;
  logic [ENTRIES-1:0][84:0] entry_tag;
  logic [84:0]              beat_tag;
  logic                     beat_count;
  logic                     beat_found;
  logic [39:0]              beat_addr;
  logic                     beat_any;
  logic                     beat_entry_error;
  logic [ENTRIES-1:0]       beat_here_q;
  logic                     beat_last_q;
  logic                     beat_error_q;
  logic                     beat_found_q;
  logic [39:0]              beat_addr_q;
  logic                     b_any;
  logic                     b_free;
  logic                     alloc;
  logic [92:0]              new_fp;
  logic [4:0]               free_count;
  logic                     fill_free;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      busy[e] = (state[e] != FREE);
      free[e] = (state[e] == FREE);
      fill_ready[e] = (state[e] == FILL_READY);
      read_request[e] = (state[e] == READ_ISSUE);
      wb_request[e] = (state[e] == WB_ISSUE);
    end
  end

  // lowest free entry for an allocation
  fpc_first_one #(
    .WIDTH (ENTRIES)
  ) u_first_free (
    .bits  (free),
    .first (first_free)
  );

  // fingerprint compare in P2, corrected in P3 for the entry that the
  // previous P3 step allocated over a stale fingerprint
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      equal[e] <= (p2_fp == entry_fp[e]);
    end
    same_as_previous <= (p2_fp == p3_fp);
  end

  assign alloc = alloc_read || alloc_wb;

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated_previous <= '0;
      allocated_previous_read <= 1'b0;
    end else begin
      allocated_previous <= alloc ? first_free : '0;
      allocated_previous_read <= alloc_read;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = busy[e] && (allocated_previous[e] ? (allocated_previous_read && same_as_previous) : equal[e]);
    end
  end

  always_comb begin
    match_any = |match;
    match_linked = 1'b0;
    match_tail = 5'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      match_linked = match_linked | (match[e] & linked[e]);
      match_tail = match_tail | ({5{match[e]}} & tail[e]);
    end
  end

  // list and value handed to the walk by the fill in P3
  always_comb begin
    walk_head = 5'd0;
    walk_tail = 5'd0;
    walk_linked = 1'b0;
    walk_status = ABSENT;
    walk_addr = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (fill_done_entry == 5'(e)) begin
        walk_head = head[e];
        walk_tail = tail[e];
        walk_linked = linked[e];
        walk_status = error[e] ? ERROR : (found[e] ? PRESENT : ABSENT);
        walk_addr = (found[e] && !error[e]) ? entry_slot_addr[e] : '0;
      end
    end
  end

  // fingerprint as the fill enters P1, final value a cycle later, after an
  // insert in P3 at the injection has merged
  always_comb begin
    fill_fp = '0;
    fill_has_value = 1'b0;
    fill_dirty = 1'b0;
    fill_value = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (fill_entry == 5'(e)) begin
        fill_fp = entry_fp[e];
      end
      if (value_entry == 5'(e)) begin
        fill_has_value = has_insert[e] || (found[e] && !error[e]);
        fill_dirty = has_insert[e];
        fill_value = has_insert[e] ? insert_addr[e] : entry_slot_addr[e];
      end
    end
  end

  // R beats, matched against the home slot as they arrive
  for (genvar e = 0; e < ENTRIES; e++) begin : g_tag
    assign entry_tag[e] = entry_fp[e][92:8];
  end

  always_comb begin
    beat_tag = '0;
    beat_count = 1'b0;
    beat_entry_error = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      beat_here[e] = beat_valid && (beat_entry == 5'(e)) && (state[e] == READ_WAIT);
      if (beat_entry == 5'(e)) begin
        beat_tag = entry_tag[e];
        beat_count = beat[e] || beat_here_q[e];
      end
      if (beat_here_q[e]) begin
        beat_entry_error = error[e];
      end
    end
    beat_any = |beat_here_q;
  end

  fpc_beat_match u_beat_match (
    .data      (beat_data),
    .beat      (beat_count),
    .home_slot (beat_tag[84:83]),
    .tag       (beat_tag),
    .found     (beat_found),
    .address   (beat_addr)
  );

  // A beat's result updates its entry one cycle after the beat, so that
  // the compare ends at flops rather than at the entries' clock-gate
  // enables, which are clocked about 200 ps earlier. The next beat of the
  // same entry takes the beat count forwarded.
  always_ff @(posedge clk) begin
    if (rst) beat_here_q <= '0;
    else beat_here_q <= beat_here;
  end

  always_ff @(posedge clk) begin
    beat_last_q <= beat_last;
    beat_error_q <= beat_error;
    beat_found_q <= beat_found;
    beat_addr_q <= beat_addr;
  end

  assign read_error_event = beat_any && beat_last_q && (beat_entry_error || beat_error_q);

  // B responses
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      b_here[e] = b_valid && (b_entry == 5'(e)) && (state[e] == WB_WAIT);
    end
    b_any = |b_here;
  end

  assign wb_error_event = b_any && b_error;
  assign b_free = |(b_here & ~linked & ~(match & {ENTRIES{merge}}));
  assign fill_free = fill_done && !fill_to_wb;

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
      entries_free <= 5'(ENTRIES);
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc && first_free[e]) begin
          state[e] <= alloc_read ? READ_ISSUE : WB_ISSUE;
        end else if (fill_done && fill_done_entry == 5'(e)) begin
          state[e] <= fill_to_wb ? WB_ISSUE : FREE;
        end else if (fill_go && fill_entry == 5'(e)) begin
          state[e] <= FILL;
        end else if (read_grant[e]) begin
          state[e] <= READ_WAIT;
        end else if (wb_grant[e]) begin
          state[e] <= WB_WAIT;
        end else if (beat_here_q[e] && beat_last_q) begin
          state[e] <= FILL_READY;
        end else if (b_here[e]) begin
          state[e] <= (linked[e] || (merge && match[e])) ? READ_ISSUE : FREE;
        end
      end
      entries_free <= entries_free - 5'(alloc) + 5'(fill_free) + 5'(b_free);
    end
  end

  // fingerprint, one shared write bus because allocation and fill never meet
  assign new_fp = alloc_read ? p3_fp : victim_fp;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if ((alloc && first_free[e]) || (fill_done && fill_done_entry == 5'(e))) begin
        entry_fp[e] <= new_fp;
      end
    end
  end

  // waiting list and latest insert
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (alloc && first_free[e]) begin
        head[e] <= append_row;
        tail[e] <= append_row;
        linked[e] <= alloc_read;
        has_insert[e] <= 1'b0;
      end else if (fill_done && fill_done_entry == 5'(e)) begin
        linked[e] <= 1'b0;
        has_insert[e] <= 1'b0;
      end else if (merge && match[e]) begin
        if (!linked[e]) begin
          head[e] <= append_row;
        end
        tail[e] <= append_row;
        linked[e] <= 1'b1;
        if (merge_insert) begin
          has_insert[e] <= 1'b1;
          insert_addr[e] <= merge_addr;
        end
      end
    end
  end

  // bucket result, also the write-back address
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if ((alloc && first_free[e]) || b_here[e]) begin
        found[e] <= 1'b0;
        error[e] <= 1'b0;
        beat[e] <= 1'b0;
      end else if (beat_here_q[e]) begin
        beat[e] <= 1'b1;
        error[e] <= error[e] || beat_error_q;
        if (beat_found_q) begin
          found[e] <= 1'b1;
        end
      end
      if ((alloc_wb && first_free[e]) || (fill_done && fill_done_entry == 5'(e))) begin
        entry_slot_addr[e] <= victim_addr;
      end else if (beat_here_q[e] && beat_found_q) begin
        entry_slot_addr[e] <= beat_addr_q;
      end
    end
  end

  always_comb begin
    free_count = 5'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_count = free_count + 5'(free[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !test_mode) begin
      assert (entries_free == free_count);
      assert (!(alloc && free == '0));
      assert (!(merge && (match & (match - 1'b1)) != '0));
      assert (!(merge && alloc));
    end
  end

endmodule
