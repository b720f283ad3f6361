module lcu (
  input  logic          core_clk,
  input  logic          axi_clk,
  input  logic          core_rst_n,
  input  logic          axi_rst_n,

  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  input  logic [1023:0] vec_in_tdata,
  input  logic [127:0]  vec_in_tkeep,
  input  logic          vec_in_tlast,
  input  logic          vec_in_tvalid,
  output logic          vec_in_tready,
  output logic [1023:0] vec_out_tdata,
  output logic [127:0]  vec_out_tkeep,
  output logic          vec_out_tlast,
  output logic          vec_out_tvalid,
  input  logic          vec_out_tready,

  output logic [1023:0] arr_feed_data,
  output logic          arr_feed_valid,
  output logic          arr_feed_last,
  input  logic          arr_feed_credit,
  input  logic [1023:0] arr_drain_data,
  input  logic          arr_drain_valid,
  output logic          arr_drain_credit,

  input  logic [7:0]    axil_awaddr,
  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  output logic [1:0]    axil_bresp,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  input  logic [7:0]    axil_araddr,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic          axil_irq
);

  import lcu_pkg::*;

  // resets
  logic core_rst_sync_n;
  logic axi_rst_sync_n;
  logic core_up_in_axi;
  logic axi_up_in_core;
  logic core_reset_in_axi;
  logic axi_reset_in_core;

  lcu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  lcu_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (axi_rst_sync_n)
  );

  // each domain sees the other's reset only through two of its own flops
  lcu_sync u_core_reset_in_axi (
    .clk (axi_clk),
    .d   (core_rst_sync_n),
    .q   (core_up_in_axi)
  );

  lcu_sync u_axi_reset_in_core (
    .clk (core_clk),
    .d   (axi_rst_sync_n),
    .q   (axi_up_in_core)
  );

  assign core_reset_in_axi = !core_up_in_axi;
  assign axi_reset_in_core = !axi_up_in_core;

  // registers and descriptor queue
  desc_t       staged_desc;
  logic        push;
  logic        enable;
  desc_t       queue_head;
  logic [2:0]  queue_count;
  logic        queue_full;
  logic        queue_empty;
  logic        queue_pop;
  logic        busy;
  logic [15:0] done_count;
  logic [7:0]  tlast_error_count;
  logic        counts_cleared;

  lcu_axil_regs u_axil_regs (
    .clk               (axi_clk),
    .rst_n             (axi_rst_sync_n),
    .core_in_reset     (core_reset_in_axi),
    .axil_awaddr       (axil_awaddr),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_bresp        (axil_bresp),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_araddr       (axil_araddr),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_irq          (axil_irq),
    .desc              (staged_desc),
    .push              (push),
    .enable            (enable),
    .queue_count       (queue_count),
    .queue_full        (queue_full),
    .busy              (busy),
    .done_count        (done_count),
    .tlast_error_count (tlast_error_count),
    .counts_cleared    (counts_cleared)
  );

  lcu_desc_queue u_desc_queue (
    .axi_clk           (axi_clk),
    .core_clk          (core_clk),
    .axi_rst_n         (axi_rst_sync_n),
    .core_rst_n        (core_rst_sync_n),
    .axi_reset_in_core (axi_reset_in_core),
    .core_reset_in_axi (core_reset_in_axi),
    .push              (push),
    .push_desc         (staged_desc),
    .pop               (queue_pop),
    .head              (queue_head),
    .count             (queue_count),
    .full              (queue_full),
    .empty             (queue_empty)
  );

  // address generators
  // each generator takes the loop fields of its own side only
  /* verilator lint_off UNUSEDSIGNAL */
  desc_t        wr_desc;
  desc_t        rd_desc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         wr_load;
  logic         wr_valid;
  logic [239:0] wr_addr;
  logic         wr_first;
  logic         wr_last;
  logic         wr_next;
  logic         rd_load;
  logic         rd_valid;
  logic [239:0] rd_addr;
  logic         rd_first;
  logic         rd_last;
  logic         rd_next;

  lcu_addr_gen u_wr_gen (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .load         (wr_load),
    .base         (wr_desc.w_base),
    .lane_stride  (wr_desc.w_lane),
    .pairs        (wr_desc.w_pairs),
    .slice_stride (wr_desc.w_slice),
    .count        (wr_desc.w_count),
    .stride1      (wr_desc.w_stride1),
    .stride2      (wr_desc.w_stride2),
    .stride3      (wr_desc.w_stride3),
    .stride4      (wr_desc.w_stride4),
    .next         (wr_next),
    .valid        (wr_valid),
    .addr         (wr_addr),
    .first        (wr_first),
    .last         (wr_last)
  );

  lcu_addr_gen u_rd_gen (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .load         (rd_load),
    .base         (rd_desc.r_base),
    .lane_stride  (rd_desc.r_lane),
    .pairs        (rd_desc.r_pairs),
    .slice_stride (rd_desc.r_slice),
    .count        (rd_desc.r_count),
    .stride1      (rd_desc.r_stride1),
    .stride2      (rd_desc.r_stride2),
    .stride3      (rd_desc.r_stride3),
    .stride4      (rd_desc.r_stride4),
    .next         (rd_next),
    .valid        (rd_valid),
    .addr         (rd_addr),
    .first        (rd_first),
    .last         (rd_last)
  );

  // sequencer
  logic         vec_ready;
  logic         drain_grant;
  logic         oq_pop;
  logic [3:0]   wp_go;
  logic [1:0]   wp_src;
  logic         wp_hold_load;
  logic [239:0] wp_addr;
  logic [15:0]  wp_live;
  logic [1:0]   wp_row_pass;
  logic         wp_keep_used;
  logic         wp_half;
  logic [2:0]   wp_ct_beat;
  logic [3:0]   wp_group;
  logic         wp_elem16;
  logic [31:0]  skew_row;
  logic [5:0]   skew_low;
  logic [15:0]  wp_chain;
  logic         ct_write;
  logic         ct_read;
  logic [5:0]   ct_row;
  logic         ct_src;
  logic [3:0]   ct_go;
  logic         ct_pixel;
  logic [2:0]   ct_position;
  logic [1:0]   ct_place;
  logic         ct_wide;
  logic [31:0]  mc_return;
  logic         wr_flush;
  logic         half_wr;
  logic         rp_go;
  logic [239:0] rp_addr;
  logic [15:0]  rp_live;
  logic [1:0]   rp_part;
  logic         rp_half;
  logic         rp_emit;
  logic         rp_drain;
  logic [31:0]  rp_skew_row;
  logic [5:0]   rp_skew_low;
  logic         rp_turn_fill;
  logic         rp_turn_emit;
  logic [2:0]   rp_turn_index;
  logic         rp_turn_wide;
  logic [255:0] xw_sel;
  logic [127:0] xw_en;
  logic [255:0] xr_sel;
  logic [3:0]   slice_rst_n;

  lcu_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .axi_reset         (axi_reset_in_core),
    .enable            (enable),
    .queue_empty       (queue_empty),
    .queue_head        (queue_head),
    .queue_pop         (queue_pop),
    .wr_load           (wr_load),
    .wr_desc           (wr_desc),
    .wr_valid          (wr_valid),
    .wr_addr           (wr_addr),
    .wr_first          (wr_first),
    .wr_last           (wr_last),
    .wr_next           (wr_next),
    .rd_load           (rd_load),
    .rd_desc           (rd_desc),
    .rd_valid          (rd_valid),
    .rd_addr           (rd_addr),
    .rd_first          (rd_first),
    .rd_last           (rd_last),
    .rd_next           (rd_next),
    .vec_in_tvalid     (vec_in_tvalid),
    .vec_in_tkeep      (vec_in_tkeep),
    .vec_in_tlast      (vec_in_tlast),
    .vec_ready         (vec_ready),
    .arr_drain_valid   (arr_drain_valid),
    .drain_grant       (drain_grant),
    .arr_feed_credit   (arr_feed_credit),
    .arr_feed_valid    (arr_feed_valid),
    .arr_feed_last     (arr_feed_last),
    .vec_out_tready    (vec_out_tready),
    .vec_out_tvalid    (vec_out_tvalid),
    .vec_out_tkeep     (vec_out_tkeep),
    .vec_out_tlast     (vec_out_tlast),
    .oq_pop            (oq_pop),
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
    .ct_write          (ct_write),
    .ct_read           (ct_read),
    .ct_row            (ct_row),
    .ct_src            (ct_src),
    .ct_go             (ct_go),
    .ct_pixel          (ct_pixel),
    .ct_position       (ct_position),
    .ct_place          (ct_place),
    .ct_wide           (ct_wide),
    .mc_return         (mc_return),
    .wr_flush          (wr_flush),
    .half_wr           (half_wr),
    .rp_go             (rp_go),
    .rp_addr           (rp_addr),
    .rp_live           (rp_live),
    .rp_part           (rp_part),
    .rp_half           (rp_half),
    .rp_emit           (rp_emit),
    .rp_drain          (rp_drain),
    .rp_skew_row       (rp_skew_row),
    .rp_skew_low       (rp_skew_low),
    .rp_turn_fill      (rp_turn_fill),
    .rp_turn_emit      (rp_turn_emit),
    .rp_turn_index     (rp_turn_index),
    .rp_turn_wide      (rp_turn_wide),
    .xw_sel            (xw_sel),
    .xw_en             (xw_en),
    .xr_sel            (xr_sel),
    .slice_rst_n       (slice_rst_n),
    .busy              (busy),
    .done_count        (done_count),
    .tlast_error_count (tlast_error_count),
    .counts_cleared    (counts_cleared)
  );

  // ready and credit outputs fall with the reset input
  assign vec_in_tready = vec_ready && core_rst_sync_n;
  assign arr_drain_credit = drain_grant && core_rst_sync_n;

  // slices
  logic [287:0] xw_out [4];
  logic [287:0] xw_in [4];
  logic [255:0] xr_out [4];
  logic [255:0] xr_in [4];
  logic         stage_ce [4];
  logic         stage_we [4];
  logic [5:0]   stage_addr [4];
  logic [255:0] stage_wd [4];
  logic [255:0] stage_rd [4];
  logic [7:0]   scan_chain [5];

  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[4];

  lcu_slice u_slice_0 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[0]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1]),
    .slice_id       (2'd0),
    .vec_in_data    (vec_in_tdata[255:0]),
    .vec_in_keep    (vec_in_tkeep[31:0]),
    .arr_drain_data (arr_drain_data[255:0]),
    .vec_out_data   (vec_out_tdata[255:0]),
    .arr_feed_data  (arr_feed_data[255:0]),
    .stage_ce       (stage_ce[0]),
    .stage_we       (stage_we[0]),
    .stage_addr     (stage_addr[0]),
    .stage_wd       (stage_wd[0]),
    .stage_rd       (stage_rd[0]),
    .xw_out         (xw_out[0]),
    .xw_in          (xw_in[0]),
    .xr_out         (xr_out[0]),
    .xr_in          (xr_in[0]),
    .wp_go          (wp_go[0]),
    .wp_src         (wp_src),
    .wp_hold_load   (wp_hold_load),
    .wp_addr        (wp_addr),
    .wp_live        (wp_live),
    .wp_row_pass    (wp_row_pass),
    .wp_keep_used   (wp_keep_used),
    .wp_half        (wp_half),
    .wp_ct_beat     (wp_ct_beat),
    .wp_group       (wp_group),
    .wp_elem16      (wp_elem16),
    .skew_row       (skew_row),
    .skew_low       (skew_low),
    .wp_chain       (wp_chain[3:0]),
    .ct_write       (ct_write),
    .ct_read        (ct_read),
    .ct_row         (ct_row),
    .ct_src         (ct_src),
    .ct_go          (ct_go[0]),
    .ct_pixel       (ct_pixel),
    .ct_position    (ct_position),
    .ct_place       (ct_place),
    .ct_wide        (ct_wide),
    .mc_return      (mc_return[7:0]),
    .wr_flush       (wr_flush),
    .half_wr        (half_wr),
    .rp_go          (rp_go),
    .rp_addr        (rp_addr),
    .rp_live        (rp_live),
    .rp_part        (rp_part),
    .rp_half        (rp_half),
    .rp_emit        (rp_emit),
    .rp_drain       (rp_drain),
    .rp_skew_row    (rp_skew_row),
    .rp_skew_low    (rp_skew_low),
    .rp_turn_fill   (rp_turn_fill),
    .rp_turn_emit   (rp_turn_emit),
    .rp_turn_index  (rp_turn_index),
    .rp_turn_wide   (rp_turn_wide),
    .oq_pop         (oq_pop)
  );

  lcu_slice u_slice_1 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[1]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2]),
    .slice_id       (2'd1),
    .vec_in_data    (vec_in_tdata[511:256]),
    .vec_in_keep    (vec_in_tkeep[63:32]),
    .arr_drain_data (arr_drain_data[511:256]),
    .vec_out_data   (vec_out_tdata[511:256]),
    .arr_feed_data  (arr_feed_data[511:256]),
    .stage_ce       (stage_ce[1]),
    .stage_we       (stage_we[1]),
    .stage_addr     (stage_addr[1]),
    .stage_wd       (stage_wd[1]),
    .stage_rd       (stage_rd[1]),
    .xw_out         (xw_out[1]),
    .xw_in          (xw_in[1]),
    .xr_out         (xr_out[1]),
    .xr_in          (xr_in[1]),
    .wp_go          (wp_go[1]),
    .wp_src         (wp_src),
    .wp_hold_load   (wp_hold_load),
    .wp_addr        (wp_addr),
    .wp_live        (wp_live),
    .wp_row_pass    (wp_row_pass),
    .wp_keep_used   (wp_keep_used),
    .wp_half        (wp_half),
    .wp_ct_beat     (wp_ct_beat),
    .wp_group       (wp_group),
    .wp_elem16      (wp_elem16),
    .skew_row       (skew_row),
    .skew_low       (skew_low),
    .wp_chain       (wp_chain[7:4]),
    .ct_write       (ct_write),
    .ct_read        (ct_read),
    .ct_row         (ct_row),
    .ct_src         (ct_src),
    .ct_go          (ct_go[1]),
    .ct_pixel       (ct_pixel),
    .ct_position    (ct_position),
    .ct_place       (ct_place),
    .ct_wide        (ct_wide),
    .mc_return      (mc_return[15:8]),
    .wr_flush       (wr_flush),
    .half_wr        (half_wr),
    .rp_go          (rp_go),
    .rp_addr        (rp_addr),
    .rp_live        (rp_live),
    .rp_part        (rp_part),
    .rp_half        (rp_half),
    .rp_emit        (rp_emit),
    .rp_drain       (rp_drain),
    .rp_skew_row    (rp_skew_row),
    .rp_skew_low    (rp_skew_low),
    .rp_turn_fill   (rp_turn_fill),
    .rp_turn_emit   (rp_turn_emit),
    .rp_turn_index  (rp_turn_index),
    .rp_turn_wide   (rp_turn_wide),
    .oq_pop         (oq_pop)
  );

  lcu_slice u_slice_2 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[2]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3]),
    .slice_id       (2'd2),
    .vec_in_data    (vec_in_tdata[767:512]),
    .vec_in_keep    (vec_in_tkeep[95:64]),
    .arr_drain_data (arr_drain_data[767:512]),
    .vec_out_data   (vec_out_tdata[767:512]),
    .arr_feed_data  (arr_feed_data[767:512]),
    .stage_ce       (stage_ce[2]),
    .stage_we       (stage_we[2]),
    .stage_addr     (stage_addr[2]),
    .stage_wd       (stage_wd[2]),
    .stage_rd       (stage_rd[2]),
    .xw_out         (xw_out[2]),
    .xw_in          (xw_in[2]),
    .xr_out         (xr_out[2]),
    .xr_in          (xr_in[2]),
    .wp_go          (wp_go[2]),
    .wp_src         (wp_src),
    .wp_hold_load   (wp_hold_load),
    .wp_addr        (wp_addr),
    .wp_live        (wp_live),
    .wp_row_pass    (wp_row_pass),
    .wp_keep_used   (wp_keep_used),
    .wp_half        (wp_half),
    .wp_ct_beat     (wp_ct_beat),
    .wp_group       (wp_group),
    .wp_elem16      (wp_elem16),
    .skew_row       (skew_row),
    .skew_low       (skew_low),
    .wp_chain       (wp_chain[11:8]),
    .ct_write       (ct_write),
    .ct_read        (ct_read),
    .ct_row         (ct_row),
    .ct_src         (ct_src),
    .ct_go          (ct_go[2]),
    .ct_pixel       (ct_pixel),
    .ct_position    (ct_position),
    .ct_place       (ct_place),
    .ct_wide        (ct_wide),
    .mc_return      (mc_return[23:16]),
    .wr_flush       (wr_flush),
    .half_wr        (half_wr),
    .rp_go          (rp_go),
    .rp_addr        (rp_addr),
    .rp_live        (rp_live),
    .rp_part        (rp_part),
    .rp_half        (rp_half),
    .rp_emit        (rp_emit),
    .rp_drain       (rp_drain),
    .rp_skew_row    (rp_skew_row),
    .rp_skew_low    (rp_skew_low),
    .rp_turn_fill   (rp_turn_fill),
    .rp_turn_emit   (rp_turn_emit),
    .rp_turn_index  (rp_turn_index),
    .rp_turn_wide   (rp_turn_wide),
    .oq_pop         (oq_pop)
  );

  lcu_slice u_slice_3 (
    .core_clk       (core_clk),
    .core_rst_n     (slice_rst_n[3]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4]),
    .slice_id       (2'd3),
    .vec_in_data    (vec_in_tdata[1023:768]),
    .vec_in_keep    (vec_in_tkeep[127:96]),
    .arr_drain_data (arr_drain_data[1023:768]),
    .vec_out_data   (vec_out_tdata[1023:768]),
    .arr_feed_data  (arr_feed_data[1023:768]),
    .stage_ce       (stage_ce[3]),
    .stage_we       (stage_we[3]),
    .stage_addr     (stage_addr[3]),
    .stage_wd       (stage_wd[3]),
    .stage_rd       (stage_rd[3]),
    .xw_out         (xw_out[3]),
    .xw_in          (xw_in[3]),
    .xr_out         (xr_out[3]),
    .xr_in          (xr_in[3]),
    .wp_go          (wp_go[3]),
    .wp_src         (wp_src),
    .wp_hold_load   (wp_hold_load),
    .wp_addr        (wp_addr),
    .wp_live        (wp_live),
    .wp_row_pass    (wp_row_pass),
    .wp_keep_used   (wp_keep_used),
    .wp_half        (wp_half),
    .wp_ct_beat     (wp_ct_beat),
    .wp_group       (wp_group),
    .wp_elem16      (wp_elem16),
    .skew_row       (skew_row),
    .skew_low       (skew_low),
    .wp_chain       (wp_chain[15:12]),
    .ct_write       (ct_write),
    .ct_read        (ct_read),
    .ct_row         (ct_row),
    .ct_src         (ct_src),
    .ct_go          (ct_go[3]),
    .ct_pixel       (ct_pixel),
    .ct_position    (ct_position),
    .ct_place       (ct_place),
    .ct_wide        (ct_wide),
    .mc_return      (mc_return[31:24]),
    .wr_flush       (wr_flush),
    .half_wr        (half_wr),
    .rp_go          (rp_go),
    .rp_addr        (rp_addr),
    .rp_live        (rp_live),
    .rp_part        (rp_part),
    .rp_half        (rp_half),
    .rp_emit        (rp_emit),
    .rp_drain       (rp_drain),
    .rp_skew_row    (rp_skew_row),
    .rp_skew_low    (rp_skew_low),
    .rp_turn_fill   (rp_turn_fill),
    .rp_turn_emit   (rp_turn_emit),
    .rp_turn_index  (rp_turn_index),
    .rp_turn_wide   (rp_turn_wide),
    .oq_pop         (oq_pop)
  );

  // staging macros, one beside each slice
  lcu_stage_ram u_stage_0 (
    .clk  (core_clk),
    .ce   (stage_ce[0]),
    .we   (stage_we[0]),
    .addr (stage_addr[0]),
    .wd   (stage_wd[0]),
    .rd   (stage_rd[0])
  );

  lcu_stage_ram u_stage_1 (
    .clk  (core_clk),
    .ce   (stage_ce[1]),
    .we   (stage_we[1]),
    .addr (stage_addr[1]),
    .wd   (stage_wd[1]),
    .rd   (stage_rd[1])
  );

  lcu_stage_ram u_stage_2 (
    .clk  (core_clk),
    .ce   (stage_ce[2]),
    .we   (stage_we[2]),
    .addr (stage_addr[2]),
    .wd   (stage_wd[2]),
    .rd   (stage_rd[2])
  );

  lcu_stage_ram u_stage_3 (
    .clk  (core_clk),
    .ce   (stage_ce[3]),
    .we   (stage_we[3]),
    .addr (stage_addr[3]),
    .wd   (stage_wd[3]),
    .rd   (stage_rd[3])
  );

  // cross-slice exchange, write (byte and keep) and read
  lcu_exchange #(
    .BYTE_W (9)
  ) u_xw (
    .x_out0 (xw_out[0]),
    .x_out1 (xw_out[1]),
    .x_out2 (xw_out[2]),
    .x_out3 (xw_out[3]),
    .xsel   (xw_sel),
    .xen    (xw_en),
    .x_in0  (xw_in[0]),
    .x_in1  (xw_in[1]),
    .x_in2  (xw_in[2]),
    .x_in3  (xw_in[3])
  );

  lcu_exchange #(
    .BYTE_W (8)
  ) u_xr (
    .x_out0 (xr_out[0]),
    .x_out1 (xr_out[1]),
    .x_out2 (xr_out[2]),
    .x_out3 (xr_out[3]),
    .xsel   (xr_sel),
    .xen    (128'd0),
    .x_in0  (xr_in[0]),
    .x_in1  (xr_in[1]),
    .x_in2  (xr_in[2]),
    .x_in3  (xr_in[3])
  );

endmodule
