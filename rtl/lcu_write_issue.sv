module lcu_write_issue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         gen_valid,
  input  logic [239:0] gen_addr,
  input  logic         gen_first,
  input  logic         gen_last,
  output logic         gen_next,

  input  logic         desc_half,
  input  logic         desc_drain,
  input  logic         desc_transpose,
  input  logic         desc_pixels,
  input  logic         desc_elem16,
  input  logic [3:0]   desc_group,
  input  logic [31:0]  desc_skew_row,
  input  logic [5:0]   desc_skew_low,
  input  logic         desc_contiguous,

  input  logic         start_ok,
  output logic         started,
  output logic         input_clear,
  output logic         merged,
  output logic         credits_back,
  output logic         last_written,

  input  logic         release_ok,
  output logic         release_queued,
  output logic         release_ending,
  output logic         release_waiting,
  input  logic         ct_write,
  input  logic         ct_drain,
  input  logic         ct_vec_ready_next,
  input  logic         ct_last_in,
  input  logic         ct_read,
  input  logic         ct_elem16,
  input  logic         ct_grant,
  output logic         ct_accept,
  output logic         ct_accept_vec,

  input  logic         vec_in_tvalid,
  input  logic [127:0] vec_in_tkeep,
  input  logic         vec_in_tlast,
  output logic         vec_ready,
  input  logic         arr_drain_valid,
  output logic         drain_grant,
  output logic         tlast_error,

  output logic [3:0]   wp_go,
  output logic [1:0]   wp_src,
  output logic         wp_hold_load,
  output logic [239:0] wp_addr,
  output logic [15:0]  wp_live,
  output logic [1:0]   wp_row_pass,
  output logic         wp_keep_used,
  output logic         wp_half,
  output logic [2:0]   wp_ct_beat,
  output logic [3:0]   wp_group,
  output logic         wp_elem16,
  output logic [31:0]  skew_row,
  output logic [5:0]   skew_low,
  output logic [15:0]  wp_chain,
  output logic         wr_flush,
  input  logic [31:0]  mc_return,
  output logic [255:0] xw_sel,
  output logic [127:0] xw_en
);

  import lcu_pkg::*;

  // beat stages: generator, skid, map and plan
  // The generator moves whenever the skid is empty, so it never waits for the
  // passes of this cycle. A beat that the map stage cannot take waits in the
  // skid. The map stage works out the banks of every lane, and the plan stage
  // holds them with the fast-pass test, one beat ahead of the passes.
  write_beat_t  gen_beat;
  write_beat_t  skid_beat;
  logic         skid_valid;
  write_beat_t  in_beat;
  logic         in_valid;
  write_beat_t  map_beat;
  lane_map_t    map_lanes;
  logic         map_valid;
  logic         map_take;
  write_beat_t  plan_beat;
  lane_map_t    plan_lanes;
  logic         plan_valid;
  logic         plan_fast;
  logic         plan_take;
  logic         plan_done;
  logic         beat_fast;
  logic [239:0] plan_addr;
  logic         plan_first;
  logic         plan_last;
  logic         plan_half;
  logic         plan_drain;
  logic         plan_transpose;
  logic         plan_elem16;
  logic [3:0]   plan_group;
  logic [31:0]  plan_skew_row;
  logic [5:0]   plan_skew_low;
  logic [2:0]   plan_ct_beat;
  logic         plan_group_end;
  logic         plan_keep_used;
  logic         plan_partial;
  logic [2:0]   release_index;
  logic [2:0]   release_count;
  logic [2:0]   release_next;
  logic [2:0]   release_mask;
  logic [1:0]   release_place;
  logic [1:0]   release_place_next;

  assign gen_next = !skid_valid;

  // released beat r of a corner-turn group, or of a pixel window, whose
  // place moves on from window to window (halves of the register, quarters
  // for two-byte elements)
  assign release_mask = desc_pixels ? (desc_elem16 ? 3'd1 : 3'd3) : (desc_elem16 ? 3'd3 : 3'd7);
  assign release_count = gen_first ? 3'd0 : release_next;
  assign release_place = gen_first ? 2'd0 : release_place_next;
  assign release_index = !desc_pixels ? release_count : (desc_elem16 ? {release_place, release_count[0]}
    : {release_place[0], release_count[1:0]});

  always_ff @(posedge clk) begin
    if (gen_next && gen_valid) begin
      release_next <= (release_count + 3'd1) & release_mask;
      release_place_next <= release_place + 2'(release_count == release_mask);
    end
  end

  always_comb begin
    gen_beat.addr = gen_addr;
    gen_beat.first = gen_first;
    gen_beat.last = gen_last;
    gen_beat.half = desc_half;
    gen_beat.drain = desc_drain;
    gen_beat.transpose = desc_transpose;
    gen_beat.elem16 = desc_elem16;
    gen_beat.group = desc_group;
    gen_beat.skew_row = desc_skew_row;
    gen_beat.skew_low = desc_skew_low;
    gen_beat.ct_beat = release_index;
    gen_beat.group_end = (release_count == release_mask);
    gen_beat.keep_used = gen_last && !desc_drain && !desc_transpose;
  end

  assign plan_take = !plan_valid || plan_done;
  assign map_take = !map_valid || plan_take;
  assign in_valid = skid_valid || gen_valid;

  // skid
  // skid_valid has a copy for each group of four lanes, which choose the
  // lane addresses that the map stage works on.
  logic [3:0] skid_lanes;
  logic       skid_contiguous;
  logic       in_contiguous;
  logic       map_contiguous;

  assign in_contiguous = skid_valid ? skid_contiguous : desc_contiguous;

  always_comb begin
    in_beat = skid_valid ? skid_beat : gen_beat;
    for (int j = 0; j < 16; j++) begin
      in_beat.addr[ADDR_W*j +: ADDR_W] = skid_lanes[j / 4] ? skid_beat.addr[ADDR_W*j +: ADDR_W] : gen_beat.addr[ADDR_W*j +: ADDR_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_lanes <= 4'd0;
    end else if (skid_valid) begin
      skid_valid <= !map_take;
      skid_lanes <= {4{!map_take}};
    end else begin
      skid_valid <= gen_valid && !map_take;
      skid_lanes <= {4{gen_valid && !map_take}};
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_beat <= gen_beat;
      skid_contiguous <= desc_contiguous;
    end
  end

  // map stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
    end else if (map_take) begin
      map_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (map_take) begin
      map_beat <= in_beat;
      map_contiguous <= in_contiguous;
      map_lanes <= lane_map(in_beat.addr, in_beat.skew_row, in_beat.skew_low);
    end
  end

  // plan stage
  bank_plan_t   beat_banks;
  bank_plan_t   plan_banks;

  /* verilator lint_off PINCONNECTEMPTY */
  lcu_write_plan u_beat_plan (
    .addr       (map_beat.addr),
    .map        (map_lanes),
    .tail_live  (16'hffff),
    .head_live  (16'hffff),
    .fast       (beat_fast),
    .banks      (beat_banks),
    .tail_cover (),
    .head_cover (),
    .tail_rows  (),
    .head_rows  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
    end else if (plan_take) begin
      plan_valid <= map_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_take) begin
      plan_beat <= map_beat;
      plan_lanes <= map_lanes;
      plan_banks <= beat_banks;
      plan_fast <= beat_fast;
    end
  end

  assign plan_addr = plan_beat.addr;
  assign plan_first = plan_beat.first;
  assign plan_last = plan_beat.last;
  assign plan_half = plan_beat.half;
  assign plan_drain = plan_beat.drain;
  assign plan_transpose = plan_beat.transpose;
  assign plan_elem16 = plan_beat.elem16;
  assign plan_group = plan_beat.group;
  assign plan_skew_row = plan_beat.skew_row;
  assign plan_skew_low = plan_beat.skew_low;
  assign plan_ct_beat = plan_beat.ct_beat;
  assign plan_group_end = plan_beat.group_end;
  assign plan_keep_used = plan_beat.keep_used;

  assign plan_partial = plan_transpose ? ct_partial(plan_group, plan_elem16) : plan_keep_used;

  // pass expansion: a fast beat is one pass, a contiguous beat that starts
  // inside a block one pass a row, and any other beat a partial pass for
  // each set of lanes that may share one
  logic         pass_valid;
  write_pass_t  pass;
  logic [31:0]  pass_debit;
  logic         pass_first;
  logic         pass_take;
  logic         push;
  logic         expand_start;
  logic         expand_end;
  logic [15:0]  expand_live;
  logic [2:0]   expand_offset;
  logic [31:0]  expand_debit;
  write_sel_t   expand_sel;
  write_pass_t  expand;

  // lane pairs, lane j < k at bit 16k + j: share when the two lanes may go
  // in one pass, touch when a piece of one goes to a bank that a piece of the
  // other goes to
  function automatic logic pair_routes(int j, int k, logic [1:0] dest_j, logic [1:0] dest_k);
    if (j / 4 != k / 4) begin
      return 1'b1;
    end
    if ((j ^ k) == 1) begin
      return dest_j[0] != dest_k[0];
    end
    return dest_j != dest_k;
  endfunction

  function automatic logic [511:0] lane_pairs(logic [239:0] addr, logic [63:0] tail_bank, logic [63:0] head_bank);
    logic [255:0] share;
    logic [255:0] touch;
    share = '0;
    touch = '0;
    for (int k = 1; k < 16; k++) begin
      for (int j = 0; j < k; j++) begin
        logic [2:0] offset_j;
        logic [2:0] offset_k;
        logic [3:0] tail_j;
        logic [3:0] tail_k;
        logic [3:0] head_j;
        logic [3:0] head_k;
        offset_j = addr[ADDR_W*j +: 3];
        offset_k = addr[ADDR_W*k +: 3];
        tail_j = tail_bank[4*j +: 4];
        tail_k = tail_bank[4*k +: 4];
        head_j = head_bank[4*j +: 4];
        head_k = head_bank[4*k +: 4];
        share[16*k+j] = offset_j == offset_k && tail_j != tail_k && pair_routes(j, k, tail_j[1:0], tail_k[1:0])
          && (offset_k == 3'd0 || (head_j != head_k && pair_routes(j, k, head_j[1:0], head_k[1:0])));
        // lanes of one offset share a byte only at one address, so only with one tail bank
        if (offset_j == offset_k) begin
          touch[16*k+j] = tail_j == tail_k;
        end else begin
          touch[16*k+j] = tail_j == tail_k || (offset_k != 3'd0 && tail_j == head_k) || (offset_j != 3'd0 && head_j == tail_k)
            || (offset_j != 3'd0 && offset_k != 3'd0 && head_j == head_k);
        end
      end
    end
    return {touch, share};
  endfunction

  // Lanes of a contiguous beat never write one byte, so only the chaining
  // of their shared blocks limits a two-pass split. A lane whose tail piece
  // goes to the bank of another lane's tail piece is kept in the set of the
  // lane below, and their shared block is written whole. Opened in the
  // first pass, its tail could be completed only by a lone head piece, and
  // the other tail would come beside that head in the second.
  function automatic logic [255:0] contiguous_touch(logic [63:0] tail_bank);
    logic [15:0]  meets;
    logic [255:0] touch;
    meets = '0;
    for (int k = 0; k < 16; k++) begin
      for (int j = 0; j < 16; j++) begin
        if (j != k && tail_bank[4*j +: 4] == tail_bank[4*k +: 4]) begin
          meets[k] = 1'b1;
        end
      end
    end
    touch = '0;
    for (int k = 1; k < 16; k++) begin
      touch[16*k+k-1] = meets[k];
    end
    return touch;
  endfunction

  // The lowest remaining lane leads a pass. A higher one joins when it may
  // share a pass with the leader and with each lower remaining lane that may,
  // and touches none of the others, which wait for a later pass.
  function automatic logic [15:0] pick_lanes(logic [15:0] remain, logic [511:0] pairs);
    logic [15:0] leader;
    logic [15:0] with_leader;
    logic [15:0] pick;
    leader = remain & (~remain + 16'd1);
    for (int k = 0; k < 16; k++) begin
      with_leader[k] = leader[k];
      for (int j = 0; j < k; j++) begin
        if (leader[j] && pairs[16*k+j]) begin
          with_leader[k] = 1'b1;
        end
      end
    end
    for (int k = 0; k < 16; k++) begin
      pick[k] = remain[k] && with_leader[k];
      for (int j = 0; j < k; j++) begin
        if (remain[j] && (with_leader[j] ? !pairs[16*k+j] : pairs[256+16*k+j])) begin
          pick[k] = 1'b0;
        end
      end
    end
    return pick;
  endfunction

  // Two passes for a beat whose lanes split into two sets that may each
  // share a pass, lanes that touch kept in one set. Each slice takes the
  // first of its eight splits (its lane 0 in the first pass) that holds
  // inside it, and then the first of the eight ways to swap the sets of
  // slices 1 to 3 that holds across slices, taking first the swaps that
  // put lane 15 in the second pass. The head piece of lane 15 opens the
  // block that lane 0 of the next beat completes, and a second pass into
  // its bank lane would close it. The result is the lanes of the first
  // pass and whether the split holds.
  function automatic logic [16:0] two_passes(logic [511:0] pairs);
    logic [15:0] color;
    logic [3:0]  slice_ok;
    logic [1:0]  crossed [4][4];
    logic [7:0]  swap_ok;
    logic [3:0]  swap;
    logic        late;
    logic        found;
    color = '0;
    slice_ok = '0;
    for (int s = 0; s < 4; s++) begin
      for (int n = 7; n >= 0; n--) begin
        logic [3:0] c;
        logic       holds;
        c = {3'(n), 1'b0};
        holds = 1'b1;
        for (int b = 1; b < 4; b++) begin
          for (int a = 0; a < b; a++) begin
            if (c[a] == c[b] ? !pairs[16*(4*s+b)+4*s+a] : pairs[256+16*(4*s+b)+4*s+a]) begin
              holds = 1'b0;
            end
          end
        end
        if (holds) begin
          slice_ok[s] = 1'b1;
          color[4*s +: 4] = c;
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        crossed[s][t] = 2'b00;
      end
    end
    for (int t = 1; t < 4; t++) begin
      for (int s = 0; s < t; s++) begin
        for (int x = 0; x < 2; x++) begin
          for (int b = 4*t; b < 4*t+4; b++) begin
            for (int a = 4*s; a < 4*s+4; a++) begin
              if ((color[a] ^ color[b] ^ x[0]) ? pairs[256+16*b+a] : !pairs[16*b+a]) begin
                crossed[s][t][x] = 1'b1;
              end
            end
          end
        end
      end
    end
    for (int n = 0; n < 8; n++) begin
      logic [2:0] f;
      f = 3'(n);
      swap_ok[n] = !crossed[0][1][f[0]] && !crossed[0][2][f[1]] && !crossed[0][3][f[2]]
        && !crossed[1][2][f[0] ^ f[1]] && !crossed[1][3][f[0] ^ f[2]] && !crossed[2][3][f[1] ^ f[2]];
    end
    late = 1'b0;
    for (int n = 0; n < 8; n++) begin
      late = late || (swap_ok[n] && 1'(n / 4) != color[15]);
    end
    swap = '0;
    found = 1'b0;
    for (int n = 7; n >= 0; n--) begin
      if (swap_ok[n] && (!late || 1'(n / 4) != color[15])) begin
        swap = {3'(n), 1'b0};
        found = 1'b1;
      end
    end
    for (int j = 0; j < 16; j++) begin
      color[j] = color[j] ^ swap[j / 4];
    end
    return {found && (&slice_ok), ~color};
  endfunction

  function automatic logic [2:0] leader_offset(logic [15:0] remain, logic [239:0] addr);
    logic [15:0] leader;
    logic [2:0]  offset;
    leader = remain & (~remain + 16'd1);
    offset = '0;
    for (int j = 0; j < 16; j++) begin
      offset = offset | (leader[j] ? addr[ADDR_W*j +: 3] : 3'd0);
    end
    return offset;
  endfunction

  logic [511:0] map_pairs;
  logic [16:0]  map_passes;
  logic [511:0] split_pairs;
  logic [119:0] plan_share;
  logic [119:0] plan_touch;
  logic [511:0] plan_pairs;
  logic [15:0]  remain;
  logic [15:0]  pick;
  logic         pick_ready;
  logic [15:0]  pick_next;
  logic         expand_valid;

  // pair flags and the two-pass split of the beat in the map stage, so that
  // the first partial pass of a split beat follows the beat before at once
  assign map_pairs = lane_pairs(map_beat.addr, map_lanes.tail_bank, map_lanes.head_bank);
  // a contiguous beat splits by its own touch flags
  assign split_pairs = {map_contiguous ? contiguous_touch(map_lanes.tail_bank) : map_pairs[511:256], map_pairs[255:0]};
  assign map_passes = two_passes(split_pairs);

  always_ff @(posedge clk) begin
    if (plan_take) begin
      for (int k = 1; k < 16; k++) begin
        for (int j = 0; j < k; j++) begin
          plan_share[k*(k-1)/2+j] <= map_pairs[16*k+j];
          plan_touch[k*(k-1)/2+j] <= map_pairs[256+16*k+j];
        end
      end
    end
  end

  always_comb begin
    plan_pairs = '0;
    for (int k = 1; k < 16; k++) begin
      for (int j = 0; j < k; j++) begin
        plan_pairs[16*k+j] = plan_share[k*(k-1)/2+j];
        plan_pairs[256+16*k+j] = plan_touch[k*(k-1)/2+j];
      end
    end
  end

  assign pick_next = remain & ~pick;

  // a contiguous beat that starts inside a block
  // Its lanes write 17 consecutive blocks, and exactly one lane ends its
  // row. Unless it is fast, the beat goes in two passes, one a row: the
  // lanes up to that lane, which gives its tail only, and from that lane
  // on, which gives its head only. The bank map gives the blocks of a row
  // distinct banks under any masks, and each block but the first and the
  // last is written whole; those two chain with the beats beside it. Such a
  // beat holds every lane in pick, and the lanes of each pass are in
  // tail_lanes and head_lanes, which are all ones for any other beat.
  logic        beat_split;
  logic [15:0] beat_end_lane;
  logic [15:0] beat_low_lanes;
  logic        plan_split;
  logic        row_second;
  logic        row_first;
  logic [15:0] tail_lanes;
  logic [15:0] head_lanes;

  always_comb begin
    beat_split = map_contiguous && map_beat.addr[2:0] != 3'd0;
    for (int j = 0; j < 16; j++) begin
      beat_end_lane[j] = &map_beat.addr[ADDR_W*j+3 +: 4];
    end
    beat_low_lanes = beat_end_lane | (beat_end_lane - 16'd1);
  end

  // the second pass takes each part from the lanes that the first left out
  always_ff @(posedge clk) begin
    if (plan_take) begin
      plan_split <= beat_split && !beat_fast;
      tail_lanes <= (beat_split && !beat_fast) ? beat_low_lanes : 16'hffff;
      head_lanes <= (beat_split && !beat_fast) ? beat_low_lanes & ~beat_end_lane : 16'hffff;
    end else if (pass_take && expand_valid && row_first) begin
      tail_lanes <= ~tail_lanes;
      head_lanes <= ~head_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || plan_take) begin
      row_second <= 1'b0;
    end else if (pass_take && expand_valid && row_first) begin
      row_second <= 1'b1;
    end
  end

  assign row_first = plan_split && !row_second;

  // the lanes of the next partial pass, chosen a cycle ahead from the beat
  // in the plan stage, so the first partial pass of a beat without a
  // two-pass split waits a cycle; a fast beat holds every lane, so that the
  // pass plan gives the rows of its pieces too
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_ready <= 1'b0;
    end else if (plan_take) begin
      pick_ready <= beat_fast || beat_split || map_passes[16];
    end else if (plan_valid && !plan_fast) begin
      pick_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_take) begin
      remain <= 16'hffff;
      pick <= (beat_fast || beat_split) ? 16'hffff : map_passes[15:0];
      expand_offset <= map_beat.addr[2:0];
    end else if (!pick_ready) begin
      pick <= pick_lanes(remain, plan_pairs);
      expand_offset <= leader_offset(remain, plan_addr);
    end else if (pass_take && !plan_split) begin
      remain <= pick_next;
      pick <= pick_lanes(pick_next, plan_pairs);
      expand_offset <= leader_offset(pick_next, plan_addr);
    end
  end

  assign expand_valid = plan_valid && (plan_fast || pick_ready);
  assign expand_start = plan_fast || (remain == 16'hffff && !row_second);
  assign expand_end = plan_fast || (pick_next == 16'h0000 && !row_first);
  assign expand_live = plan_fast ? 16'hffff : pick & (tail_lanes | head_lanes);

  // pieces of a partial pass in each bank
  bank_plan_t   pick_banks;
  logic [15:0]  pick_tail_cover;
  logic [15:0]  pick_head_cover;
  logic [127:0] pick_tail_rows;
  logic [127:0] pick_head_rows;

  /* verilator lint_off PINCONNECTEMPTY */
  lcu_write_plan u_pass_plan (
    .addr       (plan_addr),
    .map        (plan_lanes),
    .tail_live  (pick & tail_lanes),
    .head_live  (pick & head_lanes),
    .fast       (),
    .banks      (pick_banks),
    .tail_cover (pick_tail_cover),
    .head_cover (pick_head_cover),
    .tail_rows  (pick_tail_rows),
    .head_rows  (pick_head_rows)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // pieces of a row pass on each exchange lane, the bank's slice and the
  // low bits of the piece's block
  // A row pass holds every lane in pick, so this plan takes its lanes from
  // tail_lanes and head_lanes alone and adds no load to pick.
  lane_map_t    slot_lanes;
  // a row pass writes whole blocks, so the split flags go unused
  /* verilator lint_off UNUSEDSIGNAL */
  bank_plan_t   slot_banks;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]  slot_tail_cover;
  logic [15:0]  slot_head_cover;

  always_comb begin
    slot_lanes = plan_lanes;
    for (int j = 0; j < 16; j++) begin
      slot_lanes.tail_bank[4*j +: 2] = plan_addr[ADDR_W*j+3 +: 2];
      slot_lanes.head_bank[4*j +: 2] = plan_addr[ADDR_W*j+3 +: 2] + 2'd1;
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  lcu_write_plan u_slot_plan (
    .addr       (plan_addr),
    .map        (slot_lanes),
    .tail_live  (tail_lanes),
    .head_live  (head_lanes),
    .fast       (),
    .banks      (slot_banks),
    .tail_cover (slot_tail_cover),
    .head_cover (slot_head_cover),
    .tail_rows  (),
    .head_rows  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // merge debits and exchange selects of a pass
  // A fast pass takes the pieces that the plan stage found for each bank,
  // and a partial pass those of its own lanes.
  function automatic logic [31:0] fast_debit(logic [15:0] split, logic [2:0] offset, logic partial);
    logic [31:0] debit;
    for (int b = 0; b < 16; b++) begin
      if (offset != 3'd0 && split[b]) begin
        debit[2*b +: 2] = 2'd2;
      end else begin
        debit[2*b +: 2] = {1'b0, partial};
      end
    end
    return debit;
  endfunction

  function automatic write_sel_t fast_sel(logic [31:0] tail_slice, logic [31:0] head_slice, logic [2:0] offset);
    write_sel_t sel;
    sel.tail_source = tail_slice;
    sel.tail_enable = 16'hffff;
    sel.head_source = (offset == 3'd0) ? tail_slice : head_slice;
    sel.head_enable = {16{offset != 3'd0}};
    sel.offset = offset;
    return sel;
  endfunction

  function automatic logic [31:0] pick_debit(logic [15:0] tail_cover, logic [15:0] head_cover, logic [2:0] offset, logic partial);
    logic [31:0] debit;
    for (int b = 0; b < 16; b++) begin
      logic tail_here;
      logic head_here;
      tail_here = tail_cover[b];
      head_here = offset != 3'd0 && head_cover[b];
      if (tail_here && head_here) begin
        debit[2*b +: 2] = 2'd2;
      end else if (tail_here) begin
        debit[2*b +: 2] = {1'b0, offset != 3'd0 || partial};
      end else begin
        debit[2*b +: 2] = {1'b0, head_here};
      end
    end
    return debit;
  endfunction

  function automatic write_sel_t pick_sel(logic [31:0] tail_slice, logic [31:0] head_slice, logic [15:0] tail_cover,
                                          logic [15:0] head_cover, logic [2:0] offset);
    write_sel_t sel;
    sel.tail_source = tail_slice;
    sel.tail_enable = tail_cover;
    sel.head_source = head_slice;
    sel.head_enable = head_cover & {16{offset != 3'd0}};
    sel.offset = offset;
    return sel;
  endfunction

  // A partial pass is debited two for a bank that takes a tail and a head
  // piece, whether or not they complete one block, which keeps row compares
  // off the credit path. The charge below takes the block compare.
  assign expand_debit = plan_fast ? fast_debit(plan_banks.split, expand_offset, plan_partial)
    : pick_debit(pick_tail_cover, pick_head_cover, expand_offset, plan_partial);
  assign expand_sel = plan_fast ? fast_sel(plan_banks.tail_slice, plan_banks.head_slice, expand_offset)
    : plan_split ? pick_sel(slot_banks.tail_slice, slot_banks.head_slice, slot_tail_cover, slot_head_cover, expand_offset)
    : pick_sel(pick_banks.tail_slice, pick_banks.head_slice, pick_tail_cover, pick_head_cover, expand_offset);

  // pieces of the pass in each bank lane
  logic [15:0] expand_tail;
  logic [15:0] expand_head;
  logic [15:0] expand_split;
  logic [7:0]  expand_tail_row [16];
  logic [7:0]  expand_head_row [16];
  logic        expand_first;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      expand_tail[b] = plan_fast || pick_tail_cover[b];
      expand_head[b] = expand_offset != 3'd0 && (plan_fast || pick_head_cover[b]);
      expand_split[b] = pick_banks.split[b];
      expand_tail_row[b] = pick_tail_rows[8*b +: 8];
      expand_head_row[b] = pick_head_rows[8*b +: 8];
    end
  end

  assign expand_first = plan_first && expand_start;

  // blocks in use
  // Each bank lane keeps a bit for every row of the half, set by each piece
  // that the descriptor puts in that block. A tail piece whose bit is clear
  // goes to a block that no earlier input of the descriptor wrote, in
  // whatever order the descriptor visits its rows. The first pass of a
  // descriptor clears the bits, and so does reset, which keeps them known.
  logic [255:0] written [16];
  logic [15:0]  tail_unused;
  logic         written_clear;
  logic         written_mark;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      tail_unused[b] = expand_first || !written[b][expand_tail_row[b]];
    end
  end

  assign written_clear = !rst_n || (pass_take && expand_valid && expand_first);
  assign written_mark = rst_n && pass_take && expand_valid;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      written[b] <= (written_clear ? 256'd0 : written[b])
        | ((written_mark && expand_tail[b]) ? 256'd1 << expand_tail_row[b] : 256'd0)
        | ((written_mark && expand_head[b]) ? 256'd1 << expand_head_row[b] : 256'd0);
    end
  end

  // fresh blocks
  // An aligned partial piece to an unused block is written whole by the
  // slice, its other bytes unspecified, and is charged nothing. The mark
  // shares wp_chain, which a lone aligned piece never uses.
  logic [15:0] expand_fresh;
  logic [15:0] pass_fresh;

  assign expand_fresh = expand_tail & tail_unused & {16{expand_offset == 3'd0 && plan_partial}};

  // chained pieces
  // A bank lane keeps two open pieces: the head piece and the tail piece
  // that the last pass into it put there apart from a piece of their own
  // block, each in an entry of its own. A later piece of the other part of
  // that block, with a whole keep, completes the entry, and the slice
  // writes the block in the pass that carries it.
  // Such a piece is charged nothing, and a lone one gives the entry back as
  // it is queued. A tail piece beside a head piece of another block may
  // complete the open head piece, whose entry the new head piece then
  // takes, and a lone piece completes either. A tail piece opens only in an
  // unused block, so that its entry is surely incomplete, and it can only be
  // completed in the next pass. Any other pass into the lane closes both
  // and opens its own, and a flush, a pass at another offset and the start
  // of a descriptor close all.
  logic [15:0] chain_valid;
  logic [7:0]  chain_row [16];
  logic [15:0] open_tail_valid;
  logic [7:0]  open_tail_row [16];
  logic [2:0]  open_offset;
  logic        same_offset;
  logic [15:0] expand_touch;
  logic [15:0] expand_opens;
  logic [15:0] expand_opens_tail;
  logic [15:0] expand_follow;
  logic [15:0] expand_follow_tail;
  logic [15:0] expand_lone;
  logic [15:0] expand_chain;
  logic [15:0] pass_chain;
  logic [15:0] pass_lone;
  logic        expand_whole_keep;
  logic        flush;

  assign same_offset = expand_offset == open_offset;
  assign expand_whole_keep = !plan_partial && expand_offset != 3'd0 && !expand_first && same_offset;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      expand_touch[b] = expand_tail[b] || expand_head[b];
      expand_lone[b] = expand_tail[b] != expand_head[b] && expand_offset != 3'd0;
      expand_follow[b] = expand_whole_keep && expand_tail[b] && (!expand_head[b] || expand_split[b])
        && chain_valid[b] && chain_row[b] == expand_tail_row[b];
      expand_follow_tail[b] = expand_whole_keep && expand_head[b] && !expand_tail[b]
        && open_tail_valid[b] && open_tail_row[b] == expand_head_row[b];
      expand_chain[b] = expand_follow[b] || expand_follow_tail[b];
      expand_opens[b] = expand_head[b] && !plan_partial && (!expand_tail[b] || expand_split[b]) && !expand_follow_tail[b];
      expand_opens_tail[b] = expand_tail[b] && expand_offset != 3'd0 && !plan_partial && (!expand_head[b] || expand_split[b])
        && !expand_follow[b] && tail_unused[b];
    end
  end

  // an open tail piece lasts one pass, and a lone piece that completes it
  // leaves the open head piece in place
  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (!rst_n || flush) begin
        chain_valid[b] <= 1'b0;
        open_tail_valid[b] <= 1'b0;
      end else if (pass_take && expand_valid) begin
        open_tail_valid[b] <= expand_opens_tail[b];
        if (expand_first || !same_offset || (expand_touch[b] && !(expand_lone[b] && expand_follow_tail[b]))) begin
          chain_valid[b] <= expand_opens[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (pass_take && expand_valid && expand_opens[b]) begin
        chain_row[b] <= expand_head_row[b];
      end
    end
    // open_tail_valid is set anew by every pass, so the row is taken from
    // every pass, which keeps the block table off its enable
    if (pass_take && expand_valid) begin
      open_offset <= expand_offset;
      open_tail_row <= expand_tail_row;
    end
  end

  // a partial pass charges a tail and a head piece of one block as the block
  logic [15:0] expand_joined;
  logic [15:0] pass_joined;
  logic        pass_partial;

  assign expand_joined = ~{16{plan_fast}} & expand_tail & expand_head & ~expand_split;

  always_comb begin
    expand.port = !plan_transpose && expand_start;
    expand.drain = plan_drain;
    if (plan_transpose) begin
      expand.src = SOURCE_RELEASE;
    end else if (!expand_start) begin
      expand.src = SOURCE_HOLD;
    end else if (plan_drain) begin
      expand.src = SOURCE_DRAIN;
    end else begin
      expand.src = SOURCE_VEC;
    end
    expand.hold_load = !plan_transpose && !plan_fast && expand_start;
    expand.addr = plan_addr;
    expand.live = expand_live;
    if (!plan_split) begin
      expand.row_pass = ROW_PASS_NONE;
    end else if (row_second) begin
      expand.row_pass = ROW_PASS_SECOND;
    end else begin
      expand.row_pass = ROW_PASS_FIRST;
    end
    expand.keep_used = plan_keep_used;
    expand.half = plan_half;
    expand.ct_beat = plan_ct_beat;
    expand.group = plan_group;
    expand.elem16 = plan_elem16;
    expand.skew_row = plan_skew_row;
    expand.skew_low = plan_skew_low;
    expand.sel = expand_sel;
    expand.transpose = plan_transpose;
    expand.last_in = plan_last;
    expand.desc_last = plan_last && expand_end;
    expand.group_last = plan_transpose && plan_group_end && expand_end;
    expand.whole_last = 1'b0;
  end

  // pass register and its skid
  // The pass register takes the next pass unless it and the skid both hold
  // one, and the skid takes the pass register whenever it is empty, so both
  // enables come from registers and never wait for the push. A pass that is
  // not pushed as another one arrives moves into the skid. The skid is the
  // older of the two and is pushed first.
  logic         held_valid;
  write_pass_t  held;
  logic [31:0]  held_debit;
  logic         held_first;
  logic [15:0]  held_fresh;
  logic [15:0]  held_lone;
  logic [15:0]  held_joined;
  logic         held_partial;
  logic [15:0]  held_chain;
  logic         pass_ending;
  logic         front_valid;
  write_pass_t  front;
  logic [31:0]  front_debit;
  logic         front_first;
  logic [15:0]  front_fresh;
  logic [15:0]  front_lone;
  logic [15:0]  front_joined;
  logic         front_partial;
  logic [15:0]  front_chain;

  assign pass_take = !(held_valid && pass_valid);
  assign plan_done = pass_take && expand_valid && expand_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      if (pass_take) begin
        pass_valid <= expand_valid;
      end
      held_valid <= front_valid && !push;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_take) begin
      pass <= expand;
      pass_debit <= expand_debit;
      pass_first <= expand_first;
      pass_fresh <= expand_fresh;
      pass_lone <= expand_lone;
      pass_joined <= expand_joined;
      pass_partial <= plan_partial;
      pass_ending <= plan_transpose && plan_group_end && plan_fast && plan_addr[2:0] == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!held_valid) begin
      held <= pass;
      held_debit <= pass_debit;
      held_first <= pass_first;
      held_fresh <= pass_fresh;
      held_lone <= pass_lone;
      held_joined <= pass_joined;
      held_partial <= pass_partial;
    end
  end

  // a flush frees the entries that the waiting passes meant to complete
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pass_chain <= '0;
      held_chain <= '0;
    end else begin
      if (pass_take) begin
        pass_chain <= expand_chain;
      end
      if (!held_valid) begin
        held_chain <= pass_chain;
      end
    end
  end

  // pass at the queue
  assign front_valid = held_valid || pass_valid;
  assign front = held_valid ? held : pass;
  assign front_debit = held_valid ? held_debit : pass_debit;
  assign front_first = held_valid ? held_first : pass_first;
  assign front_fresh = held_valid ? held_fresh : pass_fresh;
  assign front_lone = held_valid ? held_lone : pass_lone;
  assign front_joined = held_valid ? held_joined : pass_joined;
  assign front_partial = held_valid ? held_partial : pass_partial;
  assign front_chain = held_valid ? held_chain : pass_chain;

  // merge credits
  logic        credits_enough;
  logic        credits_full;
  logic        credits_full_next;
  logic [31:0] front_charge;
  logic [15:0] front_refund;

  assign front_refund = front_chain & front_lone;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      if (front_chain[b] || front_fresh[b]) begin
        front_charge[2*b +: 2] = 2'd0;
      end else if (front_joined[b]) begin
        front_charge[2*b +: 2] = {1'b0, front_partial};
      end else begin
        front_charge[2*b +: 2] = front_debit[2*b +: 2];
      end
    end
  end

  // with both registers full, the pass after a push waits in the pass
  // register, otherwise it is the one that the pass register takes
  lcu_merge_credits u_credits (
    .clk           (clk),
    .rst_n         (rst_n),
    .debit         (front_debit),
    .charge        (front_charge),
    .refund        (front_refund),
    .take          (push),
    .hold          (front_valid),
    .next_debit    (pass_take ? expand_debit : pass_debit),
    .credit_return (mc_return),
    .enough        (credits_enough),
    .full          (credits_full),
    .full_next     (credits_full_next)
  );

  // descriptor merged into the banks
  // Every piece of a descriptor is written once all credits are back after
  // its last pass is queued. A last input beat counts as partial, but when
  // it is one aligned fast pass, queued with every credit in hand, and its
  // TKEEP is all ones, it carries only whole blocks and leaves nothing in
  // the tables, so the descriptor counts as merged on the edge after
  // acceptance. That edge counts only for the open descriptor's own last
  // pass: tail_open stands for the descriptor whose last pass was queued
  // last, and an earlier descriptor's last pass that issues after it is
  // another descriptor's, which says nothing of the open one's pieces. The
  // last passes queued and not yet issued are counted, and the issued one
  // is the open descriptor's own when it is the only one.
  logic       tail_open;
  logic       tail_whole;
  logic       issued_whole;
  logic       issued_last;
  logic       keep_whole;
  logic       tail_done;
  logic       previous_merged;
  logic [2:0] lasts_queued;
  logic       issued_own;

  assign tail_whole = credits_full && front.desc_last && front.port && !front.drain && front.live == 16'hffff && front.sel.offset == 3'd0;
  assign issued_own = lasts_queued == 3'd1;
  assign tail_done = credits_full || (issued_whole && issued_own && keep_whole);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lasts_queued <= 3'd0;
    end else begin
      lasts_queued <= lasts_queued + 3'(push && front.desc_last) - 3'(issued_last);
    end
  end
  assign previous_merged = !tail_open || tail_done;
  assign merged = tail_open && tail_done;

  // credits_back is tail_open && credits_full from a register of its own,
  // for the sequencer's hand-over
  logic tail_open_next;

  assign tail_open_next = (tail_open && !tail_done) || (push && front.desc_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_open <= 1'b0;
      credits_back <= 1'b0;
    end else begin
      tail_open <= tail_open_next;
      credits_back <= tail_open_next && credits_full_next;
    end
  end

  // pass queue
  // Drain beats are granted only against queued records, so the queue holds
  // enough records to cover the array's reply to a grant.
  localparam int QUEUE_DEPTH = 4;
  localparam int PTR_W = $clog2(QUEUE_DEPTH);

  // grants outstanding at once
  // A queued record is granted once. The corner turn grants the rows of its
  // open windows in a pixel transpose, and the rows of one group otherwise.
  localparam int GROUP_ROWS = 2 ** $bits(desc_group) - 1;
  localparam int TURN_GRANTS = TURN_WINDOW * TURN_PLACES > GROUP_ROWS ? TURN_WINDOW * TURN_PLACES : GROUP_ROWS;
  localparam int PENDING_W = $clog2(QUEUE_DEPTH + TURN_GRANTS + 1);

  write_pass_t            entry [QUEUE_DEPTH];
  logic [15:0]            entry_chain [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [PTR_W-1:0]       read_ptr;
  logic [PTR_W-1:0]       write_ptr;
  // the queue's own transpose flags are read directly
  /* verilator lint_off UNUSEDSIGNAL */
  write_pass_t            head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   head_valid;
  logic                   queue_room;
  logic                   queue_empty;
  logic                   gate;
  logic                   pop;

  assign head = entry[read_ptr];
  assign head_valid = entry_valid[read_ptr];
  assign queue_room = !entry_valid[write_ptr];
  assign queue_empty = entry_valid == '0;

  always_comb begin
    gate = 1'b1;
    if (front_first) begin
      gate = previous_merged && (front.transpose || start_ok);
    end
    if (front.src == SOURCE_RELEASE && !release_ok) begin
      gate = 1'b0;
    end
  end

  assign push = front_valid && queue_room && !flush && credits_enough && gate;
  assign started = push && front_first && !front.transpose;
  assign release_queued = push && front.group_last;

  // the group's last release follows this pass as one aligned pass, which
  // debits nothing for whole blocks and at most one a bank lane for pieces,
  // so with every credit back before this pass nothing can hold it at the
  // next edge. The pass that follows is in the pass register when the skid
  // is pushed with the pass register full, and in the plan stage otherwise.
  assign release_ending = push && (pass_take
    ? plan_valid && plan_transpose && plan_group_end && plan_fast && plan_addr[2:0] == 3'd0 && (!plan_partial || credits_full)
    : pass_ending && (!pass_partial || credits_full));

  // The free entry at the write pointer takes the waiting pass in every
  // cycle that there is one, pushed or not, so that only the valid flags
  // and pointers wait for the credits, the flush and the start. A record is
  // read only where its valid flag is set, and the slices take the head only
  // with wp_go.
  always_ff @(posedge clk) begin
    if (front_valid && queue_room) begin
      entry[write_ptr] <= front;
      entry[write_ptr].whole_last <= tail_whole;
      entry_chain[write_ptr] <= front_chain | front_fresh;
    end
  end

  // port handshakes
  // The head of the queue and its successor are known before the edge, so a
  // port valid meets only a gate or a select in front of the few registers
  // that the acceptance changes. The pass record that the slices capture
  // comes from the queue through the read pointer.
  // The registers' terms are kept apart from the valids in synthesis, so
  // that each valid meets one gate.
  logic       ready_q;
  logic       head_port;
  (* keep *) logic own_pop;
  (* keep *) logic vec_take;
  (* keep *) logic drain_take;
  (* keep *) logic ct_vec_take;
  (* keep *) logic ct_drain_take;
  logic       vec_accept;
  logic       drain_taken;
  logic       drain_owed;
  logic [PENDING_W-1:0] drain_pending;
  logic       vec_pop;
  logic       grant;

  // what a valid on each port would take, from registers alone
  // A drain beat taken at the last edge is still counted in drain_pending.
  assign head_port = head_valid && head.port;
  assign own_pop = head_valid && !head.port;
  assign drain_owed = drain_pending != PENDING_W'(drain_taken);
  assign vec_take = head_port && !head.drain && ready_q;
  assign drain_take = head_port && head.drain && drain_owed;
  assign ct_vec_take = ct_write && !head_port && !ct_drain && ready_q;
  assign ct_drain_take = ct_write && !head_port && ct_drain && drain_owed;

  assign vec_accept = vec_in_tvalid && ready_q;
  assign pop = own_pop || (vec_take && vec_in_tvalid) || (drain_take && arr_drain_valid);
  assign vec_pop = own_pop || (vec_take && vec_in_tvalid);
  assign ct_accept = (ct_vec_take && vec_in_tvalid) || (ct_drain_take && arr_drain_valid);
  assign ct_accept_vec = ct_vec_take && vec_in_tvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push && write_ptr == PTR_W'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (pop && read_ptr == PTR_W'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
      read_ptr <= read_ptr + PTR_W'(pop);
      write_ptr <= write_ptr + PTR_W'(push);
    end
  end

  // ready for the record that the queue shows after this edge
  // Both candidates, the head and the record behind it, are worked out ahead
  // of the valid. A drain record is never followed by a vector record,
  // because a change of direction waits for all output, so only the vector
  // acceptance chooses between them.
  logic [PTR_W-1:0] stay_ptr;
  logic [PTR_W-1:0] move_ptr;
  (* keep *) logic  stay_ready;
  (* keep *) logic  move_ready;
  logic             ready_d;

  logic [QUEUE_DEPTH-1:0] entry_vec;
  logic                   front_vec;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_vec[i] = entry_valid[i] && entry[i].port && !entry[i].drain;
    end
  end

  assign front_vec = front.port && !front.drain;
  assign stay_ptr = read_ptr;
  assign move_ptr = read_ptr + PTR_W'(1);
  assign stay_ready = (push && write_ptr == stay_ptr) ? front_vec : entry_vec[stay_ptr];
  assign move_ready = (push && write_ptr == move_ptr) ? front_vec : entry_vec[move_ptr];
  assign ready_d = (vec_pop ? move_ready : stay_ready) || ct_vec_ready_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
    end
  end

  assign vec_ready = ready_q;

  // drain grants
  // A beat may arrive in the cycle after its grant, so a queued drain record
  // is granted only when every record ahead of it also waits for the port,
  // or when the only records ahead are one or two later passes of a beat,
  // which leave the queue in this cycle and the next, after the head record
  // that takes its beat in this cycle, if there is one.
  logic [QUEUE_DEPTH-1:0] entry_granted;
  logic                   queue_all_port;
  logic                   queue_owed;
  logic                   push_grant;
  logic                   scan_grant;
  logic [PTR_W-1:0]       scan_index;
  logic [1:0]             queue_hold;
  logic [2:1]             queue_waits;
  logic                   hold_grant;
  logic [PTR_W-1:0]       hold_index;
  (* keep *) logic        taken_grant;
  logic                   taken_grant_now;
  logic [PTR_W-1:0]       taken_index;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      queue_hold[k] = entry_valid[read_ptr + PTR_W'(k)] && entry[read_ptr + PTR_W'(k)].src == SOURCE_HOLD;
    end
    for (int k = 1; k < 3; k++) begin
      queue_waits[k] = entry_valid[read_ptr + PTR_W'(k)] && !entry_granted[read_ptr + PTR_W'(k)];
    end
    hold_grant = queue_hold[0] && (queue_waits[1] || (queue_hold[1] && queue_waits[2]));
    hold_index = read_ptr + (queue_waits[1] ? PTR_W'(1) : PTR_W'(2));
    taken_index = read_ptr + PTR_W'(2);
  end

  assign taken_grant = drain_take && entry_granted[read_ptr] && queue_hold[1] && queue_waits[2];
  assign taken_grant_now = taken_grant && arr_drain_valid;

  always_comb begin
    logic clear;
    logic found;
    clear = 1'b1;
    found = 1'b0;
    scan_grant = 1'b0;
    scan_index = read_ptr;
    queue_all_port = 1'b1;
    queue_owed = 1'b0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      logic [PTR_W-1:0] i;
      i = read_ptr + PTR_W'(k);
      if (entry_valid[i] && !entry_granted[i] && !found) begin
        found = 1'b1;
        scan_grant = clear;
        scan_index = i;
      end
      if (entry_valid[i] && !entry[i].port) begin
        clear = 1'b0;
      end
      queue_all_port = queue_all_port && !(entry_valid[i] && !entry[i].port);
      queue_owed = queue_owed || (entry_valid[i] && !entry_granted[i]);
    end
  end

  assign push_grant = push && front.port && front.drain && queue_all_port && !queue_owed;
  assign grant = push_grant || scan_grant || hold_grant || ct_grant;

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push && write_ptr == PTR_W'(i)) begin
        entry_granted[i] <= !(front.port && front.drain) || push_grant;
      end else if ((scan_grant && scan_index == PTR_W'(i)) || (hold_grant && hold_index == PTR_W'(i))
                   || (taken_grant_now && taken_index == PTR_W'(i))) begin
        entry_granted[i] <= 1'b1;
      end
    end
  end

  // the grant that the drain beat of this cycle allows only selects a count
  logic [PENDING_W-1:0] pending_next;

  assign pending_next = drain_pending + PENDING_W'(grant) - PENDING_W'(drain_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_grant <= 1'b0;
      drain_pending <= '0;
      drain_taken <= 1'b0;
    end else begin
      drain_grant <= grant || taken_grant_now;
      drain_pending <= taken_grant_now ? pending_next + PENDING_W'(1) : pending_next;
      drain_taken <= arr_drain_valid && drain_owed;
    end
  end

  // pass record to the slices
  // wp_go has a copy for each slice, placed beside it, and one for this unit
  logic issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wp_go <= 4'd0;
      issued <= 1'b0;
    end else begin
      wp_go <= {4{pop}};
      issued <= pop;
    end
  end

  assign wp_src = head.src;
  assign wp_hold_load = head.hold_load;
  assign wp_addr = head.addr;
  assign wp_live = head.live;
  assign wp_row_pass = head.row_pass;
  assign wp_keep_used = head.keep_used;
  assign wp_half = head.half;
  assign wp_ct_beat = head.ct_beat;
  assign wp_group = head.group;
  assign wp_elem16 = ct_read ? ct_elem16 : head.elem16;
  assign skew_row = head.skew_row;
  assign skew_low = head.skew_low;
  assign wp_chain = entry_chain[read_ptr];

  // issue events, from the head as it stood when it was issued
  logic       head_last;
  logic       head_whole;
  logic [3:0] written_delay;

  always_ff @(posedge clk) begin
    head_last <= head.desc_last;
    head_whole <= head.whole_last;
  end

  assign issued_last = issued && head_last;
  assign issued_whole = issued && head_whole;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_delay <= 4'd0;
    end else begin
      written_delay <= {written_delay[2:0], issued_last};
    end
  end

  // keep is reduced by slice share, next to its pins
  logic [3:0] keep_share;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      keep_share[i] <= &vec_in_tkeep[32*i +: 32];
    end
  end

  assign keep_whole = &keep_share;

  // high in the cycle that ends on edge a+5, one cycle before the last
  // pass's bank write
  assign last_written = written_delay[3];

  // TLAST is checked one cycle after acceptance
  logic tlast_go;
  logic tlast_seen;
  logic tlast_expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlast_go <= 1'b0;
    end else begin
      tlast_go <= vec_accept;
    end
  end

  always_ff @(posedge clk) begin
    tlast_seen <= vec_in_tlast;
    tlast_expected <= (head_valid && head.port) ? head.last_in : ct_last_in;
  end

  assign tlast_error = tlast_go && (tlast_seen != tlast_expected);

  // flush
  // Raised only with the queue empty and the last issued pass past W6 with
  // its credits counted, when the open descriptor or the blocked pass needs
  // entries back.
  logic [2:0] quiet;
  logic       flush_want;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 3'd0;
    end else if (issued) begin
      quiet <= 3'd0;
    end else if (quiet != 3'd7) begin
      quiet <= quiet + 3'd1;
    end
  end

  assign flush_want = queue_empty && !issued && quiet >= 3'd5 && !credits_full && (tail_open || (front_valid && !credits_enough));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else if (flush) begin
      flush <= !credits_full;
    end else begin
      flush <= flush_want;
    end
  end

  assign wr_flush = flush;

  // no beat of a descriptor that is not transposed is left to take its input
  logic queued_input;

  always_comb begin
    queued_input = 1'b0;
    release_waiting = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queued_input = queued_input || (entry_valid[i] && !entry[i].transpose);
      release_waiting = release_waiting || (entry_valid[i] && entry[i].src == SOURCE_RELEASE);
    end
  end

  assign input_clear = !(gen_valid && !desc_transpose) && !(skid_valid && !skid_beat.transpose) && !(map_valid && !map_beat.transpose) && !(plan_valid && !plan_transpose) && !(pass_valid && !pass.transpose)
    && !(held_valid && !held.transpose) && !queued_input;

  // write exchange selects for W3, two edges after the slices take the pass
  write_sel_t sel_1;
  write_sel_t sel_2;
  logic       go_2;

  always_ff @(posedge clk) begin
    sel_1 <= head.sel;
    sel_2 <= sel_1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_2 <= 1'b0;
    end else begin
      go_2 <= issued;
    end
  end

  logic [383:0] selects;

  assign selects = write_selects(sel_2);

  always_ff @(posedge clk) begin
    xw_sel <= selects[255:0];
    xw_en <= go_2 ? selects[383:256] : 128'd0;
  end

endmodule
