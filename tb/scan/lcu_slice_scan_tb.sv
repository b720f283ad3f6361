`timescale 1ns/1ps

module lcu_slice_scan_tb;

  logic       clk = 0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // shift mode runs at 100 MHz
  always #5 clk = ~clk;

  lcu_slice dut (
    .core_clk       (clk),
    .core_rst_n     (1'b1),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .slice_id       (2'd0),
    .vec_in_data    ('0),
    .vec_in_keep    ('0),
    .arr_drain_data ('0),
    .vec_out_data   (),
    .arr_feed_data  (),
    .stage_ce       (),
    .stage_we       (),
    .stage_addr     (),
    .stage_wd       (),
    .stage_rd       ('0),
    .xw_out         (),
    .xw_in          ('0),
    .xr_out         (),
    .xr_in          ('0),
    .wp_go          (1'b0),
    .wp_src         ('0),
    .wp_hold_load   (1'b0),
    .wp_addr        ('0),
    .wp_live        ('0),
    .wp_row_pass    ('0),
    .wp_keep_used   (1'b0),
    .wp_half        (1'b0),
    .wp_ct_beat     ('0),
    .wp_group       ('0),
    .wp_elem16      (1'b0),
    .skew_row       ('0),
    .skew_low       ('0),
    .wp_chain       (4'h0),
    .ct_write       (1'b0),
    .ct_read        (1'b0),
    .ct_row         ('0),
    .ct_src         (1'b0),
    .ct_go          (1'b0),
    .mc_return      (),
    .wr_flush       (1'b0),
    .half_wr        (1'b0),
    .rp_go          (1'b0),
    .rp_addr        ('0),
    .rp_live        ('0),
    .rp_part        ('0),
    .rp_half        (1'b0),
    .rp_emit        (1'b0),
    .rp_drain       (1'b0),
    .rp_skew_row    ('0),
    .rp_skew_low    ('0),
    .oq_pop         (1'b0)
  );

  scan_shift_check check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
