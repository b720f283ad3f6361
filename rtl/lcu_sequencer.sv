module lcu_sequencer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             axi_reset,

  input  logic             enable,
  input  logic             queue_empty,
  input  lcu_pkg::desc_t   queue_head,
  output logic             queue_pop,

  output logic             wr_load,
  output lcu_pkg::desc_t   wr_desc,
  input  logic             wr_valid,
  input  logic [239:0]     wr_addr,
  input  logic             wr_first,
  input  logic             wr_last,
  output logic             wr_next,

  output logic             rd_load,
  output lcu_pkg::desc_t   rd_desc,
  input  logic             rd_valid,
  input  logic [239:0]     rd_addr,
  input  logic             rd_first,
  input  logic             rd_last,
  output logic             rd_next,

  input  logic             vec_in_tvalid,
  input  logic [127:0]     vec_in_tkeep,
  input  logic             vec_in_tlast,
  output logic             vec_ready,
  input  logic             arr_drain_valid,
  output logic             drain_grant,
  input  logic             arr_feed_credit,
  output logic             arr_feed_valid,
  output logic             arr_feed_last,
  input  logic             vec_out_tready,
  output logic             vec_out_tvalid,
  output logic [127:0]     vec_out_tkeep,
  output logic             vec_out_tlast,
  output logic             oq_pop,

  output logic [3:0]       wp_go,
  output logic [1:0]       wp_src,
  output logic             wp_hold_load,
  output logic [239:0]     wp_addr,
  output logic [15:0]      wp_live,
  output logic [1:0]       wp_row_pass,
  output logic             wp_keep_used,
  output logic             wp_half,
  output logic [2:0]       wp_ct_beat,
  output logic [3:0]       wp_group,
  output logic             wp_elem16,
  output logic [31:0]      skew_row,
  output logic [5:0]       skew_low,
  output logic [15:0]      wp_chain,
  output logic             ct_write,
  output logic             ct_read,
  output logic [5:0]       ct_row,
  output logic             ct_src,
  output logic [3:0]       ct_go,
  output logic             ct_pixel,
  output logic [2:0]       ct_position,
  output logic [1:0]       ct_place,
  output logic             ct_wide,
  input  logic [31:0]      mc_return,
  output logic             wr_flush,
  output logic             half_wr,
  output logic             rp_go,
  output logic [239:0]     rp_addr,
  output logic [15:0]      rp_live,
  output logic [1:0]       rp_part,
  output logic             rp_half,
  output logic             rp_emit,
  output logic             rp_drain,
  output logic [31:0]      rp_skew_row,
  output logic [5:0]       rp_skew_low,
  output logic             rp_turn_fill,
  output logic             rp_turn_emit,
  output logic [2:0]       rp_turn_index,
  output logic             rp_turn_wide,
  output logic [255:0]     xw_sel,
  output logic [127:0]     xw_en,
  output logic [255:0]     xr_sel,
  output logic [3:0]       slice_rst_n,

  output logic             busy,
  output logic [15:0]      done_count,
  output logic [7:0]       tlast_error_count,
  output logic             counts_cleared
);

  import lcu_pkg::*;

  // descriptor taken for the write side
  // At most one taken descriptor has not started its input, and wr_desc keeps
  // its fields until it starts, because the next one is taken only then.
  logic wr_pending;
  logic waiting;
  logic wr_parity;
  logic taken_parity;
  logic read_full;
  logic started_event;

  assign queue_pop = enable && !queue_empty && !wr_pending && !waiting && !read_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_pending <= 1'b0;
      waiting <= 1'b0;
      taken_parity <= 1'b0;
    end else begin
      if (queue_pop) begin
        wr_pending <= 1'b1;
      end else if (wr_load) begin
        wr_pending <= 1'b0;
      end
      if (queue_pop) begin
        waiting <= 1'b1;
      end else if (started_event) begin
        waiting <= 1'b0;
      end
      if (queue_pop) begin
        taken_parity <= !taken_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      wr_desc <= queue_head;
      wr_parity <= taken_parity;
    end
  end

  // the write generator takes the next descriptor as it leaves its last beat
  // Its lane start offsets take two register stages from wr_desc, so the
  // descriptor is held for two cycles before the load.
  logic [1:0]  wr_prepared;
  logic        gen_half;
  logic        gen_drain;
  logic        gen_transpose;
  logic        gen_pixels;
  logic        gen_elem16;
  logic [3:0]  gen_group;
  logic [31:0] gen_skew_row;
  logic [5:0]  gen_skew_low;
  logic        gen_contiguous;

  assign wr_load = wr_pending && wr_prepared[1] && (!wr_valid || (wr_next && wr_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_prepared <= 2'b00;
    end else begin
      wr_prepared <= {wr_prepared[0] && wr_pending, wr_pending};
    end
  end

  always_ff @(posedge clk) begin
    if (wr_load) begin
      gen_half <= wr_parity;
      gen_drain <= wr_desc.drain;
      gen_transpose <= wr_desc.transpose;
      gen_pixels <= wr_desc.transpose && wr_desc.pixels;
      gen_elem16 <= wr_desc.elem16;
      // released pixel blocks are whole, as those of a full group
      gen_group <= (wr_desc.transpose && wr_desc.pixels) ? (wr_desc.elem16 ? 4'd4 : 4'd8) : wr_desc.group;
      gen_skew_row <= wr_desc.skew_row;
      gen_skew_low <= wr_desc.skew_low;
      // every lane writes the 8 bytes after the lane below, in every beat
      gen_contiguous <= !wr_desc.transpose && wr_desc.w_slice == addr_t'(32) && wr_desc.w_lane == addr_t'(wr_desc.w_pairs ? 16 : 8);
    end
  end

  // read side of taken descriptors, until the read generator loads them
  // Two are held, so that taking a descriptor never waits for the reads of
  // the one before last.
  desc_t      read_slot [2];
  logic [1:0] read_slot_parity;
  logic [1:0] read_count;
  logic       read_in;
  logic       read_out;
  logic       rd_parity;
  logic       read_half;
  logic       read_drain;
  logic [31:0] read_skew_row;
  logic [5:0] read_skew_low;
  logic       read_contiguous;
  logic [6:0] read_last_bytes;
  logic       read_turn;
  logic       read_wide;
  logic [5:0] read_channels;

  // rd_desc changes with read_out and when the slot that read_out points to
  // is written, and the generator loads it only two cycles later
  logic [1:0] rd_fresh;

  assign read_full = read_count == 2'd2;
  assign rd_load = read_count != 2'd0 && rd_fresh == 2'b00 && (!rd_valid || (rd_next && rd_last));
  assign rd_desc = read_slot[read_out];
  assign rd_parity = read_slot_parity[read_out];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= 2'd0;
      read_in <= 1'b0;
      read_out <= 1'b0;
      rd_fresh <= 2'b00;
    end else begin
      read_count <= read_count + 2'(queue_pop) - 2'(rd_load);
      read_in <= read_in ^ queue_pop;
      read_out <= read_out ^ rd_load;
      rd_fresh <= {rd_fresh[0], rd_load || (queue_pop && read_in == (read_out ^ rd_load))};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      read_slot[read_in] <= queue_head;
      read_slot_parity[read_in] <= taken_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_load) begin
      read_half <= rd_parity;
      read_drain <= rd_desc.drain;
      read_skew_row <= rd_desc.skew_row;
      read_skew_low <= rd_desc.skew_low;
      read_last_bytes <= rd_desc.last_bytes;
      read_turn <= rd_desc.rd_transpose;
      read_wide <= rd_desc.elem16;
      read_channels <= rd_desc.channels;
      // every lane reads the 8 bytes after the lane below, in every beat
      read_contiguous <= rd_desc.r_slice == addr_t'(32) && rd_desc.r_lane == addr_t'(rd_desc.r_pairs ? 16 : 8);
    end
  end

  // start of a descriptor's input
  // Descriptor n writes the half that descriptor n-2 reads, so it starts
  // when every descriptor before n-1 has been handed to the read side and
  // has issued all its reads, or is certain to issue the last of them by
  // the next edge. Its first bank write then comes after the hand-over of
  // n-1. A change of direction waits for all output.
  logic [1:0] handed_count;
  logic [1:0] handed_behind;
  logic [2:0] outstanding;
  logic [2:0] started_total;
  logic [2:0] done_total;
  logic [2:0] taken_total;
  logic       last_drain;
  logic       read_idle;
  logic       half_ok;
  logic       direction_ok;
  logic       start_ok;
  logic       write_started;
  logic       transpose_started;
  logic       first_issued;
  logic       last_issued;
  logic       read_closing;
  logic [7:0] turn_taken;
  logic [2:0] turn_open;
  logic       done;

  assign started_event = write_started || transpose_started;
  assign handed_behind = started_total[1:0] - handed_count;
  assign half_ok = handed_behind == 2'd0 || (handed_behind == 2'd1 && (read_idle || last_issued || read_closing));
  assign outstanding = started_total - done_total;
  assign direction_ok = outstanding == 3'd0 || wr_desc.drain == last_drain;
  assign start_ok = waiting && half_ok && direction_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_total <= 3'd0;
      taken_total <= 3'd0;
      last_drain <= 1'b0;
    end else begin
      if (started_event) begin
        started_total <= started_total + 3'd1;
        last_drain <= wr_desc.drain;
      end
      if (queue_pop) begin
        taken_total <= taken_total + 3'd1;
      end
    end
  end

  // hand-over of a written half to the read side
  // The hand-over is decided in the cycle before the last pass's bank write,
  // and half_wr changes on the edge of that write. The slices use half_wr in
  // the W6 and R3 cycles, so the new descriptor's first read may be
  // registered at R1 on the hand-over edge itself, and the last read of the
  // other half may be registered one edge before it.
  logic       last_written;
  logic       merged;
  logic       credits_back;
  logic [1:0] written_count;
  logic [1:0] merged_count;
  logic       handover;
  logic       handover_q;
  logic       read_token;
  logic       read_open;
  logic       read_allow;

  assign read_idle = !read_token && !read_open;
  // The write issue registers the merge by credits a cycle ahead
  // (credits_back). A merge of a last beat that leaves nothing in the tables
  // comes four cycles before its last write, so it is counted by then.
  assign handover = (written_count != 2'd0 || last_written) && (merged_count != 2'd0 || credits_back) && read_idle;
  assign read_allow = read_token || handover;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_count <= 2'd0;
      merged_count <= 2'd0;
      handed_count <= 2'd0;
      handover_q <= 1'b0;
      half_wr <= 1'b0;
      read_token <= 1'b0;
      read_open <= 1'b0;
    end else begin
      written_count <= written_count + 2'(last_written) - 2'(handover);
      merged_count <= merged_count + 2'(merged) - 2'(handover);
      handover_q <= handover;
      if (handover) begin
        handed_count <= handed_count + 2'd1;
      end
      if (handover_q) begin
        half_wr <= !half_wr;
      end
      read_token <= read_allow && !first_issued;
      if (last_issued) begin
        read_open <= 1'b0;
      end else if (first_issued) begin
        read_open <= 1'b1;
      end
    end
  end

  // write passes
  logic       input_clear;
  logic       release_ok;
  logic       release_queued;
  logic       release_ending;
  logic       release_waiting;
  logic       ct_drain;
  logic       ct_vec_ready_next;
  logic       ct_last_in;
  logic       ct_elem16;
  logic       ct_grant;
  logic       ct_accept;
  logic       ct_accept_vec;
  logic       tlast_error;

  lcu_write_issue u_write_issue (
    .clk               (clk),
    .rst_n             (rst_n),
    .gen_valid         (wr_valid),
    .gen_addr          (wr_addr),
    .gen_first         (wr_first),
    .gen_last          (wr_last),
    .gen_next          (wr_next),
    .desc_half         (gen_half),
    .desc_drain        (gen_drain),
    .desc_transpose    (gen_transpose),
    .desc_pixels       (gen_pixels),
    .desc_elem16       (gen_elem16),
    .desc_group        (gen_group),
    .desc_skew_row     (gen_skew_row),
    .desc_skew_low     (gen_skew_low),
    .desc_contiguous   (gen_contiguous),
    .start_ok          (start_ok),
    .started           (write_started),
    .input_clear       (input_clear),
    .merged            (merged),
    .credits_back      (credits_back),
    .last_written      (last_written),
    .release_ok        (release_ok),
    .release_queued    (release_queued),
    .release_ending    (release_ending),
    .release_waiting   (release_waiting),
    .ct_write          (ct_write),
    .ct_drain          (ct_drain),
    .ct_vec_ready_next (ct_vec_ready_next),
    .ct_last_in        (ct_last_in),
    .ct_read           (ct_read),
    .ct_elem16         (ct_elem16),
    .ct_grant          (ct_grant),
    .ct_accept         (ct_accept),
    .ct_accept_vec     (ct_accept_vec),
    .vec_in_tvalid     (vec_in_tvalid),
    .vec_in_tkeep      (vec_in_tkeep),
    .vec_in_tlast      (vec_in_tlast),
    .vec_ready         (vec_ready),
    .arr_drain_valid   (arr_drain_valid),
    .drain_grant       (drain_grant),
    .tlast_error       (tlast_error),
    .wp_go             (wp_go),
    .wp_src            (wp_src),
    .wp_hold_load      (wp_hold_load),
    .wp_addr           (wp_addr),
    .wp_live           (wp_live),
    .wp_row_pass       (wp_row_pass),
    .wp_keep_used      (wp_keep_used),
    .wp_half           (wp_half),
    .wp_ct_beat        (wp_ct_beat),
    .wp_group          (wp_group),
    .wp_elem16         (wp_elem16),
    .skew_row          (skew_row),
    .skew_low          (skew_low),
    .wp_chain          (wp_chain),
    .wr_flush          (wr_flush),
    .mc_return         (mc_return),
    .xw_sel            (xw_sel),
    .xw_en             (xw_en)
  );

  // corner-turn commands
  lcu_transpose_issue u_transpose_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_waiting   (waiting),
    .desc_transpose (wr_desc.transpose),
    .desc_drain     (wr_desc.drain),
    .desc_elem16    (wr_desc.elem16),
    .desc_pixels    (wr_desc.pixels),
    .desc_group     (wr_desc.group),
    .desc_channels  (wr_desc.channels),
    .desc_count     (wr_desc.w_count),
    .start_ok       (start_ok && turn_open == 3'd0),
    .input_clear    (input_clear),
    .started        (transpose_started),
    .accept         (ct_accept),
    .accept_vec     (ct_accept_vec),
    .ct_write       (ct_write),
    .ct_read        (ct_read),
    .ct_row         (ct_row),
    .ct_src         (ct_src),
    .ct_go          (ct_go),
    .ct_pixel       (ct_pixel),
    .ct_position    (ct_position),
    .ct_place       (ct_place),
    .ct_wide        (ct_wide),
    .vec_ready_next (ct_vec_ready_next),
    .last_in        (ct_last_in),
    .elem16         (ct_elem16),
    .grant          (ct_grant),
    .release_ok     (release_ok),
    .release_queued (release_queued),
    .release_ending (release_ending),
    .release_waiting (release_waiting)
  );

  assign ct_drain = ct_src;

  // read passes

  lcu_read_issue u_read_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .gen_valid       (rd_valid),
    .gen_addr        (rd_addr),
    .gen_first       (rd_first),
    .gen_last        (rd_last),
    .gen_next        (rd_next),
    .desc_half       (read_half),
    .desc_drain      (read_drain),
    .desc_skew_row   (read_skew_row),
    .desc_skew_low   (read_skew_low),
    .desc_contiguous (read_contiguous),
    .desc_last_bytes (read_last_bytes),
    .desc_turn       (read_turn),
    .desc_wide       (read_wide),
    .desc_channels   (read_channels),
    .start_ok        (read_allow),
    .first_issued    (first_issued),
    .last_issued     (last_issued),
    .closing         (read_closing),
    .done            (done),
    .rp_go           (rp_go),
    .rp_addr         (rp_addr),
    .rp_live         (rp_live),
    .rp_part         (rp_part),
    .rp_half         (rp_half),
    .rp_emit         (rp_emit),
    .rp_drain        (rp_drain),
    .rp_skew_row     (rp_skew_row),
    .rp_skew_low     (rp_skew_low),
    .rp_turn_fill    (rp_turn_fill),
    .rp_turn_emit    (rp_turn_emit),
    .rp_turn_index   (rp_turn_index),
    .rp_turn_wide    (rp_turn_wide),
    .xr_sel          (xr_sel),
    .arr_feed_credit (arr_feed_credit),
    .arr_feed_valid  (arr_feed_valid),
    .arr_feed_last   (arr_feed_last),
    .vec_out_tready  (vec_out_tready),
    .vec_out_tvalid  (vec_out_tvalid),
    .vec_out_tkeep   (vec_out_tkeep),
    .vec_out_tlast   (vec_out_tlast),
    .oq_pop          (oq_pop)
  );

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_total <= 3'd0;
    end else if (done) begin
      done_total <= done_total + 3'd1;
    end
  end

  // the counts that the registers show clear on either reset
  logic counts_clear;
  logic counts_clear_held;

  assign counts_clear = !rst_n || axi_reset;

  always_ff @(posedge clk) begin
    if (counts_clear) begin
      done_count <= 16'd0;
      tlast_error_count <= 8'd0;
    end else begin
      if (done) begin
        done_count <= done_count + 16'd1;
      end
      if (tlast_error) begin
        tlast_error_count <= tlast_error_count + 8'd1;
      end
    end
  end

  // The clear is flagged beside the counts for two cycles, so that the AXI
  // side samples the flag with the cleared counts at one of its edges.
  always_ff @(posedge clk) begin
    counts_clear_held <= counts_clear;
    counts_cleared <= counts_clear || counts_clear_held;
  end

  assign busy = taken_total != done_total;

  // The corner-turn register serves one side at a time, so a transpose starts
  // only once every read-side transpose taken before it is done. Descriptors
  // are done in the order they are taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_open <= 3'd0;
    end else begin
      turn_open <= turn_open + 3'(queue_pop && queue_head.rd_transpose) - 3'(done && turn_taken[done_total]);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      turn_taken[taken_total] <= queue_head.rd_transpose;
    end
  end

  // hand-over flags
  // The registered closing flag promises the open descriptor's last read by
  // the second edge, or follows a last read in the cycle before, and the
  // hand-over is the one that the merged flag of the same cycle gives.
  closing_promise: assert property (@(posedge clk) disable iff (!rst_n)
    $past(read_closing && read_open && !last_issued, 2) && !$past(last_issued) |-> last_issued)
    else $error("closing flag: the open descriptor's last read did not issue by the second edge");

  closing_after_read: assert property (@(posedge clk) disable iff (!rst_n)
    read_closing && !read_open && !last_issued |-> $past(last_issued))
    else $error("closing flag: raised with no descriptor open and no last read in the cycle before");

  handover_merged: assert property (@(posedge clk) disable iff (!rst_n)
    handover == ((written_count != 2'd0 || last_written) && (merged_count != 2'd0 || merged) && read_idle))
    else $error("hand-over differs from the one that the merged flag of this cycle gives");

  // slice resets, one register beside each slice
  always_ff @(posedge clk) begin
    slice_rst_n <= {4{rst_n}};
  end

endmodule
