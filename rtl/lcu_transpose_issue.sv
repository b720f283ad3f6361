module lcu_transpose_issue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        desc_waiting,
  input  logic        desc_transpose,
  input  logic        desc_drain,
  input  logic        desc_elem16,
  input  logic        desc_pixels,
  input  logic [3:0]  desc_group,
  input  logic [5:0]  desc_channels,
  input  logic [31:0] desc_count,
  input  logic        start_ok,
  input  logic        input_clear,
  output logic        started,

  input  logic        accept,
  input  logic        accept_vec,
  output logic        ct_write,
  output logic        ct_read,
  output logic [5:0]  ct_row,
  output logic        ct_src,
  output logic [3:0]  ct_go,
  output logic        ct_pixel,
  output logic [2:0]  ct_position,
  output logic [1:0]  ct_place,
  output logic        ct_wide,
  output logic        vec_ready_next,
  output logic        last_in,
  output logic        elem16,
  output logic        grant,

  output logic        release_ok,
  input  logic        release_queued,
  input  logic        release_ending,
  input  logic        release_waiting
);

  import lcu_pkg::*;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_WRITE = 2'd1;
  localparam logic [1:0] PHASE_READ = 2'd2;

  // group count of the waiting descriptor
  // The released beats are counted ahead of the groups, so that the end of
  // each group is known before its first row is taken. A group exists when
  // its first released beat does, because the count is a multiple of E.
  logic        active;
  logic        group_last;
  logic        count_owned;
  logic        count_load;
  logic        count_run;
  logic        count_done;
  logic        count_step;
  logic        count_last;
  logic        count_ready;
  logic [6:0]  count_beats;
  logic [6:0]  count_ahead;
  logic [6:0]  banked;
  logic        group_start;
  logic        start_desc;

  assign count_load = desc_waiting && desc_transpose && !count_owned && (!active || group_last);
  assign count_step = count_run && banked < count_ahead;
  assign count_ready = banked >= count_ahead || (count_done && banked >= count_beats);

  /* verilator lint_off PINCONNECTEMPTY */
  lcu_loop_count u_group_count (
    .clk           (clk),
    .load          (count_load),
    .count         (desc_count),
    .next          (count_step),
    .last          (count_last),
    .advance       (),
    .advance_after ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_owned <= 1'b0;
      count_run <= 1'b0;
      count_done <= 1'b0;
      banked <= 7'd0;
    end else begin
      if (count_load) begin
        count_owned <= 1'b1;
      end else if (start_desc) begin
        count_owned <= 1'b0;
      end
      if (count_load) begin
        count_run <= 1'b1;
        count_done <= 1'b0;
        banked <= 7'd0;
      end else begin
        if (count_step && count_last) begin
          count_run <= 1'b0;
          count_done <= 1'b1;
        end
        banked <= banked + 7'(count_step) - (group_start ? count_beats : 7'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_load) begin
      if (desc_pixels) begin
        count_beats <= 7'(desc_channels) + 7'd1;
        count_ahead <= 7'(desc_channels) + 7'd2;
      end else begin
        count_beats <= desc_elem16 ? 7'd4 : 7'd8;
        count_ahead <= desc_elem16 ? 7'd5 : 7'd9;
      end
    end
  end

  // descriptor and group sequencing
  logic [1:0] phase;
  logic [5:0] write_row;
  logic [5:0] read_row;
  logic [6:0] granted;
  logic       drain;
  logic       drain_d;
  logic [3:0] group;
  logic       pixel;
  logic       pixel_d;
  logic       wide_d;
  logic [5:0] channels;
  logic [5:0] last_row;
  logic       busy;
  logic       busy_d;
  logic       first_group;
  logic       reads_allowed;
  logic       group_next;
  logic [1:0] group_place;
  logic [1:0] group_place_d;
  logic [1:0] group_windows;
  logic       first_window;
  logic       first_window_d;
  logic [2:0] open_windows;
  logic [2:0] windows_ready;
  logic       window_clear;
  logic       read_first_ok;
  logic       read_now_ok;
  logic       write_next_ok;
  logic       grant_ok;
  logic [3:0] read_slot;
  logic [3:0] command_slot;
  logic       window_opens;
  logic       window_opened;
  logic       window_fills;

  assign start_desc = !active && phase == PHASE_IDLE && desc_waiting && desc_transpose && count_owned && count_ready && start_ok && input_clear;
  assign started = start_desc;
  assign last_row = pixel ? channels : ((group == 4'd0) ? 6'd0 : 6'(group - 4'd1));

  // The first read of a group overwrites channel 0 of every corner-turn
  // block three edges after the slices take it. It may start once the last
  // release pass of the group before is queued, or is certain to be queued
  // at the next edge, because that pass then leaves the queue within two
  // edges. The first group of a descriptor also waits until the queue holds
  // no release, because reads and releases share wp_elem16.
  assign reads_allowed = pixel || (first_group ? (!busy && !release_waiting && open_windows == 3'd0) : (!busy || release_queued || release_ending));
  assign group_next = start_desc || (active && count_ready);
  assign group_start = phase == PHASE_IDLE && group_next;

  function automatic ct_step_t ct_next(ct_step_t now, logic accepted, logic go_on, logic allowed, logic final_group, logic [5:0] final_row,
                                       logic first_ok, logic now_ok);
    ct_step_t next;
    next = now;
    next.read_go = 1'b0;
    next.read_now = now.read_row;
    next.release_start = 1'b0;
    case (now.phase)
      PHASE_IDLE: begin
        if (go_on) begin
          next.active = 1'b1;
          next.phase = PHASE_WRITE;
          next.write_row = 6'd0;
        end
      end
      PHASE_WRITE: begin
        if (accepted) begin
          if (now.write_row == final_row) begin
            next.phase = PHASE_READ;
            next.read_row = 6'd0;
            next.read_now = 6'd0;
            next.read_go = allowed && first_ok;
          end else begin
            next.write_row = now.write_row + 6'd1;
          end
        end
      end
      default: begin
        next.read_go = (now.read_row != 6'd0 || allowed) && now_ok;
      end
    endcase
    if (next.read_go) begin
      if (next.read_now == final_row) begin
        next.phase = PHASE_IDLE;
        next.release_start = 1'b1;
        if (final_group) begin
          next.active = 1'b0;
        end
      end else begin
        next.phase = PHASE_READ;
        next.read_row = next.read_now + 6'd1;
      end
    end
    return next;
  endfunction

  // Each outcome of the acceptance is worked out from registers, and the
  // acceptance, which comes from a port in this cycle, only selects one.
  // the outcomes are kept apart in synthesis, so that the acceptance meets
  // one select
  ct_step_t state;
  (* keep *) ct_step_t step_held;
  (* keep *) ct_step_t step_taken;
  ct_step_t chosen;

  always_comb begin
    state.phase = phase;
    state.write_row = write_row;
    state.read_row = read_row;
    state.active = active;
    state.read_go = 1'b0;
    state.read_now = read_row;
    state.release_start = 1'b0;
  end

  assign step_held = ct_next(state, 1'b0, group_next, reads_allowed, group_last, last_row, read_first_ok, read_now_ok);
  assign step_taken = ct_next(state, 1'b1, group_next, reads_allowed, group_last, last_row, read_first_ok, read_now_ok);
  assign chosen = accept ? step_taken : step_held;

  assign drain_d = start_desc ? desc_drain : drain;
  assign pixel_d = start_desc ? desc_pixels : pixel;
  assign wide_d = start_desc ? desc_elem16 : elem16;
  // the write phase goes on, or begins, without looking at the reads
  assign vec_ready_next = !drain_d && ((phase == PHASE_WRITE && !(accept_vec && write_row == last_row)) || group_start) && write_next_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      active <= 1'b0;
      write_row <= 6'd0;
      read_row <= 6'd0;
    end else begin
      phase <= chosen.phase;
      active <= chosen.active;
      write_row <= chosen.write_row;
      read_row <= chosen.read_row;
    end
  end

  always_ff @(posedge clk) begin
    if (start_desc) begin
      drain <= desc_drain;
      elem16 <= desc_elem16;
      group <= desc_group;
      pixel <= desc_pixels;
      channels <= desc_channels;
    end
  end

  // pixel windows
  // Port slot u of a group is the write of row u, or for u at or above C the
  // read of row u - C. Window k of the group takes slots 8k to 8k+7 into one
  // half of the register, or slots 4k to 4k+3 into one quarter for two-byte
  // elements, and the place moves on from window to window across the groups
  // of a descriptor. An opened window is counted an edge late, which keeps
  // vec_in_tvalid off the counter; no window starts sooner than 4 slots later.

  localparam int SLOT_W = $clog2(TURN_WINDOW);

  function automatic logic window_start(logic [SLOT_W-1:0] slot, logic wide);
    return wide ? slot[SLOT_W-2:0] == '0 : slot == '0;
  endfunction

  function automatic logic window_end(logic [SLOT_W-1:0] slot, logic wide);
    return wide ? &slot[SLOT_W-2:0] : &slot;
  endfunction

  // a window starts once the one before it in the same place has released
  function automatic logic window_ok(logic [SLOT_W-1:0] slot, logic wide, logic first, logic [2:0] open, logic clear);
    return !window_start(slot, wide) || (first ? clear : open <= 3'(wide ? 2 * TURN_PLACES - 1 : TURN_PLACES - 1));
  endfunction

  // windows in a group, modulo the places: C/4, or C/2 for two-byte elements
  assign group_windows = elem16 ? channels[2:1] + 2'd1 : {1'b0, !channels[2]};
  assign group_place_d = start_desc ? 2'd0 : (group_start ? group_place + group_windows : group_place);
  assign first_window_d = start_desc || (first_window && !window_opened);
  assign window_clear = open_windows == 3'd0 && !busy && !release_waiting;

  assign read_first_ok = !pixel || window_ok(3'(channels + 6'd1), elem16, first_window, open_windows, window_clear);
  assign read_now_ok = !pixel || window_ok(3'(channels + 6'd1 + read_row), elem16, first_window, open_windows, window_clear);
  assign write_next_ok = !pixel_d || (group_start ? window_ok(3'd0, wide_d, first_window_d, open_windows, window_clear)
    : window_ok(accept_vec ? 3'(write_row + 6'd1) : 3'(write_row), elem16, first_window, open_windows, window_clear));
  assign grant_ok = !pixel || window_ok(3'(granted), elem16, first_window, open_windows, window_clear);

  assign read_slot = 4'(channels + 6'd1 + chosen.read_now);
  assign command_slot = chosen.read_go ? read_slot : 4'(chosen.write_row);
  assign window_opens = pixel && ((accept_vec && window_start(3'(write_row), elem16))
    || (grant && window_start(3'(granted), elem16))
    || (chosen.read_go && window_start(read_slot[2:0], elem16)));
  assign window_fills = pixel && ((accept && window_end(3'(write_row), elem16))
    || (chosen.read_go && window_end(read_slot[2:0], elem16)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_place <= 2'd0;
      first_window <= 1'b0;
      open_windows <= 3'd0;
      window_opened <= 1'b0;
    end else begin
      group_place <= group_place_d;
      first_window <= first_window_d;
      window_opened <= window_opens;
      open_windows <= open_windows + 3'(window_opened) - 3'(release_queued && open_windows != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (group_start) begin
      group_last <= count_done && banked == count_beats;
      first_group <= start_desc;
    end
  end

  // commands shown to the slices
  // ct_go has a copy for each slice, placed beside it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ct_write <= 1'b0;
      ct_read <= 1'b0;
      ct_go <= 4'd0;
    end else begin
      ct_write <= chosen.phase == PHASE_WRITE;
      ct_read <= chosen.read_go;
      ct_go <= {4{accept}};
    end
  end

  always_ff @(posedge clk) begin
    ct_row <= chosen.read_go ? chosen.read_now : chosen.write_row;
    ct_src <= drain_d;
    ct_pixel <= pixel_d;
    ct_wide <= wide_d;
    ct_position <= wide_d ? {command_slot[1:0], 1'b0} : command_slot[2:0];
    ct_place <= wide_d ? group_place_d + command_slot[3:2] : {1'b0, group_place_d[0] ^ command_slot[3]};
  end

  assign last_in = group_last && write_row == last_row;

  // drain grants for the rows of the group
  // A group transpose grants the first rows of the next group in the cycle of
  // its last read and in the idle cycle after it, because a beat comes two
  // cycles after its grant at the earliest and the write phase of that group
  // then has begun. Outside the write phase the count restarts, except after
  // a grant in the last read, because a group of one row can go from its
  // write phase to the idle one without a read phase.
  logic grant_ahead;
  logic ahead_ok;
  logic ahead_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 7'd0;
      ahead_ok <= 1'b0;
      ahead_carry <= 1'b0;
    end else begin
      granted <= ((phase == PHASE_WRITE || ahead_carry) ? granted : 7'd0) + 7'(grant);
      ahead_ok <= drain && !pixel && active && !group_last && count_ready;
      ahead_carry <= phase == PHASE_READ && grant;
    end
  end

  assign grant_ahead = ahead_ok && (phase == PHASE_IDLE || (phase == PHASE_READ && read_row == last_row && last_row != 6'd0));
  assign grant = drain && granted <= 7'(last_row) && (phase == PHASE_WRITE ? grant_ok : grant_ahead);

  // releases
  // The corner-turn register holds the last row three edges after the slices
  // take its read, so releases are queued from the third edge after this
  // unit shows that read.
  logic [1:0] release_delay;

  // A pixel window can be ready while the one before it still releases, so
  // ready windows are counted.
  // A read that starts while the group before is busy was let in by the
  // release that is queued at the next edge, and that release belongs to
  // the group before, so it leaves busy set for a group of one row.
  logic read_early;

  assign busy_d = (chosen.read_go && !pixel) || (busy && !(release_queued && !read_early));
  assign release_ok = windows_ready != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      read_early <= 1'b0;
      release_delay <= 2'b00;
      windows_ready <= 3'd0;
    end else begin
      busy <= busy_d;
      read_early <= chosen.read_go && !pixel && busy && !release_queued;
      release_delay <= {release_delay[0], (chosen.release_start && !pixel) || window_fills};
      windows_ready <= windows_ready + 3'(release_delay[1]) - 3'(release_queued && windows_ready != 3'd0);
    end
  end

endmodule
