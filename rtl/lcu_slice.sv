module lcu_slice (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  // position of this copy, tied at the top, so that one hardened view serves all four
  input  logic [1:0]   slice_id,
  input  logic [255:0] vec_in_data,
  input  logic [31:0]  vec_in_keep,
  input  logic [255:0] arr_drain_data,
  output logic [255:0] vec_out_data,
  output logic [255:0] arr_feed_data,
  output logic         stage_ce,
  output logic         stage_we,
  output logic [5:0]   stage_addr,
  output logic [255:0] stage_wd,
  input  logic [255:0] stage_rd,
  output logic [287:0] xw_out,
  input  logic [287:0] xw_in,
  output logic [255:0] xr_out,
  input  logic [255:0] xr_in,
  input  logic         wp_go,
  input  logic [1:0]   wp_src,
  input  logic         wp_hold_load,
  input  logic [239:0] wp_addr,
  input  logic [15:0]  wp_live,
  input  logic [1:0]   wp_row_pass,
  input  logic         wp_keep_used,
  input  logic         wp_half,
  input  logic [2:0]   wp_ct_beat,
  input  logic [3:0]   wp_group,
  input  logic         wp_elem16,
  input  logic [31:0]  skew_row,
  input  logic [5:0]   skew_low,
  input  logic [3:0]   wp_chain,
  input  logic         ct_write,
  input  logic         ct_read,
  input  logic [5:0]   ct_row,
  input  logic         ct_src,
  input  logic         ct_go,
  input  logic         ct_pixel,
  input  logic [2:0]   ct_position,
  input  logic [1:0]   ct_place,
  input  logic         ct_wide,
  output logic [7:0]   mc_return,
  input  logic         wr_flush,
  input  logic         half_wr,
  input  logic         rp_go,
  input  logic [239:0] rp_addr,
  input  logic [15:0]  rp_live,
  input  logic [1:0]   rp_part,
  input  logic         rp_half,
  input  logic         rp_emit,
  input  logic         rp_drain,
  input  logic [31:0]  rp_skew_row,
  input  logic [5:0]   rp_skew_low,
  input  logic         rp_turn_fill,
  input  logic         rp_turn_emit,
  input  logic [2:0]   rp_turn_index,
  input  logic         rp_turn_wide,
  input  logic         oq_pop
);

  import lcu_pkg::*;

  // chains are stitched after placement
  assign scan_out = 8'h00;

  // port input registers (W0) and write-pass record
  logic [255:0] vec_data;
  logic [31:0]  vec_keep;
  logic [255:0] drain_data;

  always_ff @(posedge core_clk) begin
    vec_data <= vec_in_data;
    vec_keep <= vec_in_keep;
    drain_data <= arr_drain_data;
  end

  logic [1:0]   pass_src;
  logic         pass_hold_load;
  logic [239:0] pass_addr;
  logic [15:0]  pass_live;
  logic [1:0]   pass_row_pass;
  logic         pass_keep_used;
  logic         pass_half;
  logic [2:0]   pass_ct_beat;
  logic [3:0]   pass_group;
  logic         pass_elem16;
  logic [31:0]  pass_skew_row;
  logic [5:0]   pass_skew_low;
  logic [3:0]   pass_chain;

  always_ff @(posedge core_clk) begin
    pass_src <= wp_src;
    pass_hold_load <= wp_hold_load;
    pass_addr <= wp_addr;
    pass_live <= wp_live;
    pass_row_pass <= wp_row_pass;
    pass_keep_used <= wp_keep_used;
    pass_half <= wp_half;
    pass_ct_beat <= wp_ct_beat;
    pass_group <= wp_group;
    pass_elem16 <= wp_elem16;
    pass_skew_row <= skew_row;
    pass_skew_low <= skew_low;
    pass_chain <= wp_chain;
  end

  // corner turn and staging
  // An emit pass of a read-side transpose takes the release port at R7. The
  // write side does not use it then, because one side turns at a time.
  logic [255:0] release_data;
  logic [2:0]   release_index;
  logic         r7_turn_fill;
  logic         r7_turn_emit;
  logic [2:0]   r7_turn_index;
  logic         r7_turn_wide;
  logic [31:0]  r7_enable;
  logic [255:0] r7_data;
  logic [255:0] assembly;
  logic [255:0] assembly_next;

  assign release_index = r7_turn_emit ? r7_turn_index : pass_ct_beat;

  lcu_corner_turn u_corner_turn (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .vec_data     (vec_data),
    .drain_data   (drain_data),
    .ct_write     (ct_write),
    .ct_read      (ct_read),
    .ct_row       (ct_row),
    .ct_src       (ct_src),
    .ct_go        (ct_go),
    .ct_pixel     (ct_pixel),
    .ct_position  (ct_position),
    .ct_place     (ct_place),
    .ct_wide      (ct_wide),
    .elem16       (pass_elem16),
    .turn_fill    (r7_turn_fill),
    .turn_index   (r7_turn_index),
    .turn_wide    (r7_turn_wide),
    .turn_data    (assembly_next),
    .release_beat (release_index),
    .release_data (release_data),
    .stage_ce     (stage_ce),
    .stage_we     (stage_we),
    .stage_addr   (stage_addr),
    .stage_wd     (stage_wd),
    .stage_rd     (stage_rd)
  );

  // hold register for multi-pass beats
  logic [255:0] hold_data;
  logic [31:0]  hold_keep;

  always_ff @(posedge core_clk) begin
    if (wp_go && pass_hold_load) begin
      hold_data <= (pass_src == SOURCE_DRAIN) ? drain_data : vec_data;
      hold_keep <= (pass_src == SOURCE_DRAIN) ? 32'hffff_ffff : vec_keep;
    end
  end

  // write bank map (W1)
  logic [15:0] write_live;
  logic [3:0]  write_tail_present;
  logic [3:0]  write_head_present;
  logic [47:0] write_tail_block;
  logic [47:0] write_head_block;
  logic [11:0] write_offset;
  logic        write_by_block;
  logic [3:0]  source_live;
  logic [11:0] source_offset;
  logic [31:0] source_swap;

  assign write_live = wp_go ? pass_live : 16'h0000;
  assign write_by_block = (pass_row_pass != ROW_PASS_NONE);

  lcu_bank_map u_write_map (
    .slice_id          (slice_id),
    .addr              (pass_addr),
    .live              (write_live),
    .tail_enable       (1'b1),
    .head_enable       (1'b1),
    .end_head          (pass_row_pass == ROW_PASS_SECOND),
    .end_tail          (pass_row_pass == ROW_PASS_FIRST),
    .by_block          (write_by_block),
    .skew_row          (pass_skew_row),
    .skew_low          (pass_skew_low),
    .bank_tail_present (write_tail_present),
    .bank_head_present (write_head_present),
    .bank_tail_block   (write_tail_block),
    .bank_head_block   (write_head_block),
    .bank_offset       (write_offset),
    .bank_tail_lane    (),
    .bank_head_lane    (),
    .lane_live         (source_live),
    .lane_offset       (source_offset),
    .lane_tail         (),
    .lane_swap         (source_swap)
  );

  // source select and keep (W1)
  logic [63:0]  source_data [4];
  logic [7:0]   source_keep [4];
  xw_bus_t      source_bytes;
  logic [7:0]   release_keep;
  logic         partial;

  always_comb begin
    release_keep = ct_keep(pass_group, pass_elem16);
    for (int q = 0; q < 4; q++) begin
      case (pass_src)
        SOURCE_VEC: begin
          source_data[q] = vec_data[64*q +: 64];
          source_keep[q] = pass_keep_used ? vec_keep[8*q +: 8] : 8'hff;
        end
        SOURCE_DRAIN: begin
          source_data[q] = drain_data[64*q +: 64];
          source_keep[q] = 8'hff;
        end
        SOURCE_HOLD: begin
          source_data[q] = hold_data[64*q +: 64];
          source_keep[q] = pass_keep_used ? hold_keep[8*q +: 8] : 8'hff;
        end
        default: begin
          source_data[q] = release_data[64*q +: 64];
          source_keep[q] = release_keep;
        end
      endcase
      for (int p = 0; p < 8; p++) begin
        source_bytes[8*q+p].data = source_data[q][8*p +: 8];
        source_bytes[8*q+p].keep = source_keep[q][p] && source_live[q];
      end
    end
    partial = (pass_src == SOURCE_RELEASE) ? ct_partial(pass_group, pass_elem16) : pass_keep_used;
  end

  // write butterfly: levels 0 to 2 in W1, levels 3 and 4 into the exchange register (W2)
  lcu_butterfly #(
    .BYTE_W       (9),
    .EARLY_LEVELS (3),
    .ROTATE_LEFT  (1'b0)
  ) u_write_butterfly (
    .clk      (core_clk),
    .data_in  (source_bytes),
    .rotate   (source_offset),
    .swap     (source_swap),
    .data_out (xw_out)
  );

  // bank lane record, W1 to W3
  logic [3:0]  w1_tail_present;
  logic [3:0]  w1_head_present;
  logic [47:0] w1_tail_block;
  logic [47:0] w1_head_block;
  logic [11:0] w1_offset;
  logic        w1_half;
  logic        w1_partial;
  logic [3:0]  w1_chain;
  logic        w1_by_block;
  logic        w1_go;
  logic [3:0]  w2_tail_present;
  logic [3:0]  w2_head_present;
  logic [47:0] w2_tail_block;
  logic [47:0] w2_head_block;
  logic [11:0] w2_offset;
  logic        w2_half;
  logic        w2_partial;
  logic [3:0]  w2_chain;
  logic        w2_by_block;
  logic        w2_go;
  logic [3:0]  w3_tail_present;
  logic [3:0]  w3_head_present;
  logic [47:0] w3_tail_block;
  logic [47:0] w3_head_block;
  logic [11:0] w3_offset;
  logic        w3_half;
  logic        w3_partial;
  logic [3:0]  w3_chain;
  logic        w3_go;
  logic [287:0] w3_pieces;
  logic [63:0] w3_source;
  xw_bus_t     exchange_bytes;
  xw_bus_t     bank_bytes;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      w1_tail_present <= 4'h0;
      w1_head_present <= 4'h0;
      w2_tail_present <= 4'h0;
      w2_head_present <= 4'h0;
      w3_tail_present <= 4'h0;
      w3_head_present <= 4'h0;
      w1_chain <= 4'h0;
      w2_chain <= 4'h0;
      w3_chain <= 4'h0;
      w1_go <= 1'b0;
      w2_go <= 1'b0;
      w3_go <= 1'b0;
    end else begin
      w1_tail_present <= write_tail_present;
      w1_head_present <= write_head_present;
      w2_tail_present <= w1_tail_present;
      w2_head_present <= w1_head_present;
      w3_tail_present <= w2_tail_present;
      w3_head_present <= w2_head_present;
      w1_chain <= wp_go ? pass_chain : 4'h0;
      w2_chain <= w1_chain;
      w3_chain <= w2_chain;
      w1_go <= wp_go;
      w2_go <= w1_go;
      w3_go <= w2_go;
    end
  end

  always_ff @(posedge core_clk) begin
    w1_tail_block <= write_tail_block;
    w1_head_block <= write_head_block;
    w1_offset <= write_offset;
    w1_by_block <= write_by_block;
    w1_half <= pass_half;
    w1_partial <= partial;
    w2_tail_block <= w1_tail_block;
    w2_head_block <= w1_head_block;
    w2_offset <= w1_offset;
    w2_by_block <= w1_by_block;
    w2_half <= w1_half;
    w2_partial <= w1_partial;
    w3_tail_block <= w2_tail_block;
    w3_head_block <= w2_head_block;
    w3_offset <= w2_offset;
    w3_half <= w2_half;
    w3_partial <= w2_partial;
    w3_pieces <= xw_in;
  end

  // exchange lane of each byte of each bank lane (W3)
  // A row pass writes one block a bank lane, found on the exchange lane of
  // its block's low bits.
  always_ff @(posedge core_clk) begin
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 8; p++) begin
        if (!w2_by_block) begin
          w3_source[2*(8*q+p) +: 2] <= 2'(q);
        end else if (3'(p) >= w2_offset[3*q +: 3]) begin
          w3_source[2*(8*q+p) +: 2] <= w2_tail_block[12*q +: 2];
        end else begin
          w3_source[2*(8*q+p) +: 2] <= w2_head_block[12*q +: 2];
        end
      end
    end
  end

  always_comb begin
    exchange_bytes = w3_pieces;
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 8; p++) begin
        bank_bytes[8*q+p] = exchange_bytes[8*w3_source[2*(8*q+p) +: 2]+p];
      end
    end
  end

  // merge (W4, W5) and write-side bank port
  logic [511:0] bank_rd;
  logic [3:0]   write_ce;
  logic [3:0]   write_we;
  logic [3:0]   write_half;
  logic [31:0]  write_addr;
  logic [255:0] write_wd;

  lcu_merge u_merge (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .pieces        (bank_bytes),
    .tail_present  (w3_tail_present),
    .head_present  (w3_head_present),
    .tail_block    (w3_tail_block),
    .head_block    (w3_head_block),
    .offset        (w3_offset),
    .half          (w3_half),
    .partial       (w3_partial),
    .chain         (w3_chain),
    .go            (w3_go),
    .flush         (wr_flush),
    .bank_rd       (bank_rd),
    .bank_ce       (write_ce),
    .bank_we       (write_we),
    .bank_half     (write_half),
    .bank_addr     (write_addr),
    .bank_wd       (write_wd),
    .credit_return (mc_return)
  );

  // read-pass record (R2)
  logic         read_go;
  logic [239:0] read_addr;
  logic [15:0]  read_live;
  logic [1:0]   read_part;
  logic         read_half;
  logic         read_emit;
  logic         read_drain;
  logic [31:0]  read_skew_row;
  logic [5:0]   read_skew_low;
  logic         read_turn_fill;
  logic         read_turn_emit;
  logic [2:0]   read_turn_index;
  logic         read_turn_wide;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_go <= 1'b0;
      read_turn_fill <= 1'b0;
      read_turn_emit <= 1'b0;
    end else begin
      read_go <= rp_go;
      read_turn_fill <= rp_go && rp_turn_fill;
      read_turn_emit <= rp_go && rp_turn_emit;
    end
  end

  always_ff @(posedge core_clk) begin
    read_turn_index <= rp_turn_index;
    read_turn_wide <= rp_turn_wide;
  end

  always_ff @(posedge core_clk) begin
    read_addr <= rp_addr;
    read_live <= rp_live;
    read_part <= rp_part;
    read_half <= rp_half;
    read_emit <= rp_emit;
    read_drain <= rp_drain;
    read_skew_row <= rp_skew_row;
    read_skew_low <= rp_skew_low;
  end

  // read bank map and macro addresses (R3)
  logic [15:0] read_map_live;
  logic        read_tail_enable;
  logic        read_head_enable;
  logic [3:0]  read_tail_present;
  logic [3:0]  read_head_present;
  logic [47:0] read_tail_block;
  logic [47:0] read_head_block;
  logic [11:0] read_offset;
  logic [7:0]  read_tail_lane;
  logic [7:0]  read_head_lane;
  logic [3:0]  output_live;
  logic [11:0] output_offset;
  logic [3:0]  output_tail;
  logic [3:0]  read_ce;
  logic [31:0] read_row;
  logic [31:0] output_enable;

  assign read_map_live = read_go ? read_live : 16'h0000;
  assign read_tail_enable = (read_part != PART_HEAD_ONLY);
  assign read_head_enable = (read_part != PART_TAIL_ONLY);

  lcu_bank_map u_read_map (
    .slice_id          (slice_id),
    .addr              (read_addr),
    .live              (read_map_live),
    .tail_enable       (read_tail_enable),
    .head_enable       (read_head_enable),
    .end_head          (read_part == PART_END_HEAD),
    .end_tail          (1'b0),
    .by_block          (1'b0),
    .skew_row          (read_skew_row),
    .skew_low          (read_skew_low),
    .bank_tail_present (read_tail_present),
    .bank_head_present (read_head_present),
    .bank_tail_block   (read_tail_block),
    .bank_head_block   (read_head_block),
    .bank_offset       (read_offset),
    .bank_tail_lane    (read_tail_lane),
    .bank_head_lane    (read_head_lane),
    .lane_live         (output_live),
    .lane_offset       (output_offset),
    .lane_tail         (output_tail),
    .lane_swap         ()
  );

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      read_ce[q] = read_tail_present[q] || read_head_present[q];
      read_row[8*q +: 8] = (read_tail_present[q] ? read_tail_block[12*q+4 +: 8] : 8'h00) | (read_head_present[q] ? read_head_block[12*q+4 +: 8] : 8'h00);
      for (int k = 0; k < 8; k++) begin
        if (4'(k) + {1'b0, output_offset[3*q +: 3]} < 4'd8) begin
          output_enable[8*q+k] = output_live[q] && output_tail[q];
        end else begin
          output_enable[8*q+k] = output_live[q] && read_head_enable;
        end
      end
    end
  end

  // bank macros: each takes the write port when it is in the write half
  logic [7:0]  macro_ce;
  logic [7:0]  macro_we;
  logic [7:0]  macro_addr [8];

  for (genvar m = 0; m < 8; m++) begin : g_bank
    always_comb begin
      if (half_wr == 1'(m % 2)) begin
        macro_ce[m] = write_ce[m/2] && write_half[m/2] == 1'(m % 2);
        macro_we[m] = write_we[m/2];
        macro_addr[m] = write_addr[8*(m/2) +: 8];
      end else begin
        macro_ce[m] = read_ce[m/2] && read_half == 1'(m % 2);
        macro_we[m] = 1'b0;
        macro_addr[m] = read_row[8*(m/2) +: 8];
      end
    end

    lcu_bank_ram u_bank_ram (
      .clk  (core_clk),
      .ce   (macro_ce[m]),
      .we   (macro_we[m]),
      .addr (macro_addr[m]),
      .wd   (write_wd[64*(m/2) +: 64]),
      .rd   (bank_rd[64*m +: 64])
    );
  end

  // read record, R3 to R7
  logic [3:0]  r4_tail_active;
  logic [3:0]  r4_head_active;
  logic [11:0] r4_offset;
  logic [7:0]  r4_tail_lane;
  logic [7:0]  r4_head_lane;
  logic        r4_half;
  logic [31:0] r4_enable;
  logic        r4_push;
  logic [31:0] r5_enable;
  logic        r5_push;
  logic [31:0] r6_enable;
  logic        r6_push;
  logic        r7_push;
  logic [3:0]  turn_fill_stage;
  logic [3:0]  turn_emit_stage;
  logic [2:0]  turn_index_stage [4];
  logic [3:0]  turn_wide_stage;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      r4_push <= 1'b0;
      r5_push <= 1'b0;
      r6_push <= 1'b0;
      r7_push <= 1'b0;
    end else begin
      r4_push <= read_go && read_emit && read_drain;
      r5_push <= r4_push;
      r6_push <= r5_push;
      r7_push <= r6_push;
    end
  end

  // read-side transpose flags, R3 to R6
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      turn_fill_stage <= 4'h0;
      turn_emit_stage <= 4'h0;
    end else begin
      turn_fill_stage <= {turn_fill_stage[2:0], read_turn_fill};
      turn_emit_stage <= {turn_emit_stage[2:0], read_turn_emit};
    end
  end

  always_ff @(posedge core_clk) begin
    turn_index_stage[0] <= read_turn_index;
    turn_wide_stage <= {turn_wide_stage[2:0], read_turn_wide};
    for (int k = 1; k < 4; k++) begin
      turn_index_stage[k] <= turn_index_stage[k-1];
    end
  end

  assign r7_turn_fill = turn_fill_stage[3];
  assign r7_turn_emit = turn_emit_stage[3];
  assign r7_turn_index = turn_index_stage[3];
  assign r7_turn_wide = turn_wide_stage[3];

  always_ff @(posedge core_clk) begin
    r4_tail_active <= read_tail_present;
    r4_head_active <= read_head_present;
    r4_offset <= read_offset;
    r4_tail_lane <= read_tail_lane;
    r4_head_lane <= read_head_lane;
    r4_half <= read_half;
    r4_enable <= output_enable;
    r5_enable <= r4_enable;
    r6_enable <= r5_enable;
    r7_enable <= r6_enable;
  end

  // read butterfly: macro data, levels 0 and 1 (R4), levels 2 to 4 into the exchange register (R5)
  logic [255:0] read_data;
  logic [31:0]  read_swap;
  logic [3:0]   position_live;
  logic [7:0]   position_dest;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      read_data[64*q +: 64] = r4_half ? bank_rd[128*q+64 +: 64] : bank_rd[128*q +: 64];
    end
    for (int k = 0; k < 8; k++) begin
      for (int q = 0; q < 4; q++) begin
        if (4'(k) + {1'b0, r4_offset[3*q +: 3]} < 4'd8) begin
          position_live[q] = r4_tail_active[q];
          position_dest[2*q +: 2] = r4_tail_lane[2*q +: 2];
        end else begin
          position_live[q] = r4_head_active[q];
          position_dest[2*q +: 2] = r4_head_lane[2*q +: 2];
        end
      end
      read_swap[4*k +: 4] = swap_controls(position_live, position_dest);
    end
  end

  lcu_butterfly #(
    .BYTE_W       (8),
    .EARLY_LEVELS (2),
    .ROTATE_LEFT  (1'b1)
  ) u_read_butterfly (
    .clk      (core_clk),
    .data_in  (read_data),
    .rotate   (r4_offset),
    .swap     (read_swap),
    .data_out (xr_out)
  );

  // exchange input (R6) and output assembly (R7)
  logic         queue_push;

  always_ff @(posedge core_clk) begin
    r7_data <= xr_in;
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      assembly_next[8*i +: 8] = r7_enable[i] ? r7_data[8*i +: 8] : assembly[8*i +: 8];
    end
  end

  always_ff @(posedge core_clk) begin
    assembly <= r7_turn_emit ? release_data : assembly_next;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_push <= 1'b0;
    end else begin
      queue_push <= r7_push;
    end
  end

  assign arr_feed_data = assembly;

  lcu_out_queue u_out_queue (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .push      (queue_push),
    .push_data (assembly),
    .pop       (oq_pop),
    .head_data (vec_out_data)
  );

endmodule
