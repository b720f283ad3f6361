`timescale 1ns/1ps

module lcu_xcheck_tb;

  logic          core_clk = 0;
  logic          axi_clk = 0;
  logic          core_rst_n;
  logic          axi_rst_n;
  logic [7:0]    scan_out;
  logic          vec_in_tready;
  logic [1023:0] vec_out_tdata;
  logic [127:0]  vec_out_tkeep;
  logic          vec_out_tlast;
  logic          vec_out_tvalid;
  logic [1023:0] arr_feed_data;
  logic          arr_feed_valid;
  logic          arr_feed_last;
  logic          arr_drain_credit;
  logic          axil_awready;
  logic          axil_wready;
  logic [1:0]    axil_bresp;
  logic          axil_bvalid;
  logic          axil_arready;
  logic [31:0]   axil_rdata;
  logic [1:0]    axil_rresp;
  logic          axil_rvalid;
  logic          axil_irq;

  // rising edges of axi_clk fall on every second rising edge of core_clk
  always #0.417 core_clk = ~core_clk;
  always #0.834 axi_clk = ~axi_clk;

  lcu dut (
    .core_clk         (core_clk),
    .axi_clk          (axi_clk),
    .core_rst_n       (core_rst_n),
    .axi_rst_n        (axi_rst_n),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .vec_in_tdata     ('0),
    .vec_in_tkeep     ('0),
    .vec_in_tlast     (1'b0),
    .vec_in_tvalid    (1'b0),
    .vec_in_tready    (vec_in_tready),
    .vec_out_tdata    (vec_out_tdata),
    .vec_out_tkeep    (vec_out_tkeep),
    .vec_out_tlast    (vec_out_tlast),
    .vec_out_tvalid   (vec_out_tvalid),
    .vec_out_tready   (1'b1),
    .arr_feed_data    (arr_feed_data),
    .arr_feed_valid   (arr_feed_valid),
    .arr_feed_last    (arr_feed_last),
    .arr_feed_credit  (1'b0),
    .arr_drain_data   ('0),
    .arr_drain_valid  (1'b0),
    .arr_drain_credit (arr_drain_credit),
    .axil_awaddr      (8'd0),
    .axil_awvalid     (1'b0),
    .axil_awready     (axil_awready),
    .axil_wdata       (32'd0),
    .axil_wstrb       (4'd0),
    .axil_wvalid      (1'b0),
    .axil_wready      (axil_wready),
    .axil_bresp       (axil_bresp),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (1'b1),
    .axil_araddr      (8'd0),
    .axil_arvalid     (1'b0),
    .axil_arready     (axil_arready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (1'b1),
    .axil_irq         (axil_irq)
  );

  // control outputs of each domain
  logic [5:0] core_control;
  logic [9:0] axi_control;
  assign core_control = {vec_in_tready, vec_out_tvalid, vec_out_tlast, arr_feed_valid, arr_feed_last, arr_drain_credit};
  assign axi_control = {axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp,
                        axil_irq};

  localparam string CORE_NAMES [6] = '{"vec_in_tready", "vec_out_tvalid", "vec_out_tlast", "arr_feed_valid",
                                       "arr_feed_last", "arr_drain_credit"};
  localparam string AXI_NAMES [10] = '{"axil_awready", "axil_wready", "axil_bvalid", "axil_bresp[1]",
                                       "axil_bresp[0]", "axil_arready", "axil_rvalid", "axil_rresp[1]",
                                       "axil_rresp[0]", "axil_irq"};

  // a domain is watched from its first rising edge after its reset input rises, to the end of the run
  bit  core_watch;
  bit  axi_watch;
  int  core_samples;
  int  axi_samples;
  int  core_unknown [6];
  int  axi_unknown [10];
  realtime core_first [6];
  realtime axi_first [10];

  always @(posedge core_clk) if (core_rst_n === 1'b1) core_watch <= 1'b1;
  always @(posedge axi_clk) if (axi_rst_n === 1'b1) axi_watch <= 1'b1;

  always @(negedge core_clk) begin
    if (core_watch) begin
      core_samples++;
      foreach (CORE_NAMES[i]) begin
        if ($isunknown(core_control[5 - i])) begin
          if (core_unknown[i]++ == 0) core_first[i] = $realtime;
        end
      end
    end
    if (axi_watch) begin
      axi_samples++;
      foreach (AXI_NAMES[i]) begin
        if ($isunknown(axi_control[9 - i])) begin
          if (axi_unknown[i]++ == 0) axi_first[i] = $realtime;
        end
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic int unknown_bits(logic [1023:0] value);
    int count = 0;
    foreach (value[i]) count += $isunknown(value[i]);
    return count;
  endfunction

  initial begin
    int unknown;

    // both resets from power-up, released apart so that each domain leaves reset on its own
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_cycles(16);
    core_rst_n = 1'b1;
    core_cycles(5);
    axi_rst_n = 1'b1;
    core_cycles(64);

    // each reset alone, asserted and released between edges
    #0.2 core_rst_n = 1'b0;
    core_cycles(8);
    #0.1 core_rst_n = 1'b1;
    core_cycles(32);
    #0.3 axi_rst_n = 1'b0;
    core_cycles(8);
    #0.1 axi_rst_n = 1'b1;
    core_cycles(32);

    // report
    $display("xcheck: %0d core samples, %0d AXI samples", core_samples, axi_samples);
    unknown = 0;
    foreach (CORE_NAMES[i]) begin
      $display("xcheck: %s: %0d unknown samples%s", CORE_NAMES[i], core_unknown[i],
               core_unknown[i] ? $sformatf(", the first at %0.3f ns", core_first[i]) : "");
      unknown += core_unknown[i];
    end
    foreach (AXI_NAMES[i]) begin
      $display("xcheck: %s: %0d unknown samples%s", AXI_NAMES[i], axi_unknown[i],
               axi_unknown[i] ? $sformatf(", the first at %0.3f ns", axi_first[i]) : "");
      unknown += axi_unknown[i];
    end
    $display("xcheck: unknown data bits at the end: vec_out_tdata %0d, vec_out_tkeep %0d, arr_feed_data %0d, axil_rdata %0d, scan_out %0d",
             unknown_bits(vec_out_tdata), unknown_bits(vec_out_tkeep), unknown_bits(arr_feed_data),
             unknown_bits(axil_rdata), unknown_bits(scan_out));
    if (core_samples == 0 || axi_samples == 0) $error("xcheck: a domain was never sampled");
    else if (unknown == 0) $display("xcheck: PASS");
    else $error("xcheck: FAIL, %0d unknown samples", unknown);
    $finish;
  end

endmodule
