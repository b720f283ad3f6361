`timescale 1ns/1ps

module lcu_scan_tb;

  logic       clk = 0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // both clocks run at 100 MHz in shift mode, and one net drives them so that neither edge leads
  always #5 clk = ~clk;

  lcu dut (
    .core_clk         (clk),
    .axi_clk          (clk),
    .core_rst_n       (1'b1),
    .axi_rst_n        (1'b1),
    .scan_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .vec_in_tdata     ('0),
    .vec_in_tkeep     ('0),
    .vec_in_tlast     (1'b0),
    .vec_in_tvalid    (1'b0),
    .vec_in_tready    (),
    .vec_out_tdata    (),
    .vec_out_tkeep    (),
    .vec_out_tlast    (),
    .vec_out_tvalid   (),
    .vec_out_tready   (1'b0),
    .arr_feed_data    (),
    .arr_feed_valid   (),
    .arr_feed_last    (),
    .arr_feed_credit  (1'b0),
    .arr_drain_data   ('0),
    .arr_drain_valid  (1'b0),
    .arr_drain_credit (),
    .axil_awaddr      ('0),
    .axil_awvalid     (1'b0),
    .axil_awready     (),
    .axil_wdata       ('0),
    .axil_wstrb       ('0),
    .axil_wvalid      (1'b0),
    .axil_wready      (),
    .axil_bresp       (),
    .axil_bvalid      (),
    .axil_bready      (1'b0),
    .axil_araddr      ('0),
    .axil_arvalid     (1'b0),
    .axil_arready     (),
    .axil_rdata       (),
    .axil_rresp       (),
    .axil_rvalid      (),
    .axil_rready      (1'b0),
    .axil_irq         ()
  );

  scan_shift_check check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
