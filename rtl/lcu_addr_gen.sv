module lcu_addr_gen (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           load,
  input  lcu_pkg::addr_t base,
  input  lcu_pkg::addr_t lane_stride,
  input  logic           pairs,
  input  lcu_pkg::addr_t slice_stride,
  input  logic [31:0]    count,
  input  lcu_pkg::addr_t stride1,
  input  lcu_pkg::addr_t stride2,
  input  lcu_pkg::addr_t stride3,
  input  lcu_pkg::addr_t stride4,
  input  logic           next,
  output logic           valid,
  output logic [239:0]   addr,
  output logic           first,
  output logic           last
);

  import lcu_pkg::*;

  // loop levels 1 to 4
  logic [3:0] advance_after;
  logic       step;

  assign step = next && valid && !last;

  /* verilator lint_off PINCONNECTEMPTY */
  lcu_loop_count u_loop (
    .clk           (clk),
    .load          (load),
    .count         (count),
    .next          (step),
    .last          (last),
    .advance       (),
    .advance_after (advance_after)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  addr_t stride [4];
  addr_t stride_in [4];
  addr_t increment [2];
  addr_t increment_d;

  assign stride_in[0] = stride1;
  assign stride_in[1] = stride2;
  assign stride_in[2] = stride3;
  assign stride_in[3] = stride4;

  always_ff @(posedge clk) begin
    if (load) begin
      for (int k = 0; k < 4; k++) begin
        stride[k] <= stride_in[k];
      end
    end
  end

  // post-modify step by the stride of the advancing level
  // The increment is registered a step ahead, from the level that the loop
  // counter will advance next, so no lane adder waits for the counter compare.
  // It has a copy for each half of the lanes.
  always_comb begin
    increment_d = '0;
    for (int k = 0; k < 4; k++) begin
      if (advance_after[k]) begin
        increment_d = load ? stride_in[k] : stride[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      increment[g] <= increment_d;
    end
  end

  // start offsets of the lanes, from the fields of the descriptor to load
  // Lane j starts at the base plus lane offset j % 4 and slice offset j / 4.
  // With pairs the lane offsets are 0, 8, the stride and the stride plus 8,
  // so lanes 2k and 2k+1 are the halves of one 16-byte unit. The offsets and
  // their sums take a register stage each, so the fields must be stable for
  // two cycles before the load, which adds the base.
  addr_t lane_offset [4];
  addr_t slice_offset [4];
  addr_t offset_sum [1:3][1:3];
  addr_t lane_start [16];

  assign lane_offset[0] = '0;
  assign slice_offset[0] = '0;

  always_ff @(posedge clk) begin
    lane_offset[1] <= pairs ? addr_t'(8) : lane_stride;
    lane_offset[2] <= pairs ? lane_stride : addr_t'(lane_stride << 1);
    lane_offset[3] <= add_select(lane_stride, pairs ? addr_t'(8) : addr_t'(lane_stride << 1));
    slice_offset[1] <= slice_stride;
    slice_offset[2] <= addr_t'(slice_stride << 1);
    slice_offset[3] <= add_select(slice_stride, addr_t'(slice_stride << 1));
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s < 4; s++) begin
      for (int q = 1; q < 4; q++) begin
        offset_sum[s][q] <= add_select(lane_offset[q], slice_offset[s]);
      end
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_lane_start
    if (j / 4 != 0 && j % 4 != 0) begin : g_both
      assign lane_start[j] = offset_sum[j / 4][j % 4];
    end else begin : g_one
      assign lane_start[j] = lane_offset[j % 4] | slice_offset[j / 4];
    end
  end

  // The start sums are kept as nets of their own, so that synthesis cannot
  // share them with the step adders and put the load select before an adder.
  (* keep *) logic [15:0][ADDR_W-1:0] start;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      start[j] = add_select(base, lane_start[j]);
    end
  end

  // level 0, the 16 lanes of the beat
  // Each lane adds the same increment as the base, so no lane waits for a
  // new base before its own adder.
  addr_t lane [16];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      if (load) begin
        lane[j] <= start[j];
      end else if (step) begin
        lane[j] <= add_select(lane[j], increment[j / 8]);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      addr[ADDR_W*j +: ADDR_W] = lane[j];
    end
  end

  // beat flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (load) begin
      valid <= 1'b1;
    end else if (next && last) begin
      valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      first <= 1'b1;
    end else if (step) begin
      first <= 1'b0;
    end
  end

endmodule
