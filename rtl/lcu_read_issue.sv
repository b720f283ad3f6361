module lcu_read_issue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         gen_valid,
  input  logic [239:0] gen_addr,
  input  logic         gen_first,
  input  logic         gen_last,
  output logic         gen_next,

  input  logic         desc_half,
  input  logic         desc_drain,
  input  logic [31:0]  desc_skew_row,
  input  logic [5:0]   desc_skew_low,
  input  logic         desc_contiguous,
  input  logic [6:0]   desc_last_bytes,
  input  logic         desc_turn,
  input  logic         desc_wide,
  input  logic [5:0]   desc_channels,

  input  logic         start_ok,
  output logic         first_issued,
  output logic         last_issued,
  output logic         closing,
  output logic         done,

  output logic         rp_go,
  output logic [239:0] rp_addr,
  output logic [15:0]  rp_live,
  output logic [1:0]   rp_part,
  output logic         rp_half,
  output logic         rp_emit,
  output logic         rp_drain,
  output logic [31:0]  rp_skew_row,
  output logic [5:0]   rp_skew_low,
  output logic         rp_turn_fill,
  output logic         rp_turn_emit,
  output logic [2:0]   rp_turn_index,
  output logic         rp_turn_wide,
  output logic [255:0] xr_sel,

  input  logic         arr_feed_credit,
  output logic         arr_feed_valid,
  output logic         arr_feed_last,
  input  logic         vec_out_tready,
  output logic         vec_out_tvalid,
  output logic [127:0] vec_out_tkeep,
  output logic         vec_out_tlast,
  output logic         oq_pop
);

  import lcu_pkg::*;

  // beat stages: generator, skid, map and plan
  // The generator moves whenever the skid is empty, so it never waits for the
  // passes of this cycle. A beat that the map stage cannot take waits in the
  // skid. The map stage works out the banks of every lane, and the plan stage
  // holds the fast-pass test, the lane pairs, the lanes of the first pass and
  // the exchange selects, one beat ahead of the passes.
  read_beat_t   gen_beat;
  read_beat_t   skid_beat;
  logic         skid_valid;
  read_beat_t   in_beat;
  logic         in_valid;
  read_beat_t   map_beat;
  lane_map_t    map_lanes;
  logic         map_valid;
  logic         map_take;
  read_beat_t   plan_beat;
  logic         plan_valid;
  logic         plan_fast;
  logic [255:0] plan_share;
  read_sel_t    plan_sel;
  logic         plan_take;
  logic         plan_done;
  logic         beat_fast;
  logic [15:0]  beat_apart;
  logic [15:0]  beat_joined;
  logic [15:0]  beat_rides;
  logic [15:0]  plan_rides;
  logic [15:0]  beat_clash;
  logic [15:0]  plan_clash;
  logic [255:0] beat_share;
  logic [15:0]  beat_first;
  logic [255:0] beat_xsel;
  logic [239:0] plan_addr;
  logic         plan_first;
  logic         plan_last;
  logic         plan_half;
  logic         plan_drain;
  logic [31:0]  plan_skew_row;
  logic [5:0]   plan_skew_low;
  logic [6:0]   plan_last_bytes;
  logic         beat_split;
  logic [15:0]  beat_end_lane;
  logic         plan_split;
  logic [15:0]  plan_end_lane;
  logic [15:0]  plan_low_lanes;
  logic [15:0]  plan_high_lanes;

  assign gen_next = !skid_valid;

  // gather beats of a read-side transpose: the place of each in its window,
  // and the emit passes that follow the last gather of a window
  logic [2:0] gather_next;
  logic [2:0] gather_index;
  logic [2:0] gather_last;
  logic [6:0] remaining_next;
  logic [6:0] remaining;
  logic [6:0] gathers;

  assign gather_last = desc_wide ? 3'd3 : 3'd7;
  assign gathers = desc_wide ? 7'd4 : 7'd8;
  assign gather_index = gen_first ? 3'd0 : gather_next;
  assign remaining = gen_first ? 7'(desc_channels) + 7'd1 : remaining_next;

  always_ff @(posedge clk) begin
    if (gen_next && gen_valid) begin
      gather_next <= (gather_index == gather_last) ? 3'd0 : gather_index + 3'd1;
      if (gather_index != gather_last) begin
        remaining_next <= remaining;
      end else if (remaining > gathers) begin
        remaining_next <= remaining - gathers;
      end else begin
        remaining_next <= 7'(desc_channels) + 7'd1;
      end
    end
  end

  always_comb begin
    gen_beat.addr = gen_addr;
    gen_beat.first = gen_first;
    // the last gather beat is not the last read pass, because its emit
    // passes follow it
    gen_beat.last = gen_last && !desc_turn;
    gen_beat.turn_last = gen_last && desc_turn;
    gen_beat.half = desc_half;
    gen_beat.drain = desc_drain;
    gen_beat.skew_row = desc_skew_row;
    gen_beat.skew_low = desc_skew_low;
    gen_beat.last_bytes = desc_last_bytes;
    gen_beat.turn = desc_turn;
    gen_beat.wide = desc_wide;
    gen_beat.gather = gather_index;
    gen_beat.window_end = desc_turn && gather_index == gather_last;
    gen_beat.emit_last = (remaining > gathers) ? gather_last : 3'(remaining - 7'd1);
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
  lane_map_t in_lanes;

  assign in_lanes = lane_map(in_beat.addr, in_beat.skew_row, in_beat.skew_low);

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
      map_lanes <= in_lanes;
    end
  end

  // plan stage
  lcu_read_plan u_beat_plan (
    .addr (map_beat.addr),
    .map  (map_lanes),
    .fast  (beat_fast),
    .apart (beat_apart),
    .joined (beat_joined),
    .rides (beat_rides),
    .clash (beat_clash),
    .share (beat_share),
    .first (beat_first),
    .xsel  (beat_xsel)
  );

  // a contiguous beat that starts inside a block
  // Each lane reads the 8 bytes after those of the lane below, at one offset
  // other than 0, so the beat reads 17 consecutive blocks, and exactly one
  // lane ends its row: its tail block is the last of one row and its head
  // block the first of the next. The bank map gives the 16 blocks of a row 16
  // distinct banks under any masks, and the beat goes in two passes, one a
  // row: the lanes up to the row's last lane, which takes its tail only, and
  // from that lane on, which takes its head only (PART_END_HEAD). Every lane
  // of the generator steps by the same increment, so the lanes of every beat
  // of a descriptor are contiguous when those of its first beat are, which
  // the sequencer finds from R_LANE, R_SLICE and the PAIRS bit.
  always_comb begin
    beat_split = map_contiguous && map_beat.addr[2:0] != 3'd0;
    for (int j = 0; j < 16; j++) begin
      beat_end_lane[j] = &map_beat.addr[ADDR_W*j+3 +: 4];
    end
  end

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
      plan_fast <= beat_fast;
      plan_share <= beat_share;
      plan_rides <= beat_rides;
      plan_clash <= beat_clash;
      plan_sel <= read_sel_pack(beat_xsel, map_beat.addr);
      plan_split <= beat_split;
      plan_end_lane <= beat_end_lane;
      plan_low_lanes <= beat_end_lane | (beat_end_lane - 16'd1);
      plan_high_lanes <= ~(beat_end_lane - 16'd1);
    end
  end

  assign plan_addr = plan_beat.addr;
  assign plan_first = plan_beat.first;
  assign plan_last = plan_beat.last;
  assign plan_half = plan_beat.half;
  assign plan_drain = plan_beat.drain;
  assign plan_skew_row = plan_beat.skew_row;
  assign plan_skew_low = plan_beat.skew_low;
  assign plan_last_bytes = plan_beat.last_bytes;

  // pass expansion: a fast beat is one pass, and any other beat a pass for
  // each set of lanes that may share one. A lane whose two parts are in one
  // bank is read first, a part a pass, unless it is joined to the lane below,
  // whose passes take its tail. The head of the lane that the plan lets ride
  // goes in the pass of the lane above when every head of that pass routes
  // with it, and after its tail, because the shared pass of a joined lane
  // writes the whole lane. Any other head is read alone after the shared
  // passes. The last gather beat of a window is followed by its emit passes.
  logic       pass_valid;
  read_pass_t pass;
  logic       pass_beat_first;
  logic       pass_desc_first;
  logic       pass_take;
  logic       issue;
  logic       head_part;
  logic       opened;
  logic       beat_end;
  logic       emitting;
  logic [2:0] emit_index;
  logic       emit_end;
  logic       expand_end;
  logic       expand_emit;
  logic       expand_first;
  read_pass_t expand;

  // The lowest remaining lane leads a pass. A higher one joins when it may
  // share a pass with the leader and with each lower remaining lane that may.
  // Reads change no data, so the order of the passes is free.
  function automatic logic [15:0] pick_lanes(logic [15:0] remain, logic [255:0] share);
    logic [15:0] leader;
    logic [15:0] with_leader;
    logic [15:0] pick;
    leader = remain & (~remain + 16'd1);
    for (int k = 0; k < 16; k++) begin
      with_leader[k] = leader[k];
      for (int j = 0; j < k; j++) begin
        if (leader[j] && share[16*k+j]) begin
          with_leader[k] = 1'b1;
        end
      end
    end
    for (int k = 0; k < 16; k++) begin
      pick[k] = remain[k] && with_leader[k];
      for (int j = 0; j < k; j++) begin
        if (remain[j] && with_leader[j] && !share[16*k+j]) begin
          pick[k] = 1'b0;
        end
      end
    end
    return pick;
  endfunction

  // the lanes of the next pass of a split beat, the first chosen with the
  // plan stage and each later one a cycle ahead of its pass
  logic [15:0] remain;
  logic [15:0] pick;
  logic [15:0] pick_next;
  logic [15:0] apart_left;
  logic [15:0] apart_lane;
  logic [15:0] apart_next;
  logic        parting;
  logic [15:0] joined_left;
  logic [15:0] joined_lane;
  logic [15:0] joined_next;
  logic        joining;
  logic        apart_rides;
  logic [15:0] ride;

  assign pick_next = remain & ~pick;
  assign apart_lane = apart_left & (~apart_left + 16'd1);
  assign apart_next = apart_left & ~apart_lane;
  assign parting = apart_left != 16'h0000;
  assign joined_lane = joined_left & (~joined_left + 16'd1);
  assign joined_next = joined_left & ~joined_lane;
  assign joining = !parting && remain == 16'h0000;
  assign apart_rides = (apart_lane & plan_rides) != 16'h0000;
  assign ride = parting || joining || (pick & plan_clash) != 16'h0000 ? 16'h0000
    : joined_left & plan_rides & ~remain & {1'b0, pick[15:1]};

  always_ff @(posedge clk) begin
    if (plan_take) begin
      remain <= ~beat_apart | beat_joined;
      apart_left <= beat_apart & ~beat_joined;
      joined_left <= beat_joined | (beat_apart & beat_rides);
      pick <= beat_first;
    end else if (pass_take && plan_valid && !emitting) begin
      if (!parting) begin
        remain <= pick_next;
      end else if (head_part || apart_rides) begin
        apart_left <= apart_next;
      end
      if (joining) begin
        joined_left <= joined_next;
      end else begin
        joined_left <= joined_left & ~ride;
      end
      pick <= pick_lanes(parting ? remain : pick_next, plan_share);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_part <= 1'b0;
      opened <= 1'b0;
    end else if (plan_take) begin
      head_part <= 1'b0;
      opened <= 1'b0;
    end else if (pass_take && plan_valid && !emitting) begin
      head_part <= parting && !head_part && !apart_rides;
      opened <= 1'b1;
    end
  end

  // the second pass of a split beat is the one after the beat opened
  assign beat_end = plan_fast || (plan_split ? opened : parting ? (head_part || apart_rides) && apart_next == 16'h0000 && remain == 16'h0000
    && joined_left == 16'h0000 : joining ? joined_next == 16'h0000 : pick_next == 16'h0000 && (joined_left & ~ride) == 16'h0000);
  assign expand_first = !opened;
  assign emit_end = emit_index == plan_beat.emit_last;
  assign expand_end = emitting ? emit_end : beat_end && !plan_beat.window_end;
  assign expand_emit = emitting || (beat_end && !plan_beat.turn);

  // A joined lane reads its tail block whole, at offset 0, and so does the
  // lane that ends its row in the first pass of a split beat, unless it is
  // lane 0: there the lane below, which reads that block as its head, sets
  // the bank's rotation. Lane 0 reads its tail alone.
  always_comb begin
    expand.addr = plan_addr;
    for (int j = 0; j < 16; j++) begin
      if (plan_split ? !opened && plan_end_lane[j] && !plan_end_lane[0] : pick[j] && remain[j] && joined_left[j]) begin
        expand.addr[ADDR_W*j +: 3] = 3'd0;
      end
    end
    if (emitting) begin
      expand.live = 16'h0000;
    end else if (plan_fast) begin
      expand.live = 16'hffff;
    end else if (plan_split) begin
      expand.live = opened ? plan_high_lanes : plan_low_lanes;
    end else if (parting) begin
      expand.live = apart_lane;
    end else if (joining) begin
      expand.live = joined_lane;
    end else begin
      expand.live = pick | ride;
    end
    if (plan_split) begin
      expand.part = opened ? PART_END_HEAD : plan_end_lane[0] ? PART_TAIL_ONLY : PART_BOTH;
    end else if (ride != 16'h0000) begin
      expand.part = PART_END_HEAD;
    end else if (plan_fast || !(parting || joining)) begin
      expand.part = PART_BOTH;
    end else if (head_part || joining) begin
      expand.part = PART_HEAD_ONLY;
    end else begin
      expand.part = PART_TAIL_ONLY;
    end
    expand.half = plan_half;
    expand.emit = expand_emit;
    expand.drain = plan_drain;
    expand.skew_row = plan_skew_row;
    expand.skew_low = plan_skew_low;
    expand.sel = plan_sel;
    expand.desc_last = (plan_last || plan_beat.turn_last) && expand_emit && expand_end;
    expand.last_bytes = plan_last_bytes;
    // the register takes a gather beat once its last pass completes it
    expand.turn_fill = plan_beat.turn && !emitting && beat_end;
    expand.turn_emit = emitting;
    expand.turn_index = emitting ? emit_index : plan_beat.gather;
    expand.turn_wide = plan_beat.wide;
  end

  assign pass_take = !pass_valid || issue;
  assign plan_done = pass_take && plan_valid && expand_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emitting <= 1'b0;
      emit_index <= 3'd0;
    end else if (pass_take && plan_valid) begin
      if (emitting) begin
        emitting <= !emit_end;
        emit_index <= emit_end ? 3'd0 : emit_index + 3'd1;
      end else if (beat_end) begin
        emitting <= plan_beat.window_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else if (pass_take) begin
      pass_valid <= plan_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_take) begin
      pass <= expand;
      // the pass that takes a credit: the first of an output beat, or an emit
      pass_beat_first <= emitting || (!plan_beat.turn && expand_first);
      pass_desc_first <= plan_first && !emitting && expand_first;
    end
  end

  // output credits: feed credits from the array, or free vec_out queue entries
  localparam int QUEUE_W = $clog2(OUTQ_DEPTH + 1);
  localparam int FEED_W = $clog2(FEED_CREDIT_MAX + 1);

  logic               credit_in;
  logic [FEED_W-1:0]  feed_credits;
  logic [QUEUE_W-1:0] queue_free;
  logic               credit_ok;
  logic               take_feed;
  logic               take_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= arr_feed_credit;
    end
  end

  assign credit_ok = pass.drain ? (queue_free != '0) : (feed_credits != '0 || credit_in);
  assign issue = pass_valid && (!pass_desc_first || start_ok) && (!pass_beat_first || credit_ok);
  assign take_feed = issue && pass_beat_first && !pass.drain;
  assign take_queue = issue && pass_beat_first && pass.drain;
  assign first_issued = issue && pass_desc_first;
  assign last_issued = issue && pass.desc_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_credits <= '0;
      queue_free <= QUEUE_W'(OUTQ_DEPTH);
    end else begin
      feed_credits <= feed_credits + FEED_W'(credit_in) - FEED_W'(take_feed);
      queue_free <= queue_free + QUEUE_W'(oq_pop) - QUEUE_W'(take_queue);
    end
  end

  // last read of the open descriptor at this edge or one of the next two
  // The flag is registered, so it is worked out a cycle ahead: the pass that
  // issues now and the fast beats behind it in the plan, map and input stages
  // end the descriptor by the third edge from now, with a credit counted for
  // each of them. A credit that comes back in this cycle counts, because only
  // the pass of this cycle can need it now. The beat that the map stage takes
  // at this edge is judged by a plan stage of its own, of which only the fast
  // test is used.
  logic in_fast;

  lcu_read_plan u_next_plan (
    .addr   (in_beat.addr),
    .map    (in_lanes),
    .fast   (in_fast),
    .apart  (),
    .joined (),
    .rides  (),
    .clash  (),
    .share  (),
    .first  (),
    .xsel   ()
  );

  function automatic logic counts(int held, logic back, int passes);
    return held >= passes || (held >= passes - 1 && back);
  endfunction

  logic continuing;
  logic credits_two;
  logic credits_three;
  logic credits_four;
  logic closing_now;
  logic closing_next;
  logic closing_later;
  logic closing_last;

  assign continuing = pass_valid && !pass_desc_first && (!pass_beat_first || credit_ok);
  assign credits_two = pass.drain ? counts(int'(queue_free), oq_pop, 2) : counts(int'(feed_credits), credit_in, 2);
  assign credits_three = pass.drain ? counts(int'(queue_free), oq_pop, 3) : counts(int'(feed_credits), credit_in, 3);
  assign credits_four = pass.drain ? counts(int'(queue_free), oq_pop, 4) : counts(int'(feed_credits), credit_in, 4);
  assign closing_now = continuing && pass.desc_last;
  assign closing_next = continuing && !pass.desc_last && plan_valid && plan_last && plan_fast && credits_two;
  assign closing_later = continuing && !pass.desc_last && plan_valid && !plan_last && plan_fast && map_valid
    && map_beat.last && beat_fast && credits_three;
  assign closing_last = continuing && !pass.desc_last && plan_valid && !plan_last && plan_fast && map_valid
    && !map_beat.last && beat_fast && in_valid && in_beat.last && in_fast && credits_four;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= 1'b0;
    end else begin
      closing <= closing_now || closing_next || closing_later || closing_last;
    end
  end

  // R1 record
  read_pass_t record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rp_go <= 1'b0;
    end else begin
      rp_go <= issue;
    end
  end

  always_ff @(posedge clk) begin
    record <= pass;
  end

  assign rp_addr = record.addr;
  assign rp_live = record.live;
  assign rp_part = record.part;
  assign rp_half = record.half;
  assign rp_emit = record.emit;
  assign rp_drain = record.drain;
  assign rp_skew_row = record.skew_row;
  assign rp_skew_low = record.skew_low;
  assign rp_turn_fill = record.turn_fill;
  assign rp_turn_emit = record.turn_emit;
  assign rp_turn_index = record.turn_index;
  assign rp_turn_wide = record.turn_wide;

  // read exchange selects for R6, four edges after R1
  read_sel_t sel_1;
  read_sel_t sel_2;
  read_sel_t sel_3;

  always_ff @(posedge clk) begin
    sel_1 <= record.sel;
    sel_2 <= sel_1;
    sel_3 <= sel_2;
    xr_sel <= read_xsel(sel_3);
  end

  // emitted beats, R2 to R7 and the output queue
  localparam int EMIT_STAGES = 6;

  logic [EMIT_STAGES-1:0] emit_valid;
  logic [EMIT_STAGES-1:0] emit_drain;
  logic [EMIT_STAGES-1:0] emit_last;
  logic [6:0]             emit_bytes [EMIT_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= '0;
    end else begin
      emit_valid <= {emit_valid[EMIT_STAGES-2:0], rp_go && record.emit};
    end
  end

  always_ff @(posedge clk) begin
    emit_drain <= {emit_drain[EMIT_STAGES-2:0], record.drain};
    emit_last <= {emit_last[EMIT_STAGES-2:0], record.desc_last};
    emit_bytes[0] <= record.last_bytes;
    for (int k = 1; k < EMIT_STAGES; k++) begin
      emit_bytes[k] <= emit_bytes[k-1];
    end
  end

  // feed output, valid in the cycle after R7
  // The port registers drive only their pins, so that they are placed beside
  // them. This unit counts the end of a descriptor from a copy of its own.
  logic feed_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arr_feed_valid <= 1'b0;
      arr_feed_last <= 1'b0;
      feed_done <= 1'b0;
    end else begin
      arr_feed_valid <= emit_valid[4] && !emit_drain[4];
      arr_feed_last <= emit_valid[4] && !emit_drain[4] && emit_last[4];
      feed_done <= emit_valid[4] && !emit_drain[4] && emit_last[4];
    end
  end

  // vec_out flags, in step with the slices' output queues
  // The pointers are one-hot. The flags of the head are registered: both
  // candidates, the entry at the read pointer and the one behind it, are
  // known before the edge, so vec_out_tready only chooses one.
  logic                  queue_push;
  logic                  queue_last [OUTQ_DEPTH];
  logic [6:0]            queue_bytes [OUTQ_DEPTH];
  logic [OUTQ_DEPTH-1:0] write_slot;
  logic [OUTQ_DEPTH-1:0] read_slot;
  logic [OUTQ_DEPTH-1:0] next_slot;
  logic [QUEUE_W-1:0]    queue_count;
  (* keep *) logic       stay_last;
  (* keep *) logic       move_last;
  (* keep *) logic [6:0] stay_bytes;
  (* keep *) logic [6:0] move_bytes;
  logic                  head_last;
  logic [6:0]            head_bytes;

  assign queue_push = emit_valid[5] && emit_drain[5];
  assign next_slot = {read_slot[OUTQ_DEPTH-2:0], read_slot[OUTQ_DEPTH-1]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < OUTQ_DEPTH; i++) begin
      if (!rst_n) begin
        queue_last[i] <= 1'b0;
        queue_bytes[i] <= 7'd0;
      end else if (queue_push && write_slot[i]) begin
        queue_last[i] <= emit_last[5];
        queue_bytes[i] <= emit_bytes[5];
      end
    end
  end

  always_comb begin
    stay_last = 1'b0;
    move_last = 1'b0;
    stay_bytes = '0;
    move_bytes = '0;
    for (int i = 0; i < OUTQ_DEPTH; i++) begin
      stay_last = stay_last | (read_slot[i] & queue_last[i]);
      move_last = move_last | (next_slot[i] & queue_last[i]);
      stay_bytes = stay_bytes | ({7{read_slot[i]}} & queue_bytes[i]);
      move_bytes = move_bytes | ({7{next_slot[i]}} & queue_bytes[i]);
    end
    if (queue_push && (write_slot & read_slot) != '0) begin
      stay_last = emit_last[5];
      stay_bytes = emit_bytes[5];
    end
    if (queue_push && (write_slot & next_slot) != '0) begin
      move_last = emit_last[5];
      move_bytes = emit_bytes[5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= OUTQ_DEPTH'(1);
      read_slot <= OUTQ_DEPTH'(1);
      queue_count <= '0;
      head_last <= 1'b0;
      head_bytes <= 7'd0;
    end else begin
      if (queue_push) begin
        write_slot <= {write_slot[OUTQ_DEPTH-2:0], write_slot[OUTQ_DEPTH-1]};
      end
      if (oq_pop) begin
        read_slot <= next_slot;
      end
      queue_count <= queue_count + QUEUE_W'(queue_push) - QUEUE_W'(oq_pop);
      head_last <= oq_pop ? move_last : stay_last;
      head_bytes <= oq_pop ? move_bytes : stay_bytes;
    end
  end

  assign vec_out_tvalid = queue_count != '0;
  assign vec_out_tlast = head_last;
  assign vec_out_tkeep = head_last ? last_keep(head_bytes) : {128{1'b1}};
  assign oq_pop = vec_out_tvalid && vec_out_tready;

  // a descriptor is done when its last beat leaves
  logic drain_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= oq_pop && vec_out_tlast;
    end
  end

  assign done = feed_done || drain_done;

endmodule
