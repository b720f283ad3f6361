module lcu_merge_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] piece_data,
  input  logic [7:0]  piece_keep,
  input  logic        tail_present,
  input  logic        head_present,
  input  logic [11:0] tail_block,
  input  logic [11:0] head_block,
  input  logic [2:0]  offset,
  input  logic        half,
  input  logic        partial,
  input  logic        chain,
  input  logic        go,
  input  logic        flush,
  input  logic [63:0] bank_rd_a,
  input  logic [63:0] bank_rd_b,
  output logic        bank_ce,
  output logic        bank_we,
  output logic        bank_half,
  output logic [7:0]  bank_addr,
  output logic [63:0] bank_wd,
  output logic [1:0]  credit_return
);

  import lcu_pkg::*;

  localparam int ENTRIES = LANE_ENTRIES;
  localparam int TAG_W = 13;

  typedef logic [TAG_W-1:0] tag_t;

  // table
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_complete;
  logic [ENTRIES-1:0] entry_chain;
  logic [ENTRIES-1:0] entry_open_tail;
  tag_t               entry_tag [ENTRIES];
  logic [7:0]         entry_mask [ENTRIES];
  logic [63:0]        entry_data [ENTRIES];

  // lookup stage (W4): piece a is the tail piece, or the only piece, and
  // piece b is a head piece whose block differs from the tail's
  logic        tags_equal;
  logic        single_piece;
  logic [7:0]  tail_positions;
  logic [7:0]  a_positions;
  logic [7:0]  a_mask;
  logic [7:0]  b_mask;
  tag_t        a_tag;
  tag_t        b_tag;
  logic [ENTRIES-1:0] a_lookup;
  logic [ENTRIES-1:0] b_lookup;

  logic [63:0]        merge_data;
  logic [7:0]         merge_a_mask;
  logic [7:0]         merge_b_mask;
  logic               merge_a_any;
  logic               merge_b_any;
  logic               merge_a_whole;
  logic               merge_chain;
  logic               merge_lone;
  logic               merge_head_only;
  logic               merge_touch;
  logic               merge_go;
  logic               merge_opens_a;
  logic               merge_opens_b;
  logic               merge_opens_tail;
  tag_t               merge_a_tag;
  tag_t               merge_b_tag;
  logic [1:0]         pass_debit;
  logic [ENTRIES-1:0] merge_a_lookup;
  logic [ENTRIES-1:0] merge_b_lookup;
  logic               merge_a_after_a;
  logic               merge_a_after_b;
  logic               merge_b_after_a;
  logic               merge_b_after_b;

  always_comb begin
    tags_equal = (tail_block == head_block);
    single_piece = !(tail_present && head_present) || tags_equal;
    for (int p = 0; p < 8; p++) begin
      tail_positions[p] = (3'(p) >= offset);
    end
    a_positions = tail_present ? tail_positions : 8'h00;
    if (head_present && single_piece) begin
      a_positions = a_positions | ~tail_positions;
    end
    a_mask = piece_keep & a_positions;
    b_mask = (head_present && !single_piece) ? (piece_keep & ~tail_positions) : 8'h00;
    a_tag = {half, tail_present ? tail_block : head_block};
    b_tag = {half, head_block};
    for (int e = 0; e < ENTRIES; e++) begin
      a_lookup[e] = entry_valid[e] && entry_tag[e] == a_tag;
      b_lookup[e] = entry_valid[e] && entry_tag[e] == b_tag;
    end
  end

  // The chain mark on a tail piece beside a head piece of another block, or
  // on a lone piece at an offset, says that the piece completes the entry
  // of an open piece, which is written in this pass. On a lone aligned tail
  // piece it says that no earlier input of the descriptor wrote the block,
  // which is then written whole.
  logic fresh;
  logic lone;

  assign fresh = chain && tail_present && !head_present && offset == 3'd0;
  assign lone = tail_present != head_present && offset != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_a_any <= 1'b0;
      merge_b_any <= 1'b0;
      merge_a_whole <= 1'b0;
      merge_chain <= 1'b0;
      merge_lone <= 1'b0;
      merge_head_only <= 1'b0;
      merge_touch <= 1'b0;
      merge_go <= 1'b0;
      merge_opens_a <= 1'b0;
      merge_opens_b <= 1'b0;
      merge_opens_tail <= 1'b0;
      pass_debit <= 2'd0;
    end else begin
      merge_a_any <= (a_mask != 8'h00);
      merge_b_any <= (b_mask != 8'h00);
      merge_a_whole <= (a_mask == 8'hff) || (fresh && a_mask != 8'h00);
      merge_chain <= chain && !fresh;
      merge_lone <= chain && lone;
      merge_head_only <= !tail_present;
      merge_touch <= tail_present || head_present;
      merge_go <= go;
      merge_opens_a <= head_present && !tail_present && !partial && !chain;
      merge_opens_b <= head_present && tail_present && !tags_equal && !partial;
      merge_opens_tail <= tail_present && offset != 3'd0 && (!head_present || !tags_equal) && !partial && !chain;
      pass_debit <= chain ? 2'd0 : merge_debit(tail_present, head_present, tail_block, head_block, offset, partial);
    end
  end

  // the pass ahead updates the table at the edge that ends this lookup,
  // so its allocations are forwarded by tag in the merge stage
  always_ff @(posedge clk) begin
    merge_data <= piece_data;
    merge_a_mask <= a_mask;
    merge_b_mask <= b_mask;
    merge_a_tag <= a_tag;
    merge_b_tag <= b_tag;
    merge_a_lookup <= a_lookup;
    merge_b_lookup <= b_lookup;
    merge_a_after_a <= (a_tag == merge_a_tag);
    merge_a_after_b <= (a_tag == merge_b_tag);
    merge_b_after_a <= (b_tag == merge_a_tag);
    merge_b_after_b <= (b_tag == merge_b_tag);
  end

  // merge stage (W5)
  logic [ENTRIES-1:0] last_a_alloc;
  logic [ENTRIES-1:0] last_b_alloc;
  logic [ENTRIES-1:0] a_match;
  logic [ENTRIES-1:0] b_match;
  logic               a_hit;
  logic               b_hit;
  logic               a_alloc;
  logic               b_alloc;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] second_free;
  logic [ENTRIES-1:0] a_slot;
  logic [ENTRIES-1:0] b_slot;
  logic [ENTRIES-1:0] drop;
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] write_select;
  logic [ENTRIES-1:0] a_take;
  logic [ENTRIES-1:0] b_take;
  logic [7:0]         mask_next [ENTRIES];

  always_comb begin
    a_match = (merge_a_lookup & entry_valid) | (last_a_alloc & {ENTRIES{merge_a_after_a}}) | (last_b_alloc & {ENTRIES{merge_a_after_b}});
    b_match = (merge_b_lookup & entry_valid) | (last_a_alloc & {ENTRIES{merge_b_after_a}}) | (last_b_alloc & {ENTRIES{merge_b_after_b}});
    a_hit = |a_match;
    b_hit = |b_match;
    a_alloc = merge_a_any && !merge_a_whole && !a_hit;
    b_alloc = merge_b_any && !b_hit;
    free = ~entry_valid;
    first_free = free & (~free + 1'b1);
    second_free = (free & ~first_free) & (~(free & ~first_free) + 1'b1);
    a_slot = a_alloc ? first_free : '0;
    b_slot = b_alloc ? (a_alloc ? second_free : first_free) : '0;
    drop = merge_a_whole ? a_match : '0;
    a_take = a_match | a_slot;
    b_take = b_match | b_slot;
    for (int e = 0; e < ENTRIES; e++) begin
      mask_next[e] = a_slot[e] ? merge_a_mask : (b_slot[e] ? merge_b_mask : entry_mask[e]);
      if (a_match[e]) begin
        mask_next[e] = mask_next[e] | merge_a_mask;
      end
      if (b_match[e]) begin
        mask_next[e] = mask_next[e] | merge_b_mask;
      end
    end
  end

  // read-modify-write of incomplete entries under flush
  localparam logic [1:0] RMW_IDLE = 2'd0;
  localparam logic [1:0] RMW_READ = 2'd1;
  localparam logic [1:0] RMW_MERGE = 2'd2;

  logic [1:0]         rmw_state;
  logic [ENTRIES-1:0] rmw_entry;
  logic [ENTRIES-1:0] incomplete;
  logic [ENTRIES-1:0] rmw_pick;
  logic               rmw_start;
  logic               rmw_write;
  logic               slot_busy;

  // write slot: read-modify-write data first (valid for this cycle only),
  // then a whole block of the pass, then the entry that a chained piece
  // completes, then an older complete entry
  // An entry opened by a head piece keeps its place until the next pass
  // into this lane, even when complete, and one that a tail piece opened
  // and left incomplete until the next pass, since the top may have counted
  // on a piece of that pass completing and freeing it. A lone chained head
  // piece leaves the entry of the open head piece in place. An entry that
  // a head piece of this pass opens is not written in the same cycle.
  always_comb begin
    ready = entry_valid & entry_complete & ~entry_chain & ~entry_open_tail & ~(a_match & {ENTRIES{merge_opens_a}})
      & ~(b_match & {ENTRIES{merge_opens_b}});
    rmw_write = (rmw_state == RMW_MERGE);
    slot_busy = rmw_write || merge_a_whole;
    if (slot_busy) begin
      write_select = '0;
    end else if (merge_chain) begin
      write_select = merge_head_only ? entry_open_tail : entry_chain;
    end else begin
      write_select = ready & (~ready + 1'b1);
    end
    incomplete = entry_valid & ~entry_complete;
    rmw_pick = incomplete & (~incomplete + 1'b1);
    rmw_start = flush && rmw_state == RMW_IDLE && !slot_busy && ready == '0 && incomplete != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_state <= RMW_IDLE;
    end else if (rmw_start) begin
      rmw_state <= RMW_READ;
    end else if (rmw_state == RMW_READ) begin
      rmw_state <= RMW_MERGE;
    end else if (rmw_write) begin
      rmw_state <= RMW_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_start) begin
      rmw_entry <= rmw_pick;
    end
  end

  // table update
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else if (a_slot[e] || b_slot[e]) begin
        entry_valid[e] <= 1'b1;
      end else if (drop[e] || write_select[e] || (rmw_write && rmw_entry[e])) begin
        entry_valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (a_slot[e]) begin
        entry_tag[e] <= merge_a_tag;
      end
      if (b_slot[e]) begin
        entry_tag[e] <= merge_b_tag;
      end
      if (a_take[e] || b_take[e]) begin
        entry_mask[e] <= mask_next[e];
        entry_complete[e] <= (mask_next[e] == 8'hff);
      end
      for (int p = 0; p < 8; p++) begin
        if ((a_take[e] && merge_a_mask[p]) || (b_take[e] && merge_b_mask[p])) begin
          entry_data[e][8*p +: 8] <= merge_data[8*p +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      entry_chain <= '0;
      entry_open_tail <= '0;
    end else begin
      if (merge_touch && !(merge_lone && merge_head_only)) begin
        entry_chain <= (a_take & {ENTRIES{merge_opens_a}}) | (b_take & {ENTRIES{merge_opens_b}});
      end
      if (merge_go) begin
        for (int e = 0; e < ENTRIES; e++) begin
          entry_open_tail[e] <= a_take[e] && merge_opens_tail && mask_next[e] != 8'hff;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_a_alloc <= '0;
      last_b_alloc <= '0;
    end else begin
      last_a_alloc <= a_slot;
      last_b_alloc <= b_slot;
    end
  end

  // bank port
  logic [63:0] select_data;
  logic [7:0]  select_overlay;
  tag_t        select_tag;
  logic [63:0] rmw_data;
  logic [7:0]  rmw_mask;
  tag_t        rmw_tag;
  logic [63:0] rmw_old;
  tag_t        pick_tag;
  logic        port_ce;
  logic        port_we;
  logic [8:0]  port_row;
  logic [63:0] port_wd;

  always_comb begin
    select_data = '0;
    select_tag = '0;
    rmw_data = '0;
    rmw_mask = '0;
    rmw_tag = '0;
    pick_tag = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_select[e]) begin
        select_data = select_data | entry_data[e];
        select_tag = select_tag | entry_tag[e];
      end
      if (rmw_entry[e]) begin
        rmw_data = rmw_data | entry_data[e];
        rmw_mask = rmw_mask | entry_mask[e];
        rmw_tag = rmw_tag | entry_tag[e];
      end
      if (rmw_pick[e]) begin
        pick_tag = pick_tag | entry_tag[e];
      end
    end
    select_overlay = ((write_select & a_match) != '0) ? merge_a_mask : 8'h00;
    if ((write_select & b_match) != '0) begin
      select_overlay = select_overlay | merge_b_mask;
    end
    rmw_old = rmw_tag[12] ? bank_rd_b : bank_rd_a;
    port_ce = rmw_write || merge_a_whole || write_select != '0 || rmw_start;
    port_we = !rmw_start;
    if (rmw_write) begin
      port_row = {rmw_tag[12], rmw_tag[11:4]};
    end else if (merge_a_whole) begin
      port_row = {merge_a_tag[12], merge_a_tag[11:4]};
    end else if (rmw_start) begin
      port_row = {pick_tag[12], pick_tag[11:4]};
    end else begin
      port_row = {select_tag[12], select_tag[11:4]};
    end
    for (int p = 0; p < 8; p++) begin
      if (rmw_write) begin
        port_wd[8*p +: 8] = rmw_mask[p] ? rmw_data[8*p +: 8] : rmw_old[8*p +: 8];
      end else if (merge_a_whole || select_overlay[p]) begin
        port_wd[8*p +: 8] = merge_data[8*p +: 8];
      end else begin
        port_wd[8*p +: 8] = select_data[8*p +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= 1'b0;
    end else begin
      bank_ce <= port_ce;
    end
  end

  always_ff @(posedge clk) begin
    if (port_ce) begin
      bank_we <= port_we;
      bank_half <= port_row[8];
      bank_addr <= port_row[7:0];
      bank_wd <= port_wd;
    end
  end

  // credits: debited pieces that took no entry, and entries freed, less
  // the entry that the top took back when it queued a lone chained piece
  logic [2:0] freed;
  logic [2:0] taken;

  always_comb begin
    freed = 3'(drop != '0) + 3'(write_select != '0) + 3'(rmw_write);
    taken = 3'(a_alloc) + 3'(b_alloc) + 3'(merge_lone);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 2'd0;
    end else begin
      credit_return <= 2'(3'(pass_debit) + freed - taken);
    end
  end

endmodule
