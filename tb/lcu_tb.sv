`timescale 1ns/1ps

module lcu_tb;

  import lcu_tb_pkg::*;

  // design ports
  logic          core_clk;
  logic          axi_clk;
  logic          core_rst_n;
  logic          axi_rst_n;
  logic          scan_mode;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;
  logic [1023:0] vec_in_tdata;
  logic [127:0]  vec_in_tkeep;
  logic          vec_in_tlast;
  logic          vec_in_tvalid;
  logic          vec_in_tready;
  logic [1023:0] vec_out_tdata;
  logic [127:0]  vec_out_tkeep;
  logic          vec_out_tlast;
  logic          vec_out_tvalid;
  logic          vec_out_tready;
  logic [1023:0] arr_feed_data;
  logic          arr_feed_valid;
  logic          arr_feed_last;
  logic          arr_feed_credit;
  logic [1023:0] arr_drain_data;
  logic          arr_drain_valid;
  logic          arr_drain_credit;
  logic [7:0]    axil_awaddr;
  logic          axil_awvalid;
  logic          axil_awready;
  logic [31:0]   axil_wdata;
  logic [3:0]    axil_wstrb;
  logic          axil_wvalid;
  logic          axil_wready;
  logic [1:0]    axil_bresp;
  logic          axil_bvalid;
  logic          axil_bready;
  logic [7:0]    axil_araddr;
  logic          axil_arvalid;
  logic          axil_arready;
  logic [31:0]   axil_rdata;
  logic [1:0]    axil_rresp;
  logic          axil_rvalid;
  logic          axil_rready;
  logic          axil_irq;

  lcu dut (
    .core_clk         (core_clk),
    .axi_clk          (axi_clk),
    .core_rst_n       (core_rst_n),
    .axi_rst_n        (axi_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .vec_in_tdata     (vec_in_tdata),
    .vec_in_tkeep     (vec_in_tkeep),
    .vec_in_tlast     (vec_in_tlast),
    .vec_in_tvalid    (vec_in_tvalid),
    .vec_in_tready    (vec_in_tready),
    .vec_out_tdata    (vec_out_tdata),
    .vec_out_tkeep    (vec_out_tkeep),
    .vec_out_tlast    (vec_out_tlast),
    .vec_out_tvalid   (vec_out_tvalid),
    .vec_out_tready   (vec_out_tready),
    .arr_feed_data    (arr_feed_data),
    .arr_feed_valid   (arr_feed_valid),
    .arr_feed_last    (arr_feed_last),
    .arr_feed_credit  (arr_feed_credit),
    .arr_drain_data   (arr_drain_data),
    .arr_drain_valid  (arr_drain_valid),
    .arr_drain_credit (arr_drain_credit),
    .axil_awaddr      (axil_awaddr),
    .axil_awvalid     (axil_awvalid),
    .axil_awready     (axil_awready),
    .axil_wdata       (axil_wdata),
    .axil_wstrb       (axil_wstrb),
    .axil_wvalid      (axil_wvalid),
    .axil_wready      (axil_wready),
    .axil_bresp       (axil_bresp),
    .axil_bvalid      (axil_bvalid),
    .axil_bready      (axil_bready),
    .axil_araddr      (axil_araddr),
    .axil_arvalid     (axil_arvalid),
    .axil_arready     (axil_arready),
    .axil_rdata       (axil_rdata),
    .axil_rresp       (axil_rresp),
    .axil_rvalid      (axil_rvalid),
    .axil_rready      (axil_rready),
    .axil_irq         (axil_irq)
  );

  // clocks: axi_clk rises on every second rising edge of core_clk
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // run control
  string test_name;
  int unsigned seed;
  int errors;
  longint cycle;
  longint watchdog_cycles;
  bit started;

  task automatic fail(string message);
    errors++;
    $display("[%0.3f ns, cycle %0d] %s: %s", $realtime, cycle, test_name, message);
    $display("BENCH FAIL");
    $error("%s", message);
    if (errors >= 10) begin
      $finish;
    end
  endtask

  function automatic void note(string message);
    $display("[%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  // xorshift generator seeded from +seed, independent of the simulator's own random state
  logic [31:0] rng_state;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic bit chance(int per_mille);
    return (rand32() % 1000) < per_mille;
  endfunction

  function automatic int below(int limit);
    return int'(rand32() % limit);
  endfunction

  function automatic logic [1023:0] random_beat();
    logic [1023:0] beat;
    for (int i = 0; i < 32; i++) begin
      beat[32*i +: 32] = rand32();
    end
    return beat;
  endfunction

  function automatic logic [127:0] random_keep();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  // reference model of the tile buffer
  logic [7:0]    model_mem [2][HALF_BYTES];
  bit            model_written [HALF_BYTES];
  int            model_half;
  logic [14:0]   gen_base [MAX_BEATS];
  logic [1023:0] stage_data [MAX_BEATS];
  logic [127:0]  stage_keep [MAX_BEATS];
  logic          stage_last [MAX_BEATS];
  out_beat_t     stage_out [MAX_BEATS];
  int            stage_out_count;

  task automatic model_bases(input generator_t g, output int count);
    int n1;
    int n2;
    int n3;
    int n4;
    int c1;
    int c2;
    int c3;
    int c4;
    logic [14:0] base;
    count = beats_of(g);
    if (count > MAX_BEATS) begin
      fail($sformatf("bench limit: a generator of %0d beats", count));
      count = MAX_BEATS;
    end
    n1 = int'(g.count[7:0]);
    n2 = int'(g.count[15:8]);
    n3 = int'(g.count[23:16]);
    n4 = int'(g.count[31:24]);
    c1 = 0;
    c2 = 0;
    c3 = 0;
    c4 = 0;
    base = g.base;
    for (int i = 0; i < count; i++) begin
      gen_base[i] = base;
      if (c1 < n1) begin
        c1++;
        base = base + g.stride1;
      end else begin
        c1 = 0;
        if (c2 < n2) begin
          c2++;
          base = base + g.stride2;
        end else begin
          c2 = 0;
          if (c3 < n3) begin
            c3++;
            base = base + g.stride3;
          end else begin
            c3 = 0;
            if (c4 < n4) begin
              c4++;
              base = base + g.stride4;
            end else begin
              c4 = 0;
            end
          end
        end
      end
    end
  endtask

  // released beat r of transpose group `group`, from the staged input beats
  task automatic release_beat(input descriptor_t d, input int group, input int r,
                              output logic [1023:0] data, output logic [127:0] mask);
    int first;
    int element;
    int channels;
    data = '0;
    mask = '0;
    first = group * int'(d.group);
    for (int j = 0; j < 16; j++) begin
      if (d.elem16) begin
        element = 16 * (j / 4) + 4 * r + j % 4;
        channels = d.group > 4 ? 4 : int'(d.group);
        for (int c = 0; c < channels; c++) begin
          data[64*j + 16*c +: 16] = stage_data[first + c][16*element +: 16];
          mask[8*j + 2*c +: 2] = 2'b11;
        end
      end else begin
        element = 32 * (j / 4) + 4 * r + j % 4;
        channels = d.group > 8 ? 8 : int'(d.group);
        for (int c = 0; c < channels; c++) begin
          data[64*j + 8*c +: 8] = stage_data[first + c][8*element +: 8];
          mask[8*j + c] = 1'b1;
        end
      end
    end
  endtask

  // released beat of a pixel transpose
  task automatic release_pixel_beat(input descriptor_t d, input int group, input int r, output logic [1023:0] data);
    int channels;
    int element_bytes;
    int pairs;
    int per_window;
    int window;
    int pair;
    int position;
    int element;
    int channel_byte;
    data = '0;
    channels = channels_of(d);
    element_bytes = d.elem16 ? 2 * channels : channels;
    pairs = d.elem16 ? 8 : 16;
    per_window = pairs / 4;
    window = r / per_window;
    for (int j = 0; j < 16; j++) begin
      pair = pairs * (j / 4) + 4 * (r % per_window) + j % 4;
      for (int k = 0; k < 8; k++) begin
        position = 8 * window + k;
        element = 2 * pair + position / element_bytes;
        channel_byte = position % element_bytes;
        if (d.elem16) begin
          data[64*j + 8*k +: 8] = stage_data[group * channels + channel_byte / 2][16*element + 8*(channel_byte % 2) +: 8];
        end else begin
          data[64*j + 8*k +: 8] = stage_data[group * channels + channel_byte][8*element +: 8];
        end
      end
    end
  endtask

  // gather beats before the turn
  logic [1023:0] gather_data [MAX_BEATS];
  logic [127:0]  gather_defined [MAX_BEATS];

  // output beat of one channel
  task automatic turn_output_beat(input descriptor_t d, input int first, input int channel, output out_beat_t beat);
    int window;
    int index;
    int block;
    int gather;
    window = gather_window(d);
    index = channel % window;
    first = first + window * (channel / window);
    for (int x = 0; x < (d.elem16 ? 64 : 128); x++) begin
      if (d.elem16) begin
        block = 4 * (x / 16) + (x % 16) / 4;
        gather = first + x % 4;
        beat.data[16*x +: 16] = gather_data[gather][64*block + 16*index +: 16];
        beat.defined[2*x +: 2] = gather_defined[gather][8*block + 2*index +: 2];
      end else begin
        block = 4 * (x / 32) + (x % 32) / 8;
        gather = first + x % 8;
        beat.data[8*x +: 8] = gather_data[gather][64*block + 8*index +: 8];
        beat.defined[x] = gather_defined[gather][8*block + index];
      end
    end
  endtask

  task automatic model_convert(input descriptor_t d, input int id);
    int writes;
    int reads;
    int outputs;
    int inputs;
    int per_group;
    logic [1023:0] data;
    logic [127:0] mask;
    logic [14:0] start;
    logic [14:0] address;
    out_beat_t beat;
    inputs = input_beats_of(d);
    per_group = released_per_group(d);
    for (int a = 0; a < HALF_BYTES; a++) begin
      model_written[a] = 1'b0;
    end

    model_bases(d.write, writes);
    for (int i = 0; i < writes; i++) begin
      if (pixel_mode(d)) begin
        release_pixel_beat(d, i / per_group, i % per_group, data);
        mask = '1;
      end else if (d.transpose) begin
        release_beat(d, i / per_group, i % per_group, data, mask);
      end else begin
        data = stage_data[i];
        mask = (i == inputs - 1 && !d.drain) ? stage_keep[i] : '1;
      end
      for (int j = 0; j < 16; j++) begin
        start = block_address(gen_base[i], d.write, j);
        for (int k = 0; k < 8; k++) begin
          if (mask[8*j + k]) begin
            address = start + 15'(k);
            model_mem[model_half][address] = data[64*j + 8*k +: 8];
            model_written[address] = 1'b1;
          end
        end
      end
    end

    model_bases(d.read, reads);
    for (int i = 0; i < reads; i++) begin
      beat = '0;
      for (int j = 0; j < 16; j++) begin
        start = block_address(gen_base[i], d.read, j);
        for (int k = 0; k < 8; k++) begin
          address = start + 15'(k);
          if (model_written[address]) begin
            beat.data[64*j + 8*k +: 8] = model_mem[model_half][address];
            beat.defined[8*j + k] = 1'b1;
          end
        end
      end
      gather_data[i] = beat.data;
      gather_defined[i] = beat.defined;
    end
    outputs = reads;
    if (d.rd_transpose) begin
      if (reads % gathers_per_chunk(d) != 0) begin
        fail($sformatf("bench error: %0d gather beats are not whole chunks of %0d", reads, gathers_per_chunk(d)));
      end
      outputs = output_beats_of(d);
    end
    for (int i = 0; i < outputs; i++) begin
      beat = '0;
      if (d.rd_transpose) begin
        turn_output_beat(d, gathers_per_chunk(d) * (i / channels_of(d)), i % channels_of(d), beat);
      end else begin
        beat.data = gather_data[i];
        beat.defined = gather_defined[i];
      end
      beat.id = 16'(id);
      beat.index = 16'(i);
      beat.last = i == outputs - 1;
      beat.keep = '1;
      if (beat.last && d.last_bytes != 0) begin
        beat.keep = (128'd1 << d.last_bytes) - 128'd1;
      end
      stage_out[i] = beat;
    end
    stage_out_count = outputs;
    model_half = model_half ^ 1;
  endtask

  // bench check that a descriptor is free of bank conflicts on both sides, and with
  // routed set, that the switch levels route every slice of every beat as well
  task automatic require_conflict_free_body(input descriptor_t d, input bit routed);
    int count;
    logic [15:0] used;
    logic [14:0] start;
    logic [3:0] bank [16];
    logic [1:0] dest [4];
    for (int side = 0; side < 2; side++) begin
      generator_t g;
      g = side == 0 ? d.write : d.read;
      model_bases(g, count);
      for (int i = 0; i < count; i++) begin
        used = '0;
        for (int j = 0; j < 16; j++) begin
          start = block_address(gen_base[i], g, j);
          if (start[2:0] != 3'd0) begin
            fail($sformatf("bench error: side %0d beat %0d block %0d of a conflict-free descriptor is not aligned", side, i, j));
            return;
          end
          bank[j] = bank_of(start[14:3], d.skew_row, d.skew_low);
          used[bank[j]] = 1'b1;
        end
        if (used != 16'hFFFF) begin
          fail($sformatf("bench error: side %0d beat %0d of a conflict-free descriptor has a bank conflict", side, i));
          return;
        end
        // writes route the lanes of a slice to bank lanes, reads the banks of a slice to output lanes
        for (int s = 0; s < 4 && routed; s++) begin
          for (int j = 0; j < 16; j++) begin
            if (side == 0 && j / 4 == s) begin
              dest[j % 4] = bank[j][1:0];
            end
            if (side == 1 && bank[j][3:2] == 2'(s)) begin
              dest[bank[j][1:0]] = 2'(j % 4);
            end
          end
          if (!switch_routable(dest)) begin
            fail($sformatf("bench error: side %0d beat %0d of a one-pass descriptor cannot be routed in slice %0d", side, i, s));
            return;
          end
        end
      end
    end
  endtask

  // traffic state
  in_beat_t  vin_q[$];
  in_beat_t  din_q[$];
  out_beat_t feed_expect[$];
  out_beat_t vout_expect[$];
  longint    credit_cycles[$];
  int        credits_out;
  int        drain_grants;
  longint    grant_cycles[$];
  int        drain_delay;
  bit        vin_hold;
  bit        drain_beat_pending;
  in_beat_t  drain_sent;
  bit        vout_hold;
  logic [1023:0] vout_held_data;
  logic [127:0]  vout_held_keep;
  logic          vout_held_last;

  int vin_rate;
  int drain_rate;
  int credit_rate;
  int ready_rate;
  int ready_stall_left;
  bit credit_script;
  bit vin_junk;
  bit drain_junk;
  bit outputs_unchecked;
  bit latency_measure;
  int latency_max;
  int latency_samples;

  int core_release_edges;
  int core_reset_edges;
  int axi_release_edges;
  int axi_reset_edges;

  // descriptors in program order
  int     next_id;
  int     input_owner;
  int     done_expected;
  bit     desc_drain [MAX_DESCRIPTORS];
  bit     desc_live [MAX_DESCRIPTORS];
  int     desc_in_beats [MAX_DESCRIPTORS];
  int     desc_in_left [MAX_DESCRIPTORS];
  int     desc_out_left [MAX_DESCRIPTORS];
  longint desc_first_in [MAX_DESCRIPTORS];
  longint desc_last_in [MAX_DESCRIPTORS];
  bit     desc_write_turn [MAX_DESCRIPTORS];
  bit     desc_read_turn [MAX_DESCRIPTORS];
  int     desc_out_beats [MAX_DESCRIPTORS];
  longint desc_first_out [MAX_DESCRIPTORS];
  longint desc_last_out [MAX_DESCRIPTORS];

  // feed latency of each beat
  int     latency_id;
  int     beat_latency [MAX_BEATS];
  int     last_latency;

  // scan_mode bypasses the reset synchronizers, so the logic is live from the release
  function automatic bit core_live();
    return core_rst_n === 1'b1 && (core_release_edges >= 2 || scan_mode === 1'b1);
  endfunction

  // A write-side turn may start its input only once the emits of every read-side turn before
  // it have left R7. Feed beats leave R7 for the pins, drain beats for an output queue of 10.
  task automatic check_turn_free(input int id);
    for (int earlier = 0; earlier < id; earlier++) begin
      if (desc_live[earlier] && desc_read_turn[earlier] && desc_out_left[earlier] > (desc_drain[earlier] ? 10 : 0)) begin
        fail($sformatf("descriptor %0d took input for the corner turn while read-side descriptor %0d had %0d output beats left",
                       id, earlier, desc_out_left[earlier]));
      end
    end
  endtask

  task automatic accept_input(input in_beat_t beat);
    int id;
    id = int'(beat.id);
    if (desc_in_left[id] == desc_in_beats[id]) begin
      desc_first_in[id] = cycle;
      if (input_owner >= 0 && desc_live[input_owner] && desc_drain[input_owner] != desc_drain[id]
          && desc_out_left[input_owner] > 0) begin
        fail($sformatf("descriptor %0d took input while descriptor %0d of the other direction had %0d output beats left",
                       id, input_owner, desc_out_left[input_owner]));
      end
      input_owner = id;
      if (desc_write_turn[id]) begin
        check_turn_free(id);
      end
    end
    desc_in_left[id]--;
    desc_last_in[id] = cycle;
  endtask

  task automatic check_output(input string port, input out_beat_t expected, input logic [1023:0] data,
                              input logic [127:0] keep, input logic last, input bit has_keep);
    logic [127:0] compared;
    int id;
    id = int'(expected.id);
    if (!outputs_unchecked) begin
      compared = expected.defined & (has_keep ? expected.keep : '1);
      if (((data ^ expected.data) & byte_mask(compared)) !== '0) begin
        for (int b = 0; b < 128; b++) begin
          if (compared[b] && data[8*b +: 8] !== expected.data[8*b +: 8]) begin
            fail($sformatf("%s descriptor %0d beat %0d byte %0d: expected %02h, got %02h",
                           port, id, expected.index, b, expected.data[8*b +: 8], data[8*b +: 8]));
            break;
          end
        end
      end
      if (has_keep && keep !== expected.keep) begin
        fail($sformatf("%s descriptor %0d beat %0d: TKEEP expected %032h, got %032h",
                       port, id, expected.index, expected.keep, keep));
      end
      if (last !== expected.last) begin
        fail($sformatf("%s descriptor %0d beat %0d: last expected %0b, got %0b",
                       port, id, expected.index, expected.last, last));
      end
    end
    if (desc_out_left[id] == desc_out_beats[id]) begin
      desc_first_out[id] = cycle;
    end
    desc_last_out[id] = cycle;
    desc_out_left[id]--;
    if (desc_out_left[id] == 0 && desc_live[id]) begin
      done_expected++;
    end
  endtask

  // port monitor, sampling at the rising edge
  always @(posedge core_clk) begin
    bit live;
    bit first_reset_edge;
    out_beat_t expected;
    longint credited;
    cycle++;
    live = core_live();
    first_reset_edge = core_rst_n === 1'b0 && core_reset_edges == 0;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      $finish;
    end

    if (!live) begin
      if (!first_reset_edge) begin
        if (vec_in_tready !== 1'b0) begin
          fail($sformatf("vec_in_tready is %b while the core domain is in reset", vec_in_tready));
        end
        if (arr_drain_credit !== 1'b0) begin
          fail($sformatf("arr_drain_credit is %b while the core domain is in reset", arr_drain_credit));
        end
        if (started && vec_out_tvalid !== 1'b0) begin
          fail($sformatf("vec_out_tvalid is %b while the core domain is in reset", vec_out_tvalid));
        end
        if (started && arr_feed_valid !== 1'b0) begin
          fail($sformatf("arr_feed_valid is %b while the core domain is in reset", arr_feed_valid));
        end
      end
      vout_hold = 1'b0;
      drain_beat_pending = 1'b0;
    end else begin
      // feed beats against credits
      if (arr_feed_valid === 1'b1) begin
        if (credits_out == 0) begin
          fail("arr_feed_valid without a feed credit outstanding");
        end else begin
          credits_out--;
          credited = credit_cycles.pop_front();
          last_latency = int'(cycle - credited);
          if (latency_measure) begin
            latency_samples++;
            if (cycle - credited > latency_max) begin
              latency_max = int'(cycle - credited);
            end
          end
        end
        if (feed_expect.size() == 0) begin
          fail("arr_feed beat with no beat expected");
        end else begin
          expected = feed_expect.pop_front();
          if (int'(expected.id) == latency_id) begin
            beat_latency[expected.index] = last_latency;
          end
          check_output("arr_feed", expected, arr_feed_data, '1, arr_feed_last, 1'b0);
        end
      end else if (arr_feed_valid !== 1'b0) begin
        fail($sformatf("arr_feed_valid is %b", arr_feed_valid));
      end
      if (arr_feed_credit === 1'b1) begin
        credits_out++;
        credit_cycles.push_back(cycle);
      end

      // vector output, held while not ready
      if (vout_hold) begin
        if (vec_out_tvalid !== 1'b1) begin
          fail("vec_out_tvalid dropped without a transfer");
        end else if (vec_out_tdata !== vout_held_data || vec_out_tkeep !== vout_held_keep
                     || vec_out_tlast !== vout_held_last) begin
          fail("vec_out TDATA, TKEEP or TLAST changed while TVALID=1 and TREADY=0");
        end
      end
      if (vec_out_tvalid === 1'b1 && vec_out_tready === 1'b1) begin
        if (vout_expect.size() == 0) begin
          fail("vec_out beat with no beat expected");
        end else begin
          expected = vout_expect.pop_front();
          check_output("vec_out", expected, vec_out_tdata, vec_out_tkeep, vec_out_tlast, 1'b1);
        end
      end else if (vec_out_tvalid !== 1'b0 && vec_out_tvalid !== 1'b1) begin
        fail($sformatf("vec_out_tvalid is %b", vec_out_tvalid));
      end
      vout_hold = vec_out_tvalid === 1'b1 && vec_out_tready !== 1'b1;
      vout_held_data = vec_out_tdata;
      vout_held_keep = vec_out_tkeep;
      vout_held_last = vec_out_tlast;

      // vector input
      if (vec_in_tready !== 1'b0 && vec_in_tready !== 1'b1) begin
        fail($sformatf("vec_in_tready is %b", vec_in_tready));
      end
      if (vec_in_tvalid === 1'b1 && vec_in_tready === 1'b1) begin
        if (vin_junk || vin_q.size() == 0) begin
          fail("bench error: vec_in transfer with no beat queued");
        end else begin
          accept_input(vin_q.pop_front());
        end
        vin_hold = 1'b0;
      end

      // drain input against grants
      if (drain_beat_pending) begin
        accept_input(drain_sent);
        drain_beat_pending = 1'b0;
      end
      if (arr_drain_credit === 1'b1) begin
        drain_grants++;
        grant_cycles.push_back(cycle);
        if (drain_grants > din_q.size()) begin
          fail("arr_drain_credit granted a beat beyond the drain input of the queued descriptors");
        end
      end else if (arr_drain_credit !== 1'b0) begin
        fail($sformatf("arr_drain_credit is %b", arr_drain_credit));
      end
    end

    if (core_rst_n === 1'b0) begin
      core_reset_edges++;
    end else if (core_release_edges < 2) begin
      core_release_edges++;
    end
  end

  // stimulus, driven at the falling edge
  always @(negedge core_clk) begin
    if (vin_junk) begin
      vec_in_tvalid = 1'b1;
      vec_in_tdata = random_beat();
      vec_in_tlast = 1'b1;
      vin_hold = 1'b0;
    end else if (!vin_hold) begin
      if (vin_q.size() > 0 && chance(vin_rate)) begin
        vec_in_tdata = vin_q[0].data;
        vec_in_tkeep = vin_q[0].keep;
        vec_in_tlast = vin_q[0].last;
        vec_in_tvalid = 1'b1;
        vin_hold = 1'b1;
      end else begin
        vec_in_tvalid = 1'b0;
        vec_in_tlast = 1'b0;
        vec_in_tdata = {32{32'hD15C_A4D0}};
      end
    end

    arr_drain_valid = 1'b0;
    if (drain_junk) begin
      arr_drain_valid = 1'b1;
      arr_drain_data = random_beat();
    end else if (drain_grants > 0 && din_q.size() > 0 && chance(drain_rate)
                 && cycle + 1 >= grant_cycles[0] + drain_delay) begin
      // a beat driven here is seen at the next edge, drain_delay cycles after its grant or later
      drain_sent = din_q.pop_front();
      drain_grants--;
      void'(grant_cycles.pop_front());
      arr_drain_data = drain_sent.data;
      arr_drain_valid = 1'b1;
      drain_beat_pending = 1'b1;
    end

    if (!credit_script) begin
      arr_feed_credit = 1'b0;
      if (core_live() && credits_out < 32 && credits_out < feed_expect.size() && chance(credit_rate)) begin
        arr_feed_credit = 1'b1;
      end
    end

    if (ready_stall_left > 0) begin
      ready_stall_left--;
      vec_out_tready = 1'b0;
    end else begin
      vec_out_tready = chance(ready_rate);
    end
  end

  // AXI side checks in reset
  always @(posedge axi_clk) begin
    bit live;
    bit first_reset_edge;
    live = axi_rst_n === 1'b1 && (axi_release_edges >= 2 || scan_mode === 1'b1);
    first_reset_edge = axi_rst_n === 1'b0 && axi_reset_edges == 0;
    if (!live && !first_reset_edge) begin
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0) begin
        fail($sformatf("AXI ready (aw %b, w %b, ar %b) while the AXI domain is in reset",
                       axil_awready, axil_wready, axil_arready));
      end
      if (started && (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0)) begin
        fail($sformatf("AXI response (b %b, r %b) while the AXI domain is in reset", axil_bvalid, axil_rvalid));
      end
    end
    if (live && started && axil_irq !== 1'b0 && axil_irq !== 1'b1) begin
      fail($sformatf("axil_irq is %b", axil_irq));
    end
    if (axi_rst_n === 1'b0) begin
      axi_reset_edges++;
    end else if (axi_release_edges < 2) begin
      axi_release_edges++;
    end
  end

  // AXI4-Lite master, driving in the first half of the AXI cycle
  task automatic axi_drive_point();
    @(negedge core_clk);
    while (axi_clk !== 1'b1) begin
      @(negedge core_clk);
    end
  endtask

  task automatic axil_write_body(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    response = 2'bxx;
    axi_drive_point();
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (axil_awvalid && axil_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (axil_wvalid && axil_wready === 1'b1) begin
        data_done = 1'b1;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("AXI write to %02h not accepted", address));
        break;
      end
      axi_drive_point();
      if (address_done) begin
        axil_awvalid = 1'b0;
      end
      if (data_done) begin
        axil_wvalid = 1'b0;
      end
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    waited = 0;
    while (waited <= 200) begin
      @(posedge axi_clk);
      if (axil_bvalid === 1'b1) begin
        response = axil_bresp;
        break;
      end
      waited++;
    end
    if (waited > 200) begin
      fail($sformatf("AXI write to %02h got no response", address));
    end
    axi_drive_point();
    axil_bready = 1'b0;
  endtask

  task automatic axil_read_body(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    data = 'x;
    response = 2'bxx;
    axi_drive_point();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    while (waited <= 200) begin
      @(posedge axi_clk);
      if (axil_arready === 1'b1) begin
        break;
      end
      waited++;
    end
    if (waited > 200) begin
      fail($sformatf("AXI read of %02h not accepted", address));
    end
    axi_drive_point();
    axil_arvalid = 1'b0;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (axil_rvalid !== 1'b1 && waited <= 200);
    if (axil_rvalid !== 1'b1) begin
      fail($sformatf("AXI read of %02h got no data", address));
    end
    data = axil_rdata;
    response = axil_rresp;
    axi_drive_point();
    axil_rready = 1'b0;
  endtask

  // a write with its address and data apart, and its response held off
  // A positive lag sends the address that many AXI cycles ahead of the data, a
  // negative one the data ahead of the address.
  task automatic axil_write_apart(input logic [7:0] address, input logic [31:0] data, input int lag,
                                  input int hold, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int edges;
    address_done = 1'b0;
    data_done = 1'b0;
    edges = 0;
    response = 2'bxx;
    axi_drive_point();
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = lag >= 0;
    axil_wvalid = lag <= 0;
    axil_bready = 1'b0;
    while (!(address_done && data_done) && edges < 200) begin
      @(posedge axi_clk);
      if (axil_awvalid && axil_awready === 1'b1) begin
        address_done = 1'b1;
      end
      if (axil_wvalid && axil_wready === 1'b1) begin
        data_done = 1'b1;
      end
      if (axil_bvalid !== 1'b0) begin
        fail($sformatf("write to %02h answered before its address and data were both taken", address));
      end
      edges++;
      axi_drive_point();
      if (address_done) begin
        axil_awvalid = 1'b0;
      end
      if (data_done) begin
        axil_wvalid = 1'b0;
      end
      if (edges == lag) begin
        axil_wvalid = 1'b1;
      end
      if (edges == -lag) begin
        axil_awvalid = 1'b1;
      end
    end
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    if (!(address_done && data_done)) begin
      fail($sformatf("write to %02h with lag %0d not accepted", address, lag));
      return;
    end

    edges = 0;
    do begin
      @(posedge axi_clk);
      edges++;
    end while (axil_bvalid !== 1'b1 && edges < 200);
    if (axil_bvalid !== 1'b1) begin
      fail($sformatf("write to %02h with lag %0d got no response", address, lag));
      return;
    end
    response = axil_bresp;
    repeat (hold) begin
      @(posedge axi_clk);
      if (axil_bvalid !== 1'b1 || axil_bresp !== response) begin
        fail($sformatf("write response to %02h dropped or changed with BREADY at 0", address));
      end
    end
    axi_drive_point();
    axil_bready = 1'b1;
    @(posedge axi_clk);
    axi_drive_point();
    axil_bready = 1'b0;
  endtask

  // a read whose data is held off for hold AXI cycles
  task automatic axil_read_held(input logic [7:0] address, input int hold, output logic [31:0] data);
    int edges;
    data = 'x;
    edges = 0;
    axi_drive_point();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b0;
    do begin
      @(posedge axi_clk);
      edges++;
    end while (axil_arready !== 1'b1 && edges < 200);
    axi_drive_point();
    axil_arvalid = 1'b0;
    edges = 0;
    do begin
      @(posedge axi_clk);
      edges++;
    end while (axil_rvalid !== 1'b1 && edges < 200);
    if (axil_rvalid !== 1'b1) begin
      fail($sformatf("held read of %02h got no data", address));
      return;
    end
    data = axil_rdata;
    if (axil_rresp !== RESP_OKAY) begin
      fail($sformatf("held read of %02h: response %b, expected OKAY", address, axil_rresp));
    end
    repeat (hold) begin
      @(posedge axi_clk);
      if (axil_rvalid !== 1'b1 || axil_rdata !== data) begin
        fail($sformatf("read data of %02h dropped or changed with RREADY at 0", address));
      end
    end
    axi_drive_point();
    axil_rready = 1'b1;
    @(posedge axi_clk);
    axi_drive_point();
    axil_rready = 1'b0;
  endtask

  // each service below runs its body in one process, so that the simulator compiles the body once
  // instead of once for every call site.
  bit          axi_request;
  bit          axi_request_write;
  logic [7:0]  axi_request_address;
  logic [31:0] axi_request_data;
  logic [3:0]  axi_request_strobe;
  logic [1:0]  axi_request_response;

  initial begin
    axi_request = 1'b0;
    forever begin
      wait (axi_request);
      if (axi_request_write) begin
        axil_write_body(axi_request_address, axi_request_data, axi_request_strobe, axi_request_response);
      end else begin
        axil_read_body(axi_request_address, axi_request_data, axi_request_response);
      end
      axi_request = 1'b0;
    end
  end

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    axi_request_write = 1'b1;
    axi_request_address = address;
    axi_request_data = data;
    axi_request_strobe = strobe;
    axi_request = 1'b1;
    wait (!axi_request);
    response = axi_request_response;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_request_write = 1'b0;
    axi_request_address = address;
    axi_request = 1'b1;
    wait (!axi_request);
    data = axi_request_data;
    response = axi_request_response;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, 4'hF, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("write of %08h to %02h: response %b, expected OKAY", data, address, response));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("read of %02h: response %b, expected OKAY", address, response));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
    end
  endtask

  // descriptor staging and push
  logic [31:0] shadow [19];
  bit          shadow_valid;

  task automatic write_staging_body(input descriptor_t d);
    logic [31:0] value;
    logic [7:0] offset;
    for (int i = 0; i < 19; i++) begin
      offset = staging_offset(i);
      value = register_of(d, offset);
      if (!shadow_valid || shadow[i] !== value) begin
        write_register(offset, value);
        shadow[i] = value;
      end
    end
    shadow_valid = 1'b1;
  endtask

  task automatic wait_queue_room();
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      read_register(REG_STATUS, status);
      waited++;
    end while (status[1] === 1'b1 && waited < 2000);
    if (waited >= 2000) begin
      fail("descriptor queue stayed full");
    end
  endtask

  // model the staged input and queue its beats and the expected output
  task automatic prepare_body(input descriptor_t d, output int id);
    int inputs;
    in_beat_t beat;
    id = next_id;
    next_id++;
    inputs = input_beats_of(d);
    desc_drain[id] = d.drain;
    desc_live[id] = 1'b1;
    desc_in_beats[id] = inputs;
    desc_in_left[id] = inputs;
    desc_write_turn[id] = d.transpose;
    desc_read_turn[id] = d.rd_transpose;
    model_convert(d, id);
    desc_out_left[id] = stage_out_count;
    desc_out_beats[id] = stage_out_count;
    for (int i = 0; i < inputs; i++) begin
      beat.data = stage_data[i];
      beat.keep = stage_keep[i];
      beat.last = stage_last[i];
      beat.id = 16'(id);
      beat.index = 16'(i);
      if (d.drain) begin
        din_q.push_back(beat);
      end else begin
        vin_q.push_back(beat);
      end
    end
    for (int i = 0; i < stage_out_count; i++) begin
      if (d.drain) begin
        vout_expect.push_back(stage_out[i]);
      end else begin
        feed_expect.push_back(stage_out[i]);
      end
    end
  endtask

  task automatic push_descriptor(input bit expect_error);
    logic [1:0] response;
    axil_write(REG_PUSH, 32'd1, 4'hF, response);
    if (expect_error && response !== RESP_SLVERR) begin
      fail($sformatf("push answered %b, expected SLVERR", response));
    end
    if (!expect_error && response !== RESP_OKAY) begin
      fail($sformatf("push answered %b, expected OKAY", response));
    end
  endtask

  task automatic fill_inputs_body(input descriptor_t d, input bit keep_noise, input bit partial_last);
    int inputs;
    inputs = input_beats_of(d);
    if (inputs > MAX_BEATS) begin
      fail($sformatf("bench limit: %0d input beats", inputs));
      inputs = MAX_BEATS;
    end
    for (int i = 0; i < inputs; i++) begin
      stage_data[i] = random_beat();
      stage_keep[i] = keep_noise ? random_keep() : '1;
      stage_last[i] = i == inputs - 1;
    end
    if (partial_last && inputs > 0) begin
      stage_keep[inputs - 1] = random_keep();
    end
  endtask

  typedef enum int {
    SERVICE_ISSUE,
    SERVICE_FILL,
    SERVICE_STAGE,
    SERVICE_PREPARE,
    SERVICE_CONFLICT_FREE,
    SERVICE_WAIT_IDLE
  } service_t;

  bit          service_request;
  service_t    service_kind;
  descriptor_t service_descriptor;
  bit          service_keep_noise;
  bit          service_partial_last;
  int          service_value;

  initial begin
    service_request = 1'b0;
    forever begin
      wait (service_request);
      case (service_kind)
        SERVICE_ISSUE: begin
          fill_inputs_body(service_descriptor, service_keep_noise, service_partial_last);
          wait_queue_room();
          write_staging_body(service_descriptor);
          prepare_body(service_descriptor, service_value);
          push_descriptor(1'b0);
        end
        SERVICE_FILL: fill_inputs_body(service_descriptor, service_keep_noise, service_partial_last);
        SERVICE_STAGE: write_staging_body(service_descriptor);
        SERVICE_PREPARE: prepare_body(service_descriptor, service_value);
        SERVICE_CONFLICT_FREE: require_conflict_free_body(service_descriptor, service_value != 0);
        default: wait_idle_body(service_value);
      endcase
      service_request = 1'b0;
    end
  end

  task automatic call_service(input service_t kind, input descriptor_t d);
    service_kind = kind;
    service_descriptor = d;
    service_request = 1'b1;
    wait (!service_request);
  endtask

  // random input data, then stage, model, queue and push
  task automatic issue(input descriptor_t d, input bit keep_noise = 1'b0, input bit partial_last = 1'b0);
    service_keep_noise = keep_noise;
    service_partial_last = partial_last;
    call_service(SERVICE_ISSUE, d);
  endtask

  task automatic fill_inputs(input descriptor_t d, input bit keep_noise, input bit partial_last);
    service_keep_noise = keep_noise;
    service_partial_last = partial_last;
    call_service(SERVICE_FILL, d);
  endtask

  task automatic write_staging(input descriptor_t d);
    call_service(SERVICE_STAGE, d);
  endtask

  task automatic prepare(input descriptor_t d, output int id);
    call_service(SERVICE_PREPARE, d);
    id = service_value;
  endtask

  task automatic require_conflict_free(input descriptor_t d, input bit routed = 1'b0);
    service_value = routed;
    call_service(SERVICE_CONFLICT_FREE, d);
  endtask

  task automatic wait_idle(input int limit = 20000);
    service_value = limit;
    call_service(SERVICE_WAIT_IDLE, service_descriptor);
  endtask

  task automatic drop_descriptor(input int id);
    in_beat_t kept_in[$];
    out_beat_t kept_out[$];
    desc_live[id] = 1'b0;
    if (vin_hold && vin_q.size() > 0 && int'(vin_q[0].id) == id) begin
      vin_hold = 1'b0;
      vec_in_tvalid = 1'b0;
    end
    kept_in = vin_q.find with (int'(item.id) != id);
    vin_q = kept_in;
    kept_in = din_q.find with (int'(item.id) != id);
    din_q = kept_in;
    kept_out = feed_expect.find with (int'(item.id) != id);
    feed_expect = kept_out;
    kept_out = vout_expect.find with (int'(item.id) != id);
    vout_expect = kept_out;
  endtask

  function automatic bit traffic_pending();
    return vin_q.size() > 0 || din_q.size() > 0 || feed_expect.size() > 0 || vout_expect.size() > 0;
  endfunction

  task automatic wait_idle_body(input int limit);
    int waited;
    waited = 0;
    while (traffic_pending() && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (traffic_pending()) begin
      string detail;
      detail = $sformatf("%0d vec_in and %0d drain beats not taken, %0d feed and %0d vec_out beats not sent",
                         vin_q.size(), din_q.size(), feed_expect.size(), vout_expect.size());
      if (vin_q.size() > 0) begin
        detail = {detail, $sformatf("; next vec_in: descriptor %0d beat %0d", vin_q[0].id, vin_q[0].index)};
      end
      if (din_q.size() > 0) begin
        detail = {detail, $sformatf("; next drain: descriptor %0d beat %0d", din_q[0].id, din_q[0].index)};
      end
      if (feed_expect.size() > 0) begin
        detail = {detail, $sformatf("; next feed: descriptor %0d beat %0d", feed_expect[0].id, feed_expect[0].index)};
      end
      if (vout_expect.size() > 0) begin
        detail = {detail, $sformatf("; next vec_out: descriptor %0d beat %0d", vout_expect[0].id, vout_expect[0].index)};
      end
      fail($sformatf("timeout after %0d cycles: %s", limit, detail));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic set_rates(input int input_rate, input int drain_input_rate, input int credits, input int ready);
    vin_rate = input_rate;
    drain_rate = drain_input_rate;
    credit_rate = credits;
    ready_rate = ready;
  endtask

  task automatic check_done_count();
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      read_register(REG_DONE_COUNT, value);
      tries++;
    end while (value[15:0] !== 16'(done_expected) && tries < 20);
    if (value[15:0] !== 16'(done_expected)) begin
      fail($sformatf("DONE_COUNT reads %0d, expected %0d", value[15:0], done_expected));
    end
  endtask

  task automatic flush_core_state();
    for (int id = 0; id < next_id; id++) begin
      if (desc_live[id] && desc_out_left[id] > 0) begin
        desc_live[id] = 1'b0;
      end
    end
    vin_q.delete();
    din_q.delete();
    feed_expect.delete();
    vout_expect.delete();
    credit_cycles.delete();
    credits_out = 0;
    drain_grants = 0;
    grant_cycles.delete();
    vin_hold = 1'b0;
    drain_beat_pending = 1'b0;
    vout_hold = 1'b0;
    input_owner = -1;
    done_expected = 0;
    model_half = 0;
  endtask

  // resets, asserted and released between clock edges
  // wait_for: 1 asserts the reset in a cycle with vec_in_tready at 1, 2 with arr_drain_credit at 1
  task automatic core_reset_begin(input bit junk, input int wait_for);
    int waited;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (waited < 500 && ((wait_for == 1 && vec_in_tready !== 1'b1) || (wait_for == 2 && arr_drain_credit !== 1'b1)));
    if (waited >= 500) begin
      fail("no cycle found in which to check the asynchronous fall of the ready and the credit");
    end
    #(low_ns / 4.0);
    note($sformatf("core reset asserted with vec_in_tready %b, arr_drain_credit %b, %0d drain grants outstanding",
                   vec_in_tready, arr_drain_credit, drain_grants));
    core_rst_n = 1'b0;
    core_reset_edges = 0;
    core_release_edges = 0;
    #0.010;
    if (vec_in_tready !== 1'b0) begin
      fail($sformatf("vec_in_tready is %b 10 ps after core_rst_n fell", vec_in_tready));
    end
    if (arr_drain_credit !== 1'b0) begin
      fail($sformatf("arr_drain_credit is %b 10 ps after core_rst_n fell", arr_drain_credit));
    end
    flush_core_state();
    vin_junk = junk;
    drain_junk = junk;
  endtask

  task automatic core_reset_end(input bit credit_probe);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    vin_junk = 1'b0;
    drain_junk = 1'b0;
    vec_in_tvalid = 1'b0;
    arr_drain_valid = 1'b0;
    if (credit_probe) begin
      // credits seen at the first and second edges are dropped, the third counts
      credit_script = 1'b1;
      arr_feed_credit = 1'b1;
      repeat (3) @(negedge core_clk);
      arr_feed_credit = 1'b0;
      credit_script = 1'b0;
    end
  endtask

  task automatic axi_reset_begin();
    axi_drive_point();
    axi_rst_n = 1'b0;
    axi_reset_edges = 0;
    axi_release_edges = 0;
    #0.010;
    if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0) begin
      fail($sformatf("AXI ready (aw %b, w %b, ar %b) 10 ps after axi_rst_n fell",
                     axil_awready, axil_wready, axil_arready));
    end
    shadow_valid = 1'b0;
    done_expected = 0;
  endtask

  task automatic reset_both();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    core_reset_edges = 0;
    core_release_edges = 0;
    axi_reset_edges = 0;
    axi_release_edges = 0;
    flush_core_state();
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    started = 1'b1;
    for (int i = 0; i < 19; i++) begin
      shadow[i] = '0;
    end
    shadow_valid = 1'b1;
  endtask

  task automatic wait_core_out_of_reset_status();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_register(REG_STATUS, status);
      tries++;
    end while (status[3] !== 1'b0 && tries < 40);
    if (status[3] !== 1'b0) begin
      fail("STATUS.CORE_RESET still 1 long after the core reset ended");
    end
  endtask

  // descriptor shapes

  // whole blocks written in rows of 256 bytes and read as block columns of 16 rows
  function automatic descriptor_t block_columns(logic drain, int beats);
    descriptor_t d;
    d = make_descriptor(drain, contiguous(0, beats), make_generator(0, 256, 1024, 32, 8, beats / 32, 3848));
    d.skew_row = 32'h1008_0402;
    return d;
  endfunction

  // INT8 NCHW to NHWC, 8 channels, chunks of 128 pixels
  function automatic descriptor_t nhwc_int8(logic drain, int chunks);
    descriptor_t d;
    d = make_descriptor(drain, make_generator(0, 8, 256, 8, 32, chunks, 800), contiguous(0, 8 * chunks));
    d.transpose = 1'b1;
    d.group = 4'd8;
    d.skew_row = 32'h0402_0000;
    return d;
  endfunction

  // INT8 NCHW, 32 channels of 128 pixels, to blocks of 16 channels
  function automatic descriptor_t blocked16_int8(logic drain);
    descriptor_t d;
    d = make_descriptor(drain, make_generator(0, 16, 512, 8, 64, 2, -440, 2, 1592), contiguous(0, 32));
    d.transpose = 1'b1;
    d.group = 4'd8;
    d.skew_row = 32'h0800_0004;
    return d;
  endfunction

  // BF16 NCHW to NHWC, 4 channels, chunks of 64 pixels
  function automatic descriptor_t nhwc_bf16(logic drain, int chunks);
    descriptor_t d;
    d = make_descriptor(drain, make_generator(0, 8, 128, 4, 32, chunks, 416), contiguous(0, 4 * chunks));
    d.transpose = 1'b1;
    d.elem16 = 1'b1;
    d.group = 4'd4;
    d.skew_row = 32'h0201_0000;
    return d;
  endfunction

  // INT8 NCHW to NHWC with 20 channels: channels 0 to 15 in two groups of 8
  function automatic descriptor_t nhwc20_low(logic drain, int chunks);
    descriptor_t d;
    d = make_descriptor(drain, make_generator(0, 20, 640, 8, 80, 2, -552, chunks, 1992),
                        make_generator(0, 20, 80, 2, 8, 8 * chunks, 312));
    d.transpose = 1'b1;
    d.group = 4'd8;
    return d;
  endfunction

  // and channels 16 to 19 in a group of 4
  function automatic descriptor_t nhwc20_high(logic drain, int chunks);
    descriptor_t d;
    d = make_descriptor(drain, make_generator(16, 20, 640, 8, 80, chunks, 2000),
                        make_generator(16, 20, 80, 8 * chunks, 320));
    d.transpose = 1'b1;
    d.group = 4'd4;
    return d;
  endfunction

  // NHWC with 32 channels to planes of 8-channel blocks, 256 pixels
  function automatic descriptor_t channel_blocks(logic drain);
    descriptor_t d;
    d = make_descriptor(drain, make_generator(0, 2048, 8, 64, 32), contiguous(0, 64));
    d.skew_row = 32'h2010_0000;
    return d;
  endfunction

  // four blocks in each of four banks per beat
  function automatic descriptor_t four_pass(logic drain, int groups);
    return make_descriptor(drain, make_generator(0, 128, 8, 4, 32, groups, 416), contiguous(0, 4 * groups));
  endfunction

  function automatic descriptor_t misaligned(logic drain, int base, int beats);
    return make_descriptor(drain, contiguous(base, beats), contiguous(0, beats + 1));
  endfunction

  function automatic string direction_name(logic drain);
    return drain ? "drain" : "feed";
  endfunction

  // NHWC of 32 one-byte channels and 128 pixels to 16-channel blocks, blocked side with PAIRS
  function automatic descriptor_t nhwc_to_blocks(logic drain);
    descriptor_t d;
    d = make_descriptor(drain, contiguous(0, 32), make_generator(0, 32, 64, 16, 256, 2, 16 - 120 * 32));
    d.read.pairs = 1'b1;
    d.skew_row = 32'h0001_0000;
    d.skew_low = 6'h08;
    return d;
  endfunction

  // and back
  function automatic descriptor_t blocks_to_nhwc(logic drain);
    descriptor_t d;
    d = make_descriptor(drain, make_generator(0, 32, 64, 16, 256, 2, 16 - 120 * 32), contiguous(0, 32));
    d.write.pairs = 1'b1;
    d.skew_row = 32'h0001_0000;
    d.skew_low = 6'h08;
    return d;
  endfunction

  // a contiguous read whose blocks start base bytes into a block
  function automatic descriptor_t partial_read(logic drain, int base);
    return make_descriptor(drain, contiguous(0, 64), contiguous(base, 64));
  endfunction

  // group transpose of 16 groups, every released beat aligned in 16 distinct banks
  function automatic descriptor_t group_transpose(logic drain, int group);
    descriptor_t d;
    d = make_descriptor(drain, contiguous(0, 128), contiguous(0, 128));
    d.transpose = 1'b1;
    d.group = 4'(group);
    return d;
  endfunction

  // GROUP G of two-byte elements, 16 groups
  function automatic descriptor_t group_transpose_bf16(int group);
    descriptor_t d;
    d = make_descriptor(1'b0, contiguous(0, 64), contiguous(0, 64));
    d.transpose = 1'b1;
    d.elem16 = 1'b1;
    d.group = 4'(group);
    return d;
  endfunction

  // a contiguous read from inside a block under bank masks
  function automatic descriptor_t masked_read(logic drain, int base, logic [31:0] skew_row, logic [5:0] skew_low);
    descriptor_t d;
    d = make_descriptor(drain, contiguous(0, 64 + (base + 127) / 128), contiguous(base, 64));
    d.skew_row = skew_row;
    d.skew_low = skew_low;
    return d;
  endfunction

  // contiguous input to a destination base bytes into a block, read back the same way
  function automatic descriptor_t masked_write(logic drain, int base, logic [31:0] skew_row, logic [5:0] skew_low);
    descriptor_t d;
    d = make_descriptor(drain, contiguous(base, 128), contiguous(base, 128));
    d.skew_row = skew_row;
    d.skew_low = skew_low;
    return d;
  endfunction

  // group transpose of 16 groups whose released beats fill rows 127 down to 0
  function automatic descriptor_t falling_groups(logic drain, int group);
    descriptor_t d;
    d = group_transpose(drain, group);
    d.write = make_generator(127 * 128, 8, 32, 128, -128);
    return d;
  endfunction

  // GROUP 1 with its released beats in column order: 16 beats 1024 bytes apart, then the next row
  function automatic descriptor_t column_groups(logic drain);
    descriptor_t d;
    d = group_transpose(drain, 1);
    d.write = make_generator(0, 8, 32, 16, 1024, 8, 'h4480);
    return d;
  endfunction

  // tile of 256 beats whose halves change hands at full rate
  function automatic descriptor_t plain_tile(logic drain);
    return make_descriptor(drain, contiguous(0, 256), contiguous(0, 256));
  endfunction

  // NCHW to NHWC in groups of GROUP channels, each group stepping step channels on from the one
  // before, over chunks of 128 pixels (64 with ELEM16)
  // With a pixel size that is not a multiple of 8 bytes, the pieces of one block come from
  // neighbouring lanes, from consecutive released beats and from the following groups.
  function automatic descriptor_t nhwc_shared(logic drain, int channels, int group, int step, bit elem16, int chunks,
                                              logic [31:0] skew_row = 32'h0);
    descriptor_t d;
    int element_bytes;
    int pixel_bytes;
    int groups;
    int released;
    int pixels;
    element_bytes = elem16 ? 2 : 1;
    pixel_bytes = element_bytes * channels;
    groups = (channels - group) / step + 1;
    released = elem16 ? 4 : 8;
    pixels = elem16 ? 64 : 128;
    d = make_descriptor(drain,
                        make_generator(0, pixel_bytes, 4 * released * pixel_bytes, released, 4 * pixel_bytes,
                                       groups, element_bytes * step - 4 * (released - 1) * pixel_bytes,
                                       chunks, (pixels - 4 * (released - 1)) * pixel_bytes
                                               - (groups - 1) * element_bytes * step),
                        contiguous(0, (chunks * pixels * pixel_bytes + 127) / 128));
    d.transpose = 1'b1;
    d.elem16 = elem16;
    d.group = 4'(group);
    d.skew_row = skew_row;
    return d;
  endfunction

  // pixel transpose to NHWC
  function automatic descriptor_t nhwc_pixels(logic drain, int channels, bit elem16, int groups, logic [31:0] skew_row,
                                              logic [5:0] skew_low = 6'd0);
    descriptor_t d;
    generator_t write;
    if (elem16) begin
      write = make_generator(0, 4 * channels, 32 * channels, 2, 16 * channels, channels / 2, 8 - 16 * channels,
                             groups, 108 * channels + 8);
    end else begin
      write = make_generator(0, 2 * channels, 32 * channels, 4, 8 * channels, channels / 4, 8 - 24 * channels,
                             groups, 102 * channels + 8);
    end
    d = make_descriptor(drain, write, contiguous(0, channels * groups));
    d.transpose = 1'b1;
    d.pixels = 1'b1;
    d.elem16 = elem16;
    d.channels = 6'(channels - 1);
    d.skew_row = skew_row;
    d.skew_low = skew_low;
    return d;
  endfunction

  // pixel transpose of a chunk of a wider tensor
  // The loops step over the beats of a window, the windows of one pixel, the two pixels of a
  // pair and the groups.
  function automatic descriptor_t nhwc_pixel_chunk(logic drain, int channels, int first, int pixel_bytes, bit elem16,
                                                   int groups);
    descriptor_t d;
    generator_t write;
    int windows;
    if (elem16) begin
      windows = channels / 4;
      write = make_generator(2 * first, 2 * pixel_bytes, 16 * pixel_bytes, 2, 8 * pixel_bytes, windows,
                             8 - 8 * pixel_bytes, 2, 8 - 7 * pixel_bytes - 2 * channels, groups,
                             55 * pixel_bytes - 2 * channels + 8);
      d = make_descriptor(drain, write, contiguous(0, groups * pixel_bytes / 2));
    end else begin
      windows = channels / 8;
      write = make_generator(first, 2 * pixel_bytes, 32 * pixel_bytes, 4, 8 * pixel_bytes, windows,
                             8 - 24 * pixel_bytes, 2, 8 - 23 * pixel_bytes - channels, groups,
                             103 * pixel_bytes - channels + 8);
      d = make_descriptor(drain, write, contiguous(0, groups * pixel_bytes));
    end
    d.transpose = 1'b1;
    d.pixels = 1'b1;
    d.elem16 = elem16;
    d.channels = 6'(channels - 1);
    return d;
  endfunction

  // group transpose of a chunk of a wider tensor
  function automatic descriptor_t nhwc_groups(logic drain, int group, int first, int pixel_bytes, int groups, int chunks);
    descriptor_t d;
    d = make_descriptor(drain, make_generator(first, pixel_bytes, 32 * pixel_bytes, 8, 4 * pixel_bytes, groups,
                                              8 - 28 * pixel_bytes, chunks, 100 * pixel_bytes - 8 * groups + 8),
                        contiguous(0, chunks * pixel_bytes));
    d.transpose = 1'b1;
    d.group = 4'(group);
    return d;
  endfunction

  // NHWC to NCHW
  function automatic descriptor_t nchw_from_nhwc(logic drain, int channels, bit elem16, int chunks, logic [31:0] skew_row);
    descriptor_t d;
    generator_t read;
    int windows;
    if (elem16) begin
      windows = (channels + 3) / 4;
      read = make_generator(0, 8 * channels, 32 * channels, 4, 2 * channels, windows, 8 - 6 * channels,
                            chunks, 122 * channels - 8 * windows + 8);
    end else begin
      windows = (channels + 7) / 8;
      read = make_generator(0, 8 * channels, 32 * channels, 8, channels, windows, 8 - 7 * channels,
                            chunks, 121 * channels - 8 * windows + 8);
    end
    d = make_descriptor(drain, contiguous(0, channels * chunks), read);
    d.rd_transpose = 1'b1;
    d.elem16 = elem16;
    d.channels = 6'(channels - 1);
    d.skew_row = skew_row;
    return d;
  endfunction

  // blocked to NCHW
  // A tensor narrower than its block stands in one block, whose windows stop after the last channel.
  function automatic descriptor_t nchw_from_blocked(logic drain, int block_channels, int channels, int pixels, bit elem16,
                                                    logic [31:0] skew_row);
    descriptor_t d;
    int element_bytes;
    int gathers;
    int block_bytes;
    int blocks;
    int windows;
    int chunk_pixels;
    int back;
    element_bytes = elem16 ? 2 : 1;
    gathers = elem16 ? 4 : 8;
    block_bytes = block_channels * element_bytes;
    blocks = (channels + block_channels - 1) / block_channels;
    windows = blocks == 1 ? (channels * element_bytes + 7) / 8 : block_bytes / 8;
    chunk_pixels = elem16 ? 64 : 128;
    back = (gathers - 1) * block_bytes + 8 * (windows - 1);
    d = make_descriptor(drain, contiguous(0, blocks * block_bytes * pixels / 128),
                        make_generator(0, gathers * block_bytes, 4 * gathers * block_bytes, gathers, block_bytes,
                                       windows, 8 - (gathers - 1) * block_bytes, blocks, pixels * block_bytes - back,
                                       pixels / chunk_pixels,
                                       chunk_pixels * block_bytes - (blocks - 1) * pixels * block_bytes - back));
    d.rd_transpose = 1'b1;
    d.elem16 = elem16;
    d.channels = 6'(channels - 1);
    d.skew_row = skew_row;
    return d;
  endfunction

  function automatic generator_t random_generator(int beats_limit, bit aligned);
    generator_t g;
    int total;
    int n [4];
    int strides [4];
    total = 1;
    for (int level = 0; level < 4; level++) begin
      n[level] = 1;
      if (total * 2 <= beats_limit && chance(level == 0 ? 900 : 450)) begin
        n[level] = 2 + below(beats_limit / total - 1 > 3 ? 3 : beats_limit / total - 1);
      end
      total = total * n[level];
      case (below(6))
        0: strides[level] = 128;
        1: strides[level] = 8;
        2: strides[level] = 256;
        3: strides[level] = 4096;
        4: strides[level] = 32768 - 128;
        default: strides[level] = aligned ? below(4096) * 8 : below(32768);
      endcase
    end
    g = make_generator(aligned ? below(4096) * 8 : below(32768), 8, 32, n[0], strides[0], n[1], strides[1],
                       n[2], strides[2], n[3], strides[3]);
    case (below(7))
      0: g.lane = 15'd16;
      1: g.lane = 15'd20;
      2: g.lane = 15'd128;
      3: g.lane = 15'd256;
      4: g.lane = 15'(below(32768));
      default: g.lane = 15'd8;
    endcase
    case (below(7))
      0: g.slice = 15'd64;
      1: g.slice = 15'd80;
      2: g.slice = 15'd512;
      3: g.slice = 15'd1024;
      4: g.slice = 15'(below(32768));
      default: g.slice = 15'd32;
    endcase
    return g;
  endfunction

  function automatic descriptor_t random_descriptor();
    descriptor_t d;
    int groups;
    d = make_descriptor(chance(500), random_generator(40, chance(600)), random_generator(40, chance(600)));
    if (chance(300)) begin
      d.transpose = 1'b1;
      d.elem16 = chance(400);
      d.group = 4'(1 + below(d.elem16 ? 4 : 8));
      groups = 1 + below(4);
      d.write.count = {8'd0, 8'd0, 8'(groups - 1), 8'(released_per_group(d) - 1)};
    end
    d.last_bytes = chance(500) ? 7'd0 : 7'(below(128));
    d.skew_row = chance(500) ? 32'd0 : rand32();
    d.skew_low = chance(500) ? 6'd0 : 6'(below(64));
    return d;
  endfunction

  // runs

  task automatic run_workload();
    descriptor_t d;
    int first;
    int count;
    real feed_rate;
    real drain_rate_measured;
    real stream_rate;
    real gather_rate;
    real rate;
    set_rates(1000, 1000, 1000, 1000);

    // sustained stream, feed then drain, six tiles each
    first = next_id;
    for (int i = 0; i < 6; i++) begin
      d = block_columns(1'b0, 256);
      if (i == 0) begin
        require_conflict_free(d);
      end
      issue(d);
    end
    wait_idle();
    feed_rate = input_rate(first, next_id - 1);
    note($sformatf("workload: feed stream, %0d tiles, %0.2f bytes a cycle", next_id - first, feed_rate));
    // tile gaps of the feed stream
    // A tile that waits for its half to be read starts its input on the read
    // issue's closing flag, two cycles before the half's last read, which
    // leaves a gap of three cycles after the tile before it.
    for (int id = first + 1; id < next_id; id++) begin
      if (desc_first_in[id] - desc_last_in[id - 1] > 3) begin
        fail($sformatf("feed stream: descriptor %0d input starts %0d cycles after descriptor %0d, more than 3", id,
                       desc_first_in[id] - desc_last_in[id - 1], id - 1));
      end
    end

    first = next_id;
    for (int i = 0; i < 6; i++) begin
      issue(block_columns(1'b1, 256));
    end
    wait_idle();
    drain_rate_measured = input_rate(first, next_id - 1);
    note($sformatf("workload: drain stream, %0d tiles, %0.2f bytes a cycle", next_id - first, drain_rate_measured));
    stream_rate = feed_rate < drain_rate_measured ? feed_rate : drain_rate_measured;

    // gathers: 20 channels as one pixel transpose, an INT8 transpose, a misaligned stream, and
    // read-side transposes to NCHW from NHWC and from 16-channel blocks
    first = next_id;
    d = nhwc_pixels(1'b0, 20, 1'b0, 12, 32'h0201_0000);
    require_conflict_free(d);
    issue(d);
    d = nhwc_int8(1'b0, 32);
    require_conflict_free(d);
    issue(d);
    issue(misaligned(1'b0, 4, 255));
    d = nchw_from_nhwc(1'b0, 64, 1'b0, 2, 32'h2010_0804);
    require_conflict_free(d);
    issue(d);
    d = nchw_from_blocked(1'b0, 16, 32, 512, 1'b0, 32'h0804_0201);
    require_conflict_free(d);
    issue(d);
    wait_idle();
    rate = input_rate(first, first);
    note($sformatf("workload: INT8 NCHW to NHWC with 20 channels, %0.2f bytes a cycle", rate));
    gather_rate = rate;
    rate = input_rate(first + 1, first + 1);
    note($sformatf("workload: INT8 NCHW to NHWC with 8 channels, %0.2f bytes a cycle", rate));
    gather_rate = rate < gather_rate ? rate : gather_rate;
    rate = input_rate(first + 2, first + 2);
    note($sformatf("workload: contiguous stream to a misaligned destination, %0.2f bytes a cycle", rate));
    gather_rate = rate < gather_rate ? rate : gather_rate;
    rate = output_rate(first + 3);
    note($sformatf("workload: INT8 NHWC to NCHW with 64 channels, %0.2f bytes a cycle", rate));
    gather_rate = rate < gather_rate ? rate : gather_rate;
    rate = output_rate(first + 4);
    note($sformatf("workload: INT8 16-channel blocks to NCHW with 32 channels, %0.2f bytes a cycle", rate));
    gather_rate = rate < gather_rate ? rate : gather_rate;

    // gathers with partial blocks, each alone: contiguous reads from inside a block, group
    // transposes below GROUP 8, and NHWC of 20 channels to NCHW over six chunks, counted from
    // its first input beat to its last output beat
    for (int drain = 0; drain < 2; drain++) begin
      for (int base = 1; base < 8; base++) begin
        rate_alone(partial_read(drain[0], base), 1'b1, rate);
        note($sformatf("workload: contiguous %s read from byte %0d of a block, %0.2f bytes a cycle",
                       direction_name(drain[0]), base, rate));
        gather_rate = rate < gather_rate ? rate : gather_rate;
      end
    end
    for (int group = 1; group < 8; group++) begin
      rate_alone(group_transpose(1'b0, group), 1'b0, rate);
      note($sformatf("workload: INT8 transpose with GROUP %0d, %0.2f bytes a cycle", group, rate));
      gather_rate = rate < gather_rate ? rate : gather_rate;
    end
    first = next_id;
    issue(nchw_from_nhwc(1'b0, 20, 1'b0, 6, 32'h0));
    wait_idle(40000);
    rate = real'(128 * desc_out_beats[first]) / real'(desc_last_out[first] - desc_first_in[first] + 1);
    note($sformatf("workload: INT8 NHWC to NCHW with 20 channels, six chunks, %0.2f bytes a cycle", rate));
    gather_rate = rate < gather_rate ? rate : gather_rate;

    // feed latency with the tile already in the buffer
    credit_script = 1'b1;
    arr_feed_credit = 1'b0;
    d = make_descriptor(1'b0, contiguous(0, 64), contiguous(0, 64));
    issue(d);
    count = 0;
    while (vin_q.size() > 0 && count < 5000) begin
      @(negedge core_clk);
      count++;
    end
    wait_cycles(40);
    latency_measure = 1'b1;
    for (int i = 0; i < 16; i++) begin
      @(negedge core_clk);
      arr_feed_credit = 1'b1;
      @(negedge core_clk);
      arr_feed_credit = 1'b0;
      wait_cycles(12);
    end
    for (int burst = 0; burst < 4; burst++) begin
      for (int i = 0; i < 8; i++) begin
        @(negedge core_clk);
        arr_feed_credit = 1'b1;
      end
      @(negedge core_clk);
      arr_feed_credit = 1'b0;
      wait_cycles(16);
    end
    credit_script = 1'b0;
    wait_idle();
    latency_measure = 1'b0;
    if (latency_samples == 0) begin
      fail("no feed beat was timed");
    end

    $display("FIGURE stream_bytes_per_cycle %0.2f", stream_rate);
    $display("FIGURE gather_bytes_per_cycle %0.2f", gather_rate);
    $display("FIGURE feed_latency_cycles %0d", latency_max);
  endtask

  function automatic real input_rate(int first, int last);
    longint bytes;
    longint span;
    bytes = 0;
    for (int id = first; id <= last; id++) begin
      bytes += 128 * desc_in_beats[id];
    end
    span = desc_last_in[last] - desc_first_in[first] + 1;
    if (span <= 0) begin
      return 0.0;
    end
    return real'(bytes) / real'(span);
  endfunction

  function automatic real output_rate(int id);
    longint span;
    span = desc_last_out[id] - desc_first_out[id] + 1;
    return span <= 0 ? 0.0 : real'(128 * desc_out_beats[id]) / real'(span);
  endfunction

  task automatic run_stalls();
    descriptor_t d;
    int first;
    set_rates(700, 600, 500, 500);

    // mixed shapes with random gaps on every port
    for (int i = 0; i < 2; i++) begin
      issue(block_columns(i[0], 64), 1'b1, 1'b1);
      issue(nhwc_int8(~i[0], 2), 1'b1);
      issue(misaligned(i[0], 4, 24), 1'b1, 1'b1);
      ready_stall_left = 40;
      issue(nhwc_bf16(i[0], 4), 1'b1);
      issue(blocked16_int8(~i[0]), 1'b1);
      issue(four_pass(i[0], 4), 1'b1, 1'b1);
      ready_stall_left = 60;
    end
    wait_idle();

    // no feed credits: reads stop and input fills the other half
    set_rates(800, 800, 0, 500);
    first = next_id;
    issue(misaligned(1'b0, 0, 32));
    issue(misaligned(1'b0, 0, 32));
    issue(misaligned(1'b0, 0, 32));
    wait_cycles(300);
    if (desc_in_left[first] != 0 || desc_in_left[first + 1] != 0) begin
      fail($sformatf("with no feed credits, input stopped with %0d and %0d beats left in the first two tiles",
                     desc_in_left[first], desc_in_left[first + 1]));
    end
    if (desc_in_left[first + 2] != desc_in_beats[first + 2]) begin
      fail("with both halves full and no feed credits, the third tile took input");
    end
    credit_rate = 300;
    wait_idle();

    // one feed credit short: the first tile's last read waits, so the third tile may not
    // take input into the half that the first tile still reads
    set_rates(800, 800, 0, 500);
    credit_script = 1'b1;
    arr_feed_credit = 1'b0;
    first = next_id;
    for (int i = 0; i < 3; i++) begin
      issue(make_descriptor(1'b0, contiguous(0, 8), contiguous(0, 8)));
    end
    for (int i = 0; i < 7; i++) begin
      @(negedge core_clk);
      arr_feed_credit = 1'b1;
    end
    @(negedge core_clk);
    arr_feed_credit = 1'b0;
    wait_cycles(300);
    if (desc_out_left[first] != 1 || desc_in_left[first + 1] != 0) begin
      fail($sformatf("one feed credit short: %0d beats of the first tile left to send, %0d of the second to take",
                     desc_out_left[first], desc_in_left[first + 1]));
    end
    if (desc_in_left[first + 2] != desc_in_beats[first + 2]) begin
      fail("with the first tile's last read waiting for its credit, the third tile took input");
    end
    credit_script = 1'b0;
    credit_rate = 300;
    wait_idle();

    // vec_out held off: reads stop and drain input fills the other half
    set_rates(800, 800, 500, 0);
    first = next_id;
    issue(misaligned(1'b1, 0, 32));
    issue(misaligned(1'b1, 0, 32));
    wait_cycles(300);
    if (desc_in_left[first] != 0 || desc_in_left[first + 1] != 0) begin
      fail($sformatf("with vec_out held off, drain input stopped with %0d and %0d beats left",
                     desc_in_left[first], desc_in_left[first + 1]));
    end
    for (int i = 0; i < 200; i++) begin
      @(negedge core_clk);
      ready_rate = chance(100) ? 900 : 0;
    end
    ready_rate = 400;
    wait_idle();

    // one beat more than the output queue holds: the first drain tile's last read waits
    // for room, and the third tile may not take input into its half
    set_rates(800, 800, 500, 0);
    first = next_id;
    for (int i = 0; i < 3; i++) begin
      issue(make_descriptor(1'b1, contiguous(0, 11), contiguous(0, 11)));
    end
    wait_cycles(300);
    if (desc_in_left[first + 1] != 0) begin
      fail($sformatf("with vec_out held off, the second drain tile stopped with %0d beats left", desc_in_left[first + 1]));
    end
    if (desc_in_left[first + 2] != desc_in_beats[first + 2]) begin
      fail("with the first drain tile's last read waiting for the output queue, the third tile took input");
    end
    ready_rate = 400;
    wait_idle();

    // one-beat drain tiles with distinct LAST_BYTES and vec_out mostly held off,
    // so that every output queue entry in turn holds a last beat at the head
    set_rates(800, 800, 500, 150);
    for (int i = 0; i < 24; i++) begin
      d = make_descriptor(1'b1, contiguous(128 * i, 1), contiguous(128 * i, 1));
      d.last_bytes = 7'(5 * i + 3);
      issue(d, 1'b1);
    end
    wait_idle();
  endtask

  task automatic run_hazards();
    descriptor_t d;
    set_rates(1000, 1000, 800, 800);

    // open head and tail pieces in one bank lane
    // The partial passes of this strided stream leave a head and a tail piece open in one bank
    // lane, and a lone head piece completes the tail piece and must leave the head piece open
    // for the tail piece that a later pass chains to it. With the head piece closed, that pass
    // would not write the completed block, and the input would stop. It runs first, on the
    // tables as reset leaves them: behind the descriptors below, the input did not stop.
    d = make_descriptor(1'b0, make_generator(807, 32, 24, 17, 1696), contiguous(0, 255));
    d.skew_row = 32'h5311_EE70;
    d.skew_low = 6'h3F;
    issue(d, 1'b1);

    // one block written by back-to-back beats, whole and in pieces
    issue(make_descriptor(1'b0, make_generator(0, 8, 32, 4, 0), contiguous(0, 1)), 1'b1);
    for (int step = 1; step < 8; step++) begin
      issue(make_descriptor(1'b0, make_generator(step * 8, 8, 32, 6, step), contiguous(0, 3)), 1'b1);
    end
    issue(make_descriptor(1'b1, make_generator(4, 8, 32, 6, 3), contiguous(0, 2)));
    issue(make_descriptor(1'b0, make_generator(0, 0, 0, 8, 1), contiguous(0, 1)), 1'b1, 1'b1);

    // a piece completes a block in bank 0, whole blocks for bank 0 follow one and two beats later
    for (int offset = 1; offset < 8; offset += 3) begin
      d = make_descriptor(1'b0, make_generator(offset, 8, 32, 2, 128, 2, 896 - offset, 4, offset - 640),
                          contiguous(0, 24));
      issue(d, 1'b1);
      d.drain = 1'b1;
      issue(d);
    end

    // overlapping blocks inside one beat
    issue(make_descriptor(1'b0, make_generator(0, 0, 0, 1, 0), contiguous(0, 1)), 1'b1, 1'b1);
    issue(make_descriptor(1'b0, make_generator(0, 4, 16, 3, 64), contiguous(0, 2)), 1'b1);
    issue(make_descriptor(1'b1, make_generator(3, 8, 8, 2, 40), contiguous(0, 2)));
    issue(make_descriptor(1'b0, make_generator(0, 8, 0, 4, 1), contiguous(0, 1)), 1'b1);

    // head and tail of one block from two beats
    // With lane j at 136 j, a beat carries the tail of a block and the head of the block
    // a row above into every bank lane in one pass, so beats at rows 2, 4, 3 and 5 merge
    // into each other's entries.
    for (int offset = 3; offset < 8; offset += 3) begin
      d = make_descriptor(offset == 6, make_generator(256 + offset, 136, 544, 2, 256, 2, -128), contiguous(0, 22));
      issue(d, offset == 3);
    end

    // a contiguous stream 1 byte into a row, with row bits 0 and 1 folded into bank bits 2
    // and 3 and row bit 7 into bank bit 0
    for (int drain = 0; drain < 2; drain++) begin
      d = make_descriptor(drain[0], contiguous(16384 + 1, 32), contiguous(16384 + 1, 32));
      d.skew_row = 32'h0201_0080;
      issue(d, 1'b1);
    end

    // a contiguous stream from byte 7 of block 9 of row 48 in row passes under SKEW_ROW
    // 0x3B3D_384D and SKEW_LOW 0x23, and 128 rows up with row bit 7 folded into bank bit 1
    for (int drain = 0; drain < 2; drain++) begin
      for (int high = 0; high < 2; high++) begin
        d = make_descriptor(drain[0], contiguous(6223 + 16384 * high, 32), contiguous(6223 + 16384 * high, 32));
        d.skew_row = high == 1 ? 32'h3B3D_B84D : 32'h3B3D_384D;
        d.skew_low = 6'h23;
        issue(d, 1'b1);
      end
    end

    wait_idle();
  endtask

  task automatic run_merge_full();
    descriptor_t d;
    set_rates(1000, 1000, 900, 900);

    // 32 half blocks open per beat for 32 beats, completed by a second pass
    issue(make_descriptor(1'b0, make_generator(4, 16, 64, 32, 256, 2, 8 - 31 * 256), contiguous(0, 64)), 1'b1);
    // the same pieces left open to the end of the tile
    issue(make_descriptor(1'b1, make_generator(4, 16, 64, 40, 256), contiguous(0, 80)));
    // 20 channels of 128 pixels: odd pixels and the last group leave half blocks
    issue(nhwc20_low(1'b0, 1), 1'b1);
    issue(nhwc20_high(1'b0, 1), 1'b1);
    issue(nhwc20_low(1'b1, 1));
    issue(nhwc20_high(1'b1, 1));
    // misaligned strided pieces in every slice at once
    d = make_descriptor(1'b0, make_generator(2, 1032, 4104, 24, 8200, 2, 5 - 23 * 8200), contiguous(0, 256));
    issue(d, 1'b1);

    // last entry of every table
    // With lane j at 136 j, a beat takes one pass and opens two entries in every bank
    // lane, the tail of one block and the head of the block a row above. Four beats two
    // rows apart fill the table up to its last entry (a 4-entry table after one flush),
    // which the head pieces of the fourth beat take. Whole rows follow, the first of
    // them over those head pieces, or whole rows free the tail entries and the fourth
    // beat comes again at offset 7, so that its head pieces merge into the last entry.
    for (int shift = 0; shift < 2; shift++) begin
      d = make_descriptor(shift[0], make_generator(256 + 3 + 64 * shift, 136, 544, 4, 256, 2, -131), contiguous(0, 32));
      issue(d, 1'b1);
    end
    for (int shift = 0; shift < 2; shift++) begin
      d = make_descriptor(shift[0], make_generator(256 + 2 + 64 * shift, 136, 544, 4, 256, 2, -258, 2, -505), contiguous(0, 36));
      issue(d, 1'b1);
    end
    // the same at offset 6, then the tails of the blocks in the last entry at offset 3,
    // over part of its bytes
    for (int shift = 0; shift < 2; shift++) begin
      d = make_descriptor(shift[0], make_generator(256 + 6 + 64 * shift, 136, 544, 4, 256, 2, -262, 2, -637), contiguous(0, 36));
      issue(d, 1'b1);
    end
    wait_idle(40000);
  endtask

  task automatic run_resets();
    descriptor_t d;
    int id;
    int first;
    int queued;
    logic [31:0] value;
    logic [1:0] response;
    int waited;
    set_rates(700, 700, 700, 1000);

    // core reset alone in mid-traffic, feed direction
    first = next_id;
    issue(make_descriptor(1'b0, contiguous(0, 96), contiguous(0, 96)));
    issue(make_descriptor(1'b0, contiguous(0, 32), contiguous(0, 32)));
    waited = 0;
    while (desc_in_left[first] > 48 && waited < 3000) begin
      @(negedge core_clk);
      waited++;
    end
    if (desc_in_left[first] > 48) begin
      fail("first tile took no input before the core reset");
    end
    core_reset_begin(1'b1, 1);
    wait_cycles(8);
    read_register(REG_STATUS, value);
    if (value[3] !== 1'b1) begin
      fail($sformatf("STATUS.CORE_RESET is %b during a core reset", value[3]));
    end
    push_descriptor(1'b1);
    expect_register(REG_IRQ_STATUS, 32'h2, 32'h2, "PUSH_ERROR after a push in core reset");

    // first access after the release: a beat waiting on vec_in and credits at the first three edges
    d = make_descriptor(1'b0, contiguous(0, 2), contiguous(0, 2));
    fill_inputs(d, 1'b1, 1'b0);
    write_staging(d);
    credit_rate = 0;
    prepare(d, id);
    core_reset_end(1'b1);
    wait_core_out_of_reset_status();
    expect_register(REG_STATUS, 32'h74, 32'h04, "queue after the core reset");
    expect_register(REG_DONE_COUNT, 32'hFFFF, 32'h0, "DONE_COUNT after the core reset");
    push_descriptor(1'b0);
    waited = 0;
    while (desc_out_left[id] == 2 && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    if (desc_out_left[id] == 2) begin
      fail("the feed credit seen at the third edge after the core reset was not used");
    end
    wait_cycles(60);
    if (desc_out_left[id] != 1) begin
      fail($sformatf("%0d feed beats sent against one credit", 2 - desc_out_left[id]));
    end
    credit_rate = 700;
    wait_idle();
    check_done_count();
    write_register(REG_IRQ_STATUS, 32'h2);
    expect_register(REG_IRQ_STATUS, 32'h2, 32'h0, "PUSH_ERROR after clearing");

    // core reset with drain grants outstanding and vec_out held off
    ready_rate = 0;
    first = next_id;
    issue(make_descriptor(1'b1, contiguous(0, 32), contiguous(0, 32)));
    issue(make_descriptor(1'b1, contiguous(0, 64), contiguous(0, 64)));
    waited = 0;
    while (desc_in_left[first + 1] > 40 && waited < 3000) begin
      @(negedge core_clk);
      waited++;
    end
    drain_rate = 150;
    core_reset_begin(1'b1, 2);
    wait_cycles(12);
    core_reset_end(1'b0);
    set_rates(700, 1000, 700, 600);
    wait_core_out_of_reset_status();
    issue(make_descriptor(1'b1, contiguous(0, 16), contiguous(0, 16)));
    wait_idle();
    check_done_count();

    // AXI reset alone in mid-traffic
    first = next_id;
    issue(make_descriptor(1'b0, contiguous(0, 96), contiguous(0, 96)));
    issue(make_descriptor(1'b0, contiguous(0, 16), contiguous(0, 16)));
    waited = 0;
    while (desc_in_left[first] > 60 && waited < 3000) begin
      @(negedge core_clk);
      waited++;
    end
    vin_rate = 0;
    wait_cycles(20);
    read_register(REG_STATUS, value);
    queued = int'(value[6:4]);
    note($sformatf("resets: %0d descriptors queued before the AXI reset", queued));
    axi_reset_begin();
    axil_araddr = REG_ID;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    repeat (5) @(posedge axi_clk);
    axi_drive_point();
    axi_rst_n = 1'b1;
    // the read waits from the release: it may be taken from the third AXI edge on
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (axil_arready !== 1'b1 && waited < 50);
    note($sformatf("resets: read after the AXI reset taken at AXI edge %0d after the release", waited));
    axi_drive_point();
    axil_arvalid = 1'b0;
    waited = 0;
    while (axil_rvalid !== 1'b1 && waited < 50) begin
      @(posedge axi_clk);
      waited++;
    end
    if (axil_rvalid !== 1'b1 || axil_rdata !== ID_VALUE || axil_rresp !== RESP_OKAY) begin
      fail($sformatf("ID read after the AXI reset: valid %b data %08h response %b",
                     axil_rvalid, axil_rdata, axil_rresp));
    end
    @(posedge axi_clk);
    axi_drive_point();
    axil_rready = 1'b0;
    expect_register(REG_STATUS, 32'h74, 32'h04, "queue after the AXI reset");
    expect_register(REG_CTRL, 32'h7, 32'h0, "CTRL after the AXI reset");
    expect_register(REG_D_CTRL, 32'h7F7F, 32'h0, "D_CTRL after the AXI reset");
    expect_register(REG_W_BASE, 32'h7FFF, 32'h0, "W_BASE after the AXI reset");
    expect_register(REG_IRQ_STATUS, 32'h7, 32'h0, "IRQ_STATUS after the AXI reset");
    // the tile in progress is paused, so nothing has completed since the reset
    expect_register(REG_DONE_COUNT, 32'hFFFF, 32'h0, "DONE_COUNT after the AXI reset");

    // the tile in progress completes; the queued one may have been taken within two core cycles
    vin_rate = 700;
    waited = 0;
    while ((desc_out_left[first] > 0 || desc_in_left[first + 1] == desc_in_beats[first + 1]) && waited < 3000) begin
      @(negedge core_clk);
      waited++;
    end
    if (desc_out_left[first] > 0) begin
      fail("the tile in progress did not complete after the AXI reset");
    end
    if (desc_in_left[first + 1] == desc_in_beats[first + 1]) begin
      if (queued == 0) begin
        fail("a descriptor taken before the AXI reset did not run");
      end
      note("resets: the queued descriptor was dropped by the AXI reset");
      drop_descriptor(first + 1);
    end else begin
      note("resets: the queued descriptor was taken before the queue was emptied");
    end
    wait_idle();
    check_done_count();

    // the next descriptor after the AXI reset
    write_register(REG_CTRL, 32'h1);
    issue(block_columns(1'b0, 64), 1'b1, 1'b1);
    issue(block_columns(1'b1, 64));
    wait_idle();

    // scan mode, AXI reset: the slave offers the write channel at the first edge after the release
    scan_mode = 1'b1;
    axi_reset_begin();
    repeat (3) @(posedge axi_clk);
    axi_drive_point();
    axi_rst_n = 1'b1;
    @(posedge axi_clk);
    if (axil_awready !== 1'b1 || axil_wready !== 1'b1) begin
      fail($sformatf("with scan_mode at 1, AXI ready (aw %b, w %b) at the first edge after the AXI reset",
                     axil_awready, axil_wready));
    end
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after an AXI reset in scan mode");
    expect_register(REG_CTRL, 32'h7, 32'h0, "CTRL after an AXI reset in scan mode");
    write_register(REG_CTRL, 32'h1);

    // scan mode, core reset: a feed credit at the first core edge after the release counts
    d = make_descriptor(1'b0, contiguous(64, 2), contiguous(64, 2));
    credit_rate = 0;
    core_reset_begin(1'b0, 0);
    wait_cycles(6);
    fill_inputs(d, 1'b1, 1'b0);
    write_staging(d);
    prepare(d, id);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    credit_script = 1'b1;
    arr_feed_credit = 1'b1;
    @(negedge core_clk);
    arr_feed_credit = 1'b0;
    credit_script = 1'b0;
    wait_core_out_of_reset_status();
    push_descriptor(1'b0);
    waited = 0;
    while (desc_out_left[id] == 2 && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    wait_cycles(60);
    if (desc_out_left[id] != 1) begin
      fail($sformatf("with scan_mode at 1, %0d feed beats sent against the credit at the first edge after the core reset",
                     2 - desc_out_left[id]));
    end
    credit_rate = 700;
    wait_idle();
    scan_mode = 1'b0;
  endtask

  task automatic run_transpose();
    set_rates(900, 900, 900, 900);
    issue(nhwc_int8(1'b0, 4), 1'b1);
    issue(blocked16_int8(1'b0), 1'b1);
    issue(nhwc_bf16(1'b0, 4), 1'b1);
    issue(nhwc_int8(1'b1, 4));
    issue(blocked16_int8(1'b1));
    issue(nhwc_bf16(1'b1, 4));
    // groups below the full width
    for (int group = 1; group < 8; group += 2) begin
      descriptor_t d;
      d = nhwc_int8(group[1], 2);
      d.group = 4'(group);
      issue(d, 1'b1);
    end
    for (int group = 1; group < 4; group++) begin
      descriptor_t d;
      d = nhwc_bf16(group[0], 2);
      d.group = 4'(group);
      issue(d, 1'b1);
    end
    issue(nhwc20_low(1'b0, 2), 1'b1);
    issue(nhwc20_high(1'b1, 2));
    // pixel and read-side transposes of both element sizes
    issue(nhwc_pixels(1'b0, 20, 1'b0, 2, 32'h0201_0000), 1'b1);
    issue(nhwc_pixels(1'b1, 12, 1'b1, 2, 32'h0201_0000, 6'd9));
    issue(nchw_from_nhwc(1'b0, 20, 1'b1, 1, 32'h0), 1'b1);
    issue(nchw_from_blocked(1'b1, 16, 32, 128, 1'b0, 32'h0804_0201));

    // pixel windows behind slow releases
    // With no skew the 16 blocks of each released beat fall into four banks, so every beat takes four
    // passes or more, and earlier windows still wait in the other quarters while a window is read-filled.
    issue(nhwc_pixels(1'b0, 12, 1'b1, 4, 32'h0), 1'b1);
    wait_idle();
  endtask

  task automatic run_strides();
    descriptor_t d;
    set_rates(900, 900, 900, 900);
    // misaligned contiguous streams
    issue(misaligned(1'b0, 4, 48), 1'b1, 1'b1);
    issue(misaligned(1'b1, 3, 48));
    issue(misaligned(1'b0, 1, 32), 1'b1, 1'b1);
    issue(misaligned(1'b1, 32767 - 200, 8));
    // channel-block and row strides
    d = channel_blocks(1'b0);
    require_conflict_free(d);
    issue(d, 1'b1);
    issue(channel_blocks(1'b1));
    issue(block_columns(1'b0, 64), 1'b1);
    d = block_columns(1'b1, 64);
    d.read = make_generator(0, 256, 1024, 32, 8, 2, 3848);
    d.read.base = 15'd4;
    issue(d);
    // several passes: blocks in four banks, and the transposed read
    issue(four_pass(1'b0, 4), 1'b1);
    issue(four_pass(1'b1, 4));
    d = make_descriptor(1'b0, contiguous(0, 32), make_generator(0, 128, 8, 4, 32, 8, 416));
    issue(d, 1'b1, 1'b1);
    d = make_descriptor(1'b1, make_generator(0, 2048, 8, 32, 32), make_generator(5, 2048, 8, 32, 32));
    issue(d);

    // 16 distinct banks that no switch setting reaches: the four blocks of a slice
    // share one bank lane, or take them in an order that the two levels cannot route
    d = make_descriptor(1'b0, make_generator(0, 32, 8, 8, 128), contiguous(0, 8));
    issue(d, 1'b1, 1'b1);
    d = make_descriptor(1'b1, contiguous(0, 8), make_generator(0, 32, 8, 8, 128));
    issue(d);
    d = make_descriptor(1'b0, make_generator(0, 32, 8, 8, 128), make_generator(0, 32, 8, 8, 128));
    d.skew_low = 6'b001100;
    issue(d, 1'b1);
    d.drain = 1'b1;
    issue(d);
    // 16 distinct banks, where a slice routes its even lanes but sends two banks to one odd output
    d = make_descriptor(1'b0, contiguous(0, 12), make_generator(0, 128, 120, 4, 256));
    d.skew_row = 32'h0102_0000;
    issue(d, 1'b1);
    d.drain = 1'b1;
    issue(d);
    // misaligned reads, part by part, and sweeps that start lane 0 in every bank
    d = make_descriptor(1'b0, contiguous(0, 12), make_generator(3, 32, 8, 8, 128));
    issue(d, 1'b1);
    d = make_descriptor(1'b0, contiguous(0, 3), make_generator(7, 8, 32, 16, 8));
    issue(d, 1'b1);
    d = make_descriptor(1'b1, contiguous(0, 3), make_generator(3, 8, 32, 16, 8));
    issue(d);
    d = make_descriptor(1'b1, contiguous(0, 40), make_generator(6, 136, 544, 4, 256, 2, 130));
    d.skew_row = 32'h0804_0201;
    issue(d);

    // contiguous misaligned beats whose lane 0 starts in every bank, across the
    // last rows of the half and the wrap to row 0
    d = make_descriptor(1'b0, make_generator(32512 + 5, 8, 32, 32, 8), contiguous(32512, 5));
    issue(d, 1'b1);
    d = make_descriptor(1'b1, make_generator(32512 + 2, 8, 32, 32, 8), contiguous(32512, 5));
    issue(d);
    // with bit 0 of the row folded into every bank bit, a block at the end of a row and
    // the first block of the next row share a bank, so each lane pass puts two blocks
    // into one bank lane
    d = make_descriptor(1'b0, make_generator(124, 128, 512, 4, 2048), contiguous(0, 64));
    d.skew_row = 32'h0101_0101;
    issue(d, 1'b1);
    // reads under the same fold whose lane 0 or 1 starts in the last block of a row, so
    // that the lane's two parts share a bank and its head rides in the pass of the lane
    // above, which must leave the lane's tail bytes as its own pass wrote them
    for (int drain = 0; drain < 2; drain++) begin
      issue(masked_read(drain[0], 121, 32'h0101_0101, 6'h00), 1'b1);
      issue(masked_read(drain[0], 113, 32'h0101_0101, 6'h00), 1'b1);
    end
    // the same with the riding head in each of lanes 2 to 14
    for (int lane = 2; lane < 15; lane++) begin
      issue(masked_read(lane[0], 8 * (15 - lane) + 1 + lane % 7, 32'h0101_0101, 6'h00), 1'b1);
    end
    wait_idle();

    // misaligned writes to rows 32 and above, whose row bit 5 is set
    issue(masked_write(1'b0, 4096 + 3, 32'h0201_0000, 6'h00), 1'b1);
    issue(masked_write(1'b1, 4096 + 5, 32'h0000_0001, 6'h00), 1'b1);
    issue(masked_write(1'b0, 8192 + 4096 + 6, 32'h0001_0000, 6'h08), 1'b1);
    wait_idle();

    // one-pass shapes with every routable bank-lane order in each slice
    // Writes are block columns under the four in-row folds that keep a slice's lanes
    // routable, with row bits 0 and 1 folded into the bank lane. Reads are contiguous
    // rows shifted by a block, and rows two apart under a row fold.
    for (int fold = 0; fold < 4; fold++) begin
      d = make_descriptor(1'b0, make_generator(0, 32, 8, 4, 128), contiguous(0, 4));
      d.skew_row = 32'h0000_0201;
      d.skew_low = ONE_PASS_WRITE_LOW[fold];
      check_one_pass(d);
    end
    for (int shape = 0; shape < 4; shape++) begin
      d = make_descriptor(1'b0, contiguous(0, 8), make_generator(0, shape < 2 ? 8 : 264, shape < 2 ? 32 : 64, 4, 8));
      d.skew_row = shape < 2 ? 32'h0 : 32'h0102_0000;
      d.skew_low = ONE_PASS_READ_LOW[shape];
      check_one_pass(d);
    end

    // aligned lanes two to a bank, about four passes a beat
    // A pass can take a lane past lower lanes that wait for a later pass but touch none of its
    // banks. A planner that holds the lane back for them goes over the bound.
    d = make_descriptor(1'b0, make_generator(0, 64, 8, 2, 32, 8, 256), contiguous(0, 16));
    d.skew_row = 32'h0102_0000;
    d.skew_low = 6'd16;
    measure_passes("paired_banks", d, 1'b1);

    // lanes 1 and 3 of each slice four bytes into a block, four passes a beat
    // The second pass is led by lane 1 of slice 0 and leaves lane 3 behind, which touches no bank
    // of the misaligned lanes above it. A planner that holds them back for lane 3 takes six. The
    // pieces of these beats never wait for a merge credit, so the pass bound applies.
    d = make_descriptor(1'b0, make_generator(0, 124, 8, 9, 32), contiguous(0, 6));
    measure_passes("split_pairs", d, 1'b1);
  endtask

  // a one-pass descriptor on its own: input at a beat a cycle, and each feed beat
  // within the feed latency of its own credit
  task automatic check_one_pass(input descriptor_t d);
    int id;
    int span;
    int waited;
    int beats;
    require_conflict_free(d, 1'b1);
    wait_idle();
    set_rates(1000, 1000, 0, 1000);
    credit_script = 1'b1;
    arr_feed_credit = 1'b0;
    id = next_id;
    issue(d);
    waited = 0;
    while (desc_in_left[id] > 0 && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    span = int'(desc_last_in[id] - desc_first_in[id]) + 1;
    if (desc_in_left[id] > 0) begin
      fail($sformatf("one-pass descriptor %0d: %0d input beats not taken", id, desc_in_left[id]));
    end else if (span > desc_in_beats[id]) begin
      fail($sformatf("one-pass descriptor %0d: %0d input beats took %0d cycles", id, desc_in_beats[id], span));
    end
    wait_cycles(40);
    latency_max = 0;
    latency_measure = 1'b1;
    beats = desc_out_left[id];
    for (int i = 0; i < beats; i++) begin
      @(negedge core_clk);
      arr_feed_credit = 1'b1;
      @(negedge core_clk);
      arr_feed_credit = 1'b0;
      wait_cycles(12);
    end
    credit_script = 1'b0;
    credit_rate = 1000;
    wait_idle();
    latency_measure = 1'b0;
    note($sformatf("strides: one-pass descriptor %0d, %0d input beats in %0d cycles, feed latency %0d cycles",
                   id, desc_in_beats[id], span, latency_max));
    if (latency_max > 9) begin
      fail($sformatf("one-pass descriptor %0d: a feed beat came %0d cycles after its credit", id, latency_max));
    end
  endtask

  task automatic run_axil();
    logic [31:0] value;
    logic [1:0] response;
    logic [7:0] address;
    logic [31:0] masks [19];
    logic [31:0] data;
    int lag;
    int first;
    int queued;
    descriptor_t d;

    // reset values
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_CTRL, 32'h7, 32'h0, "CTRL reset value");
    expect_register(REG_STATUS, 32'h7F, 32'h04, "STATUS reset value");
    expect_register(REG_IRQ_STATUS, 32'h7, 32'h0, "IRQ_STATUS reset value");
    expect_register(REG_DONE_COUNT, 32'hFFFF, 32'h0, "DONE_COUNT reset value");
    for (int i = 0; i < 19; i++) begin
      masks[i] = i == 0 ? 32'h7F7F : i == 1 ? 32'hFFFF_FFFF : i == 2 ? 32'h3F : (i == 6 || i == 14) ? 32'hFFFF_FFFF : 32'h7FFF;
      expect_register(staging_offset(i), masks[i], 32'h0, "staging reset value");
    end
    if (axil_irq !== 1'b0) begin
      fail("axil_irq set after reset");
    end

    // read-write registers with patterns and strobes
    for (int i = 0; i < 19; i++) begin
      address = staging_offset(i);
      write_register(address, 32'hFFFF_FFFF);
      expect_register(address, masks[i], 32'hFFFF_FFFF, "all ones");
      write_register(address, 32'hA5C3_5A3C);
      expect_register(address, masks[i], 32'hA5C3_5A3C, "pattern");
      axil_write(address, 32'h1122_3344, 4'b0101, response);
      if (response !== RESP_OKAY) begin
        fail("strobed write not OKAY");
      end
      expect_register(address, masks[i], 32'hA522_5A44, "strobes 0101");
      axil_write(address, 32'h0000_0000, 4'b1010, response);
      expect_register(address, masks[i], 32'h0022_0044, "strobes 1010");
      axil_write(address, 32'hFFFF_FFFF, 4'b0000, response);
      expect_register(address, masks[i], 32'h0022_0044, "no strobes");
    end
    write_register(REG_CTRL, 32'h6);
    expect_register(REG_CTRL, 32'h7, 32'h6, "CTRL");
    axil_write(REG_CTRL, 32'hFFFF_FFF9, 4'b0000, response);
    expect_register(REG_CTRL, 32'h7, 32'h6, "CTRL with no strobes");
    write_register(REG_CTRL, 32'h0);

    // read-only registers and unknown addresses
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    write_register(REG_DONE_COUNT, 32'hFFFF);
    expect_register(REG_DONE_COUNT, 32'hFFFF, 32'h0, "DONE_COUNT after a write");
    write_register(REG_STATUS, 32'h7F);
    expect_register(REG_STATUS, 32'h7F, 32'h04, "STATUS after a write");
    for (int i = 0; i < 19; i++) begin
      write_register(staging_offset(i), 32'h0);
      shadow[i] = 32'h0;
    end
    for (int unknown = 0; unknown < 8; unknown++) begin
      address = unknown == 0 ? 8'h14 : unknown == 1 ? 8'h18 : unknown == 2 ? 8'h1C : unknown == 3 ? 8'h2C
                : unknown == 4 ? 8'h74 : unknown == 5 ? 8'h80 : unknown == 6 ? 8'hC4 : 8'hFC;
      write_register(address, 32'hFFFF_FFFF);
      expect_register(address, 32'hFFFF_FFFF, 32'h0, "unknown address");
    end
    for (int i = 0; i < 19; i++) begin
      expect_register(staging_offset(i), 32'hFFFF_FFFF, 32'h0, "staging after writes to unknown addresses");
    end
    expect_register(REG_CTRL, 32'h7, 32'h0, "CTRL after writes to unknown addresses");

    // a full queue: four pushes taken, the fifth answered SLVERR
    set_rates(900, 900, 900, 900);
    first = next_id;
    for (int i = 0; i < 4; i++) begin
      d = make_descriptor(i[0], contiguous(0, 8 + 4 * i), contiguous(0, 8 + 4 * i));
      fill_inputs(d, 1'b1, 1'b1);
      write_staging(d);
      prepare(d, queued);
      push_descriptor(1'b0);
    end
    wait_cycles(10);
    expect_register(REG_STATUS, 32'h7E, 32'h42, "STATUS with four descriptors queued");
    // the refused descriptor differs from all four, so that a store of it would show in their output
    d = make_descriptor(1'b0, contiguous(4096 + 24, 3), contiguous(4096, 3));
    d.last_bytes = 7'd5;
    write_staging(d);
    push_descriptor(1'b1);
    expect_register(REG_STATUS, 32'h7E, 32'h42, "STATUS after a push to a full queue");
    expect_register(REG_IRQ_STATUS, 32'h7, 32'h2, "PUSH_ERROR after a push to a full queue");
    if (axil_irq !== 1'b0) begin
      fail("axil_irq set with ERR_IRQ_EN at 0");
    end
    write_register(REG_CTRL, 32'h4);
    wait_cycles(4);
    if (axil_irq !== 1'b1) begin
      fail("axil_irq clear with PUSH_ERROR and ERR_IRQ_EN set");
    end
    write_register(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_IRQ_STATUS, 32'h7, 32'h2, "IRQ_STATUS after writing zeros");
    write_register(REG_IRQ_STATUS, 32'h2);
    expect_register(REG_IRQ_STATUS, 32'h7, 32'h0, "IRQ_STATUS after clearing PUSH_ERROR");
    wait_cycles(4);
    if (axil_irq !== 1'b0) begin
      fail("axil_irq still set after PUSH_ERROR was cleared");
    end

    // the queue runs once enabled; DONE and DONE_COUNT
    write_register(REG_CTRL, 32'h1);
    wait_idle();
    check_done_count();
    expect_register(REG_IRQ_STATUS, 32'h7, 32'h1, "DONE after four descriptors");
    if (axil_irq !== 1'b0) begin
      fail("axil_irq set with DONE_IRQ_EN at 0");
    end
    write_register(REG_CTRL, 32'h3);
    wait_cycles(4);
    if (axil_irq !== 1'b1) begin
      fail("axil_irq clear with DONE and DONE_IRQ_EN set");
    end
    write_register(REG_IRQ_STATUS, 32'h1);
    expect_register(REG_IRQ_STATUS, 32'h7, 32'h0, "DONE after clearing");
    wait_cycles(4);
    if (axil_irq !== 1'b0) begin
      fail("axil_irq still set after DONE was cleared");
    end
    expect_register(REG_STATUS, 32'h77, 32'h04, "STATUS when idle");

    // ENABLE cleared while a descriptor runs: it completes, the queued one waits
    first = next_id;
    issue(make_descriptor(1'b0, contiguous(0, 64), contiguous(0, 64)));
    issue(make_descriptor(1'b0, contiguous(0, 8), contiguous(0, 8)));
    while (desc_in_left[first] == desc_in_beats[first]) begin
      @(negedge core_clk);
    end
    write_register(REG_CTRL, 32'h0);
    read_register(REG_STATUS, value);
    queued = int'(value[6:4]);
    while (desc_out_left[first] > 0) begin
      @(negedge core_clk);
    end
    wait_cycles(200);
    if (queued == 1 && desc_in_left[first + 1] != desc_in_beats[first + 1]) begin
      fail("a queued descriptor started with ENABLE at 0");
    end
    write_register(REG_CTRL, 32'h1);
    wait_idle();
    check_done_count();

    // address and data apart, responses held off
    for (int i = 0; i < 19; i++) begin
      lag = i % 7 - 3;
      value = rand32();
      axil_write_apart(staging_offset(i), value, lag, i % 5, response);
      if (response !== RESP_OKAY) begin
        fail($sformatf("write to %02h with lag %0d: response %b, expected OKAY", staging_offset(i), lag, response));
      end
      axil_read_held(staging_offset(i), (i + 2) % 6, data);
      if ((data & masks[i]) !== (value & masks[i])) begin
        fail($sformatf("write to %02h with lag %0d: reads %08h, expected %08h under mask %08h",
                       staging_offset(i), lag, data, value, masks[i]));
      end
    end
    shadow_valid = 1'b0;
    for (int i = 0; i < 3; i++) begin
      d = make_descriptor(i[0], contiguous(256 * i, 6 + i), contiguous(256 * i, 6 + i));
      d.last_bytes = 7'(40 * i + 3);
      fill_inputs(d, 1'b1, 1'b1);
      write_staging(d);
      prepare(d, queued);
      axil_write_apart(REG_PUSH, 32'd1, 2 * i - 2, 3, response);
      if (response !== RESP_OKAY) begin
        fail($sformatf("push with lag %0d answered %b, expected OKAY", 2 * i - 2, response));
      end
    end
    wait_idle();
    check_done_count();

    // pixel transposes of a channel count they cannot pair are refused
    write_register(REG_IRQ_STATUS, 32'h7);
    for (int refused = 0; refused < 2; refused++) begin
      d = nhwc_pixels(1'b0, 20, refused[0], 1, 32'h0);
      d.channels = refused == 0 ? 6'd17 : 6'd6;
      write_staging(d);
      push_descriptor(1'b1);
      expect_register(REG_IRQ_STATUS, 32'h2, 32'h2, "PUSH_ERROR after a refused pixel transpose");
      expect_register(REG_STATUS, 32'h70, 32'h00, "queue count after a refused pixel transpose");
      write_register(REG_IRQ_STATUS, 32'h2);
    end

    // a wrong vec_in_tlast sets TLAST_ERROR; the outcome of that tile is not defined
    write_register(REG_CTRL, 32'h5);
    write_register(REG_IRQ_STATUS, 32'h7);
    d = make_descriptor(1'b0, contiguous(0, 4), contiguous(0, 4));
    fill_inputs(d, 1'b0, 1'b0);
    stage_last[0] = 1'b1;
    stage_last[3] = 1'b0;
    write_staging(d);
    outputs_unchecked = 1'b1;
    prepare(d, queued);
    push_descriptor(1'b0);
    queued = 0;
    do begin
      read_register(REG_IRQ_STATUS, value);
      queued++;
    end while (value[2] !== 1'b1 && queued < 100);
    if (value[2] !== 1'b1) begin
      fail("TLAST_ERROR not set after a wrong vec_in_tlast");
    end
    wait_cycles(4);
    if (axil_irq !== 1'b1) begin
      fail("axil_irq clear with TLAST_ERROR and ERR_IRQ_EN set");
    end
    write_register(REG_IRQ_STATUS, 32'h4);
    expect_register(REG_IRQ_STATUS, 32'h4, 32'h0, "TLAST_ERROR after clearing");
  endtask

  // write passes

  function automatic bit switch_pair(int lane_a, int lane_b, logic [1:0] dest_a, logic [1:0] dest_b);
    if (lane_a / 2 == lane_b / 2) begin
      return dest_a[0] != dest_b[0];
    end
    return dest_a != dest_b;
  endfunction

  // planned passes of one beat
  function automatic int write_passes(descriptor_t d, logic [14:0] base);
    logic [14:0] start;
    logic [11:0] block;
    logic [2:0] offset [16];
    logic [3:0] tail [16];
    logic [3:0] head [16];
    bit share [16][16];
    bit touch [16][16];
    bit remaining [16];
    bit taken [16];
    bit admitted;
    int passes;
    int leader;
    for (int j = 0; j < 16; j++) begin
      start = block_address(base, d.write, j);
      block = start[14:3];
      offset[j] = start[2:0];
      tail[j] = bank_of(block, d.skew_row, d.skew_low);
      head[j] = bank_of(block + 12'd1, d.skew_row, d.skew_low);
      remaining[j] = 1'b1;
    end
    for (int a = 0; a < 16; a++) begin
      for (int b = 0; b < 16; b++) begin
        share[a][b] = offset[a] == offset[b] && tail[a] != tail[b] && (offset[a] == 0 || head[a] != head[b]);
        if (a / 4 == b / 4) begin
          share[a][b] = share[a][b] && switch_pair(a % 4, b % 4, tail[a][1:0], tail[b][1:0])
                        && (offset[a] == 0 || switch_pair(a % 4, b % 4, head[a][1:0], head[b][1:0]));
        end
        touch[a][b] = tail[a] == tail[b];
        if (offset[a] != 0) begin
          touch[a][b] = touch[a][b] || head[a] == tail[b];
        end
        if (offset[b] != 0) begin
          touch[a][b] = touch[a][b] || tail[a] == head[b];
        end
        if (offset[a] != 0 && offset[b] != 0) begin
          touch[a][b] = touch[a][b] || head[a] == head[b];
        end
      end
    end

    passes = 0;
    for (leader = 0; leader < 16; leader++) begin
      if (!remaining[leader]) begin
        continue;
      end
      passes++;
      taken = '{default: 1'b0};
      taken[leader] = 1'b1;
      for (int lane = leader + 1; lane < 16; lane++) begin
        if (!remaining[lane]) begin
          continue;
        end
        admitted = share[leader][lane];
        for (int lower = leader + 1; lower < lane; lower++) begin
          if (remaining[lower]) begin
            admitted = admitted && (share[leader][lower] ? share[lower][lane] : !touch[lower][lane]);
          end
        end
        taken[lane] = admitted;
      end
      for (int lane = 0; lane < 16; lane++) begin
        remaining[lane] = remaining[lane] && !taken[lane];
      end
    end
    return passes;
  endfunction

  function automatic int offsets_of(descriptor_t d, logic [14:0] base);
    logic [7:0] seen;
    logic [14:0] start;
    seen = '0;
    for (int j = 0; j < 16; j++) begin
      start = block_address(base, d.write, j);
      seen[start[2:0]] = 1'b1;
    end
    return $countones(seen);
  endfunction

  // cycles a beat against planned passes
  // Every beat takes at least one pass for each of its offsets. Where `whole` is set no merge
  // credit holds a beat back (no lane carries a piece, or the pieces find free entries), and a
  // beat that is split may take its passes and the plan stage's cycle before them.
  task automatic measure_passes(input string name, input descriptor_t d, input bit whole);
    int id;
    int beats;
    int passes;
    int most;
    int one;
    int offsets;
    int limit;
    int span;
    wait_idle();
    set_rates(1000, 1000, 1000, 1000);
    model_bases(d.write, beats);
    passes = 0;
    most = 0;
    offsets = 0;
    limit = 0;
    for (int i = 0; i < beats - 1; i++) begin
      one = write_passes(d, gen_base[i]);
      passes += one;
      limit += one > 1 ? one + 1 : 1;
      most = one > most ? one : most;
      offsets += offsets_of(d, gen_base[i]);
    end
    id = next_id;
    issue(d);
    wait_idle();
    span = int'(desc_last_in[id] - desc_first_in[id]);
    note($sformatf("write passes, %s: %0d beats in %0d cycles, %0d passes by the plan (at most %0d a beat)",
                   name, beats, span + 1, passes, most));
    $display("FIGURE write_cycles_per_beat_%s %0.2f", name, real'(span) / real'(beats - 1));
    $display("FIGURE write_passes_per_beat_%s %0.2f", name, real'(passes) / real'(beats - 1));
    if (span < offsets) begin
      fail($sformatf("%s: %0d beats went in %0d cycles between the first and the last, fewer than their %0d offsets",
                     name, beats, span, offsets));
    end
    if (whole && span > limit) begin
      fail($sformatf("%s: %0d beats took %0d cycles between the first and the last, the planner's passes %0d",
                     name, beats, span, passes));
    end
  endtask

  task automatic run_write_passes();
    descriptor_t d;
    descriptor_t shapes [$];
    string names [$];
    bit bounds [$];

    // aligned lanes in four banks: one offset, four passes
    shapes.push_back(four_pass(1'b0, 8));
    names.push_back("four_banks");
    bounds.push_back(1'b1);

    // one chain of four blocks a slice
    // A slice stride of 4132 puts slices 1 and 3 four bytes into a block, for two offsets a beat,
    // and 4129 gives four offsets. Heads and tails of a chain meet in the same beat or the next.
    shapes.push_back(make_descriptor(1'b0, make_generator(0, 8, 4132, 32, 32), make_generator(0, 8, 4128, 33, 32)));
    names.push_back("two_offsets");
    bounds.push_back(1'b0);
    shapes.push_back(make_descriptor(1'b0, make_generator(0, 8, 4129, 32, 32), make_generator(0, 8, 4128, 33, 32)));
    names.push_back("four_offsets");
    bounds.push_back(1'b0);
    d = make_descriptor(1'b0, make_generator(0, 8, 4132, 32, 32), make_generator(0, 8, 4128, 33, 32));
    d.skew_row = 32'h0804_0201;
    shapes.push_back(d);
    names.push_back("two_offsets_skewed");
    bounds.push_back(1'b0);

    // packed records: every lane leaves a gap, so its pieces stay open to the flush
    shapes.push_back(make_descriptor(1'b0, make_generator(0, 12, 48, 64, 192), contiguous(0, 96)));
    names.push_back("stride_12");
    bounds.push_back(1'b0);
    shapes.push_back(make_descriptor(1'b0, make_generator(0, 10, 40, 64, 160), contiguous(0, 80)));
    names.push_back("stride_10");
    bounds.push_back(1'b0);
    shapes.push_back(make_descriptor(1'b0, make_generator(3, 13, 52, 48, 208), contiguous(0, 79)));
    names.push_back("stride_13");
    bounds.push_back(1'b0);
    for (int i = 0; i < shapes.size(); i++) begin
      measure_passes(names[i], shapes[i], bounds[i]);
    end

    // the same shapes from the drain side, with gaps on every port
    set_rates(700, 600, 600, 500);
    issue(make_descriptor(1'b1, make_generator(4, 8, 4129, 12, 32), make_generator(0, 8, 4128, 13, 32)));
    issue(make_descriptor(1'b1, make_generator(0, 12, 48, 16, 192), contiguous(0, 24)));
    issue(make_descriptor(1'b0, make_generator(5, 10, 40, 16, 160), contiguous(0, 21)), 1'b1, 1'b1);
    issue(make_descriptor(1'b1, make_generator(0, 13, 52, 16, 208), contiguous(0, 26)));

    // lanes one byte apart: 16 passes, and the higher block wins every byte
    issue(make_descriptor(1'b0, make_generator(0, 1, 4, 1, 0), contiguous(0, 1)), 1'b1, 1'b1);
    issue(make_descriptor(1'b1, make_generator(0, 1, 4, 4, 3), contiguous(0, 1)));
    issue(make_descriptor(1'b0, make_generator(6, 1, 4, 6, 5), contiguous(0, 2)), 1'b1);

    // a piece of a block, then the whole block from the next lane in a later pass, with lanes
    // 4 bytes and then 2 bytes apart going down; the whole block must not be overwritten
    issue(make_descriptor(1'b0, make_generator(324, -4, 256, 1, 0), contiguous(0, 8)), 1'b1, 1'b1);
    issue(make_descriptor(1'b1, make_generator(324, -2, 256, 1, 0), contiguous(0, 8)));
    issue(make_descriptor(1'b0, make_generator(324, -4, 256, 6, 1024), contiguous(0, 56)), 1'b1);
    issue(make_descriptor(1'b1, make_generator(326, -2, 256, 6, 8), contiguous(0, 8)));
    d = make_descriptor(1'b0, make_generator(324, -4, 256, 4, 64), contiguous(0, 9));
    d.skew_row = 32'h0804_0201;
    issue(d, 1'b1);
    wait_idle();
  endtask

  // pixel transposes

  // input rate of a transpose alone
  task automatic check_input_rate(input string name, input descriptor_t d, input real floor);
    int id;
    real rate;
    if (floor > 0.0) begin
      require_conflict_free(d, 1'b1);
    end
    wait_idle();
    set_rates(1000, 1000, 1000, 1000);
    id = next_id;
    issue(d, 1'b1);
    wait_idle();
    rate = input_rate(id, id);
    note($sformatf("%s: %0d input beats, %0.2f bytes a cycle", name, desc_in_beats[id], rate));
    $display("FIGURE %s_bytes_per_cycle %0.2f", name, rate);
    if (rate < floor) begin
      fail($sformatf("%s: %0.2f bytes a cycle, below %0.2f", name, rate, floor));
    end
  endtask

  task automatic run_pixels();
    descriptor_t d;
    descriptor_t shapes [$];
    string names [$];
    real floors [$];
    int first;
    set_rates(1000, 1000, 1000, 1000);

    // channel counts that are not a multiple of 8
    issue(nhwc_pixels(1'b0, 4, 1'b0, 4, 32'h0201_0000), 1'b1);
    issue(nhwc_pixels(1'b0, 12, 1'b0, 3, 32'h0201_0000), 1'b1);
    issue(nhwc_pixels(1'b1, 20, 1'b0, 3, 32'h0201_0000));
    issue(nhwc_pixels(1'b0, 4, 1'b1, 4, 32'h0201_0000, 6'd3), 1'b1);
    issue(nhwc_pixels(1'b1, 12, 1'b1, 3, 32'h0201_0000, 6'd9));
    issue(nhwc_pixels(1'b0, 20, 1'b1, 3, 32'h0201_0000, 6'd9), 1'b1);
    issue(nhwc_pixels(1'b1, 2, 1'b1, 4, 32'h0001_0000));
    issue(nhwc_pixels(1'b0, 64, 1'b0, 2, 32'h2010_0201), 1'b1);
    issue(nhwc_pixels(1'b1, 32, 1'b1, 2, 32'h1008_0201));

    // 72 channels: INT8 chunks of 64 and 8, BF16 chunks of 32, 32 and 8
    issue(nhwc_pixel_chunk(1'b0, 64, 0, 72, 1'b0, 2), 1'b1);
    issue(nhwc_pixel_chunk(1'b0, 8, 64, 72, 1'b0, 2), 1'b1);
    issue(nhwc_pixel_chunk(1'b1, 32, 0, 144, 1'b1, 2));
    issue(nhwc_pixel_chunk(1'b1, 32, 32, 144, 1'b1, 2));
    issue(nhwc_pixel_chunk(1'b0, 8, 64, 144, 1'b1, 2), 1'b1);

    // 84 channels: INT8 as a chunk of 64 whose second pixels start inside a block, with group
    // transposes for channels 64 to 83, then padded to 88 as chunks of 64 and 24; BF16 pixels
    // are 168 bytes, so chunks of 32, 32 and 20 release whole blocks
    issue(nhwc_pixel_chunk(1'b0, 64, 0, 84, 1'b0, 2), 1'b1);
    issue(nhwc_groups(1'b1, 8, 64, 84, 2, 2));
    issue(nhwc_groups(1'b0, 4, 80, 84, 1, 2), 1'b1);
    issue(nhwc_pixel_chunk(1'b1, 64, 0, 88, 1'b0, 2));
    issue(nhwc_pixel_chunk(1'b0, 24, 64, 88, 1'b0, 2), 1'b1);
    issue(nhwc_pixel_chunk(1'b1, 32, 0, 168, 1'b1, 2));
    issue(nhwc_pixel_chunk(1'b0, 32, 32, 168, 1'b1, 2), 1'b1);
    issue(nhwc_pixel_chunk(1'b1, 20, 64, 168, 1'b1, 2));
    wait_idle();

    // rates: four channels over 16 groups, then 20 channels at once over the 12 groups of a half
    set_rates(1000, 1000, 1000, 1000);
    d = nhwc_pixels(1'b0, 4, 1'b0, 16, 32'h0201_0000);
    require_conflict_free(d, 1'b1);
    first = next_id;
    issue(d, 1'b1);
    d = nhwc_pixels(1'b0, 20, 1'b0, 12, 32'h0201_0000);
    require_conflict_free(d, 1'b1);
    issue(d, 1'b1);
    wait_idle();
    for (int id = first; id < first + 2; id++) begin
      note($sformatf("pixels: %0d channels, %0d input beats, %0.2f bytes a cycle", id == first ? 4 : 20,
                     desc_in_beats[id], input_rate(id, id)));
      if (input_rate(id, id) < 64.0) begin
        fail($sformatf("pixel transpose of %0d channels at %0.2f bytes a cycle, below 64", id == first ? 4 : 20,
                       input_rate(id, id)));
      end
    end
    // reported only: masks of zero, and second pixels that start inside a block
    shapes.push_back(nhwc_pixels(1'b0, 20, 1'b0, 12, 32'h0));
    names.push_back("pixels_int8_20_unskewed");
    floors.push_back(0.0);
    shapes.push_back(nhwc_pixel_chunk(1'b0, 64, 0, 84, 1'b0, 3));
    names.push_back("pixels_int8_84_chunk");
    floors.push_back(0.0);
    shapes.push_back(nhwc_pixels(1'b0, 12, 1'b0, 8, 32'h0201_0000));
    names.push_back("pixels_int8_12");
    floors.push_back(64.0);
    shapes.push_back(nhwc_pixels(1'b0, 12, 1'b1, 8, 32'h0201_0000, 6'd9));
    names.push_back("pixels_bf16_12");
    floors.push_back(64.0);
    for (int i = 0; i < shapes.size(); i++) begin
      check_input_rate(names[i], shapes[i], floors[i]);
    end
  endtask

  // read-side transposes

  // output rate of a read-side transpose alone
  task automatic check_output_rate(input string name, input descriptor_t d, input real floor);
    int id;
    real rate;
    if (floor > 0.0) begin
      require_conflict_free(d, 1'b1);
    end
    wait_idle();
    set_rates(1000, 1000, 1000, 1000);
    id = next_id;
    issue(d, 1'b1);
    wait_idle();
    rate = output_rate(id);
    note($sformatf("%s: %0d output beats, %0.2f bytes a cycle", name, desc_out_beats[id], rate));
    $display("FIGURE %s_bytes_per_cycle %0.2f", name, rate);
    if (rate < floor) begin
      fail($sformatf("%s: %0.2f bytes a cycle, below %0.2f", name, rate, floor));
    end
  endtask

  // one credit after each beat
  // Every beat must reach the pins 8 cycles after its credit where each gather beat goes in one
  // pass. Otherwise the first beat of a window may wait for the gathers and is only reported.
  task automatic check_window_latency(input descriptor_t d, input bit one_pass);
    int id;
    int beats;
    int waited;
    int channel;
    int window;
    int first_most;
    int other_most;
    wait_idle();
    set_rates(1000, 1000, 0, 1000);
    credit_script = 1'b1;
    arr_feed_credit = 1'b0;
    id = next_id;
    latency_id = id;
    issue(d, 1'b1);
    waited = 0;
    while (desc_in_left[id] > 0 && waited < 5000) begin
      @(negedge core_clk);
      waited++;
    end
    wait_cycles(40);
    beats = desc_out_beats[id];
    window = gather_window(d);
    first_most = 0;
    other_most = 0;
    for (int i = 0; i < beats; i++) begin
      @(negedge core_clk);
      arr_feed_credit = 1'b1;
      @(negedge core_clk);
      arr_feed_credit = 1'b0;
      waited = 0;
      while (desc_out_left[id] > beats - 1 - i && waited < 2000) begin
        @(negedge core_clk);
        waited++;
      end
      if (desc_out_left[id] > beats - 1 - i) begin
        fail($sformatf("read-side transpose %0d: beat %0d not sent within 2000 cycles of its credit", id, i));
        break;
      end
      channel = i % channels_of(d);
      if (channel % window == 0) begin
        first_most = beat_latency[i] > first_most ? beat_latency[i] : first_most;
        if (one_pass && beat_latency[i] > 8) begin
          fail($sformatf("read-side transpose %0d: the first beat of a window (%0d) came %0d cycles after its credit",
                         id, i, beat_latency[i]));
        end
      end else begin
        other_most = beat_latency[i] > other_most ? beat_latency[i] : other_most;
        if (beat_latency[i] > 8) begin
          fail($sformatf("read-side transpose %0d: beat %0d came %0d cycles after its credit", id, i, beat_latency[i]));
        end
      end
    end
    credit_script = 1'b0;
    latency_id = -1;
    wait_idle();
    note($sformatf("read-side transpose %0d with one credit after each beat: first beats of a window within %0d cycles, others within %0d",
                   id, first_most, other_most));
  endtask

  task automatic run_read_turn();
    descriptor_t d;
    descriptor_t shapes [$];
    string names [$];
    real floors [$];
    set_rates(1000, 1000, 1000, 1000);

    // NHWC to NCHW, INT8 and BF16, feed and drain
    issue(nchw_from_nhwc(1'b0, 8, 1'b0, 2, 32'h0204_0102), 1'b1);
    issue(nchw_from_nhwc(1'b1, 16, 1'b0, 2, 32'h0804_0201));
    issue(nchw_from_nhwc(1'b0, 20, 1'b0, 2, 32'h0), 1'b1, 1'b1);
    issue(nchw_from_nhwc(1'b1, 64, 1'b0, 1, 32'h2010_0804));
    issue(nchw_from_nhwc(1'b0, 8, 1'b1, 2, 32'h0204_0102), 1'b1);
    issue(nchw_from_nhwc(1'b1, 16, 1'b1, 2, 32'h0804_0201));
    issue(nchw_from_nhwc(1'b0, 20, 1'b1, 2, 32'h0), 1'b1, 1'b1);
    issue(nchw_from_nhwc(1'b1, 32, 1'b1, 1, 32'h1008_0402));

    // blocked to NCHW: 16-channel blocks of 32 channels, 32-channel blocks of 20 and 64 channels
    issue(nchw_from_blocked(1'b0, 16, 32, 256, 1'b0, 32'h0804_0201), 1'b1);
    issue(nchw_from_blocked(1'b1, 32, 20, 256, 1'b0, 32'h1008_0402));
    issue(nchw_from_blocked(1'b0, 32, 64, 128, 1'b0, 32'h1008_0402), 1'b1);
    issue(nchw_from_blocked(1'b1, 16, 32, 128, 1'b1, 32'h0804_0201));
    issue(nchw_from_blocked(1'b0, 32, 20, 128, 1'b1, 32'h0), 1'b1);

    // last beats with LAST_BYTES, and vec_out held off
    set_rates(800, 800, 700, 300);
    ready_stall_left = 60;
    d = nchw_from_nhwc(1'b1, 12, 1'b0, 2, 32'h0);
    d.last_bytes = 7'd77;
    issue(d);
    d = nchw_from_blocked(1'b0, 16, 16, 128, 1'b1, 32'h0804_0201);
    d.last_bytes = 7'd5;
    issue(d, 1'b1);
    wait_idle();

    // output rates: 64 bytes a cycle where the channels fill every window, 128 C / (G W + C) for
    // 20 channels of a blocked source, and the NHWC source of 20 channels reported only
    shapes.push_back(nchw_from_nhwc(1'b0, 16, 1'b0, 4, 32'h0804_0201));
    names.push_back("nchw_from_nhwc_int8_16");
    floors.push_back(64.0);
    shapes.push_back(nchw_from_nhwc(1'b0, 16, 1'b1, 4, 32'h0804_0201));
    names.push_back("nchw_from_nhwc_bf16_16");
    floors.push_back(64.0);
    shapes.push_back(nchw_from_blocked(1'b0, 16, 32, 512, 1'b0, 32'h0804_0201));
    names.push_back("nchw_from_blocked_int8_32");
    floors.push_back(64.0);
    shapes.push_back(nchw_from_blocked(1'b0, 32, 20, 512, 1'b0, 32'h1008_0402));
    names.push_back("nchw_from_blocked_int8_20");
    floors.push_back(128.0 * 20.0 / (24.0 + 20.0));
    shapes.push_back(nchw_from_nhwc(1'b0, 20, 1'b0, 2, 32'h0));
    names.push_back("nchw_from_nhwc_int8_20");
    floors.push_back(0.0);
    for (int i = 0; i < shapes.size(); i++) begin
      check_output_rate(names[i], shapes[i], floors[i]);
    end

    // latency of windows
    shapes.delete();
    shapes.push_back(nchw_from_nhwc(1'b0, 20, 1'b0, 1, 32'h0));
    shapes.push_back(nchw_from_blocked(1'b0, 16, 32, 128, 1'b0, 32'h0804_0201));
    shapes.push_back(nchw_from_nhwc(1'b0, 16, 1'b1, 1, 32'h0804_0201));
    for (int i = 0; i < shapes.size(); i++) begin
      if (i > 0) begin
        require_conflict_free(shapes[i], 1'b1);
      end
      check_window_latency(shapes[i], i > 0);
    end
  endtask

  // corner turns on both sides, one after the other

  task automatic run_turn_order();
    descriptor_t d;
    int first;
    set_rates(1000, 1000, 0, 1000);

    // read-side turns with their feed credits held back, each followed by a write-side turn in the
    // other half, and half A taken over by a plain tile at the end
    first = next_id;
    issue(nchw_from_nhwc(1'b0, 16, 1'b0, 2, 32'h0804_0201), 1'b1);
    issue(nhwc_pixels(1'b0, 20, 1'b0, 2, 32'h0201_0000), 1'b1);
    issue(nchw_from_blocked(1'b0, 32, 20, 128, 1'b0, 32'h1008_0402), 1'b1);
    issue(nhwc_int8(1'b0, 2), 1'b1);
    issue(make_descriptor(1'b0, contiguous(0, 40), contiguous(0, 40)), 1'b1);
    wait_cycles(400);
    if (desc_in_left[first + 1] != desc_in_beats[first + 1]) begin
      fail("the pixel transpose took input while the read-side transpose before it had sent no output");
    end
    credit_rate = 60;
    wait_idle(40000);

    // write-side turns followed at once by read-side turns, credits one at a time
    set_rates(1000, 1000, 150, 1000);
    issue(nhwc_pixels(1'b0, 12, 1'b0, 2, 32'h0201_0000), 1'b1);
    issue(nchw_from_nhwc(1'b0, 8, 1'b0, 2, 32'h0204_0102), 1'b1);
    issue(nhwc_bf16(1'b0, 2), 1'b1);
    issue(nchw_from_nhwc(1'b0, 8, 1'b1, 2, 32'h0204_0102), 1'b1);
    issue(nhwc_pixels(1'b0, 4, 1'b1, 2, 32'h0201_0000, 6'd3), 1'b1);
    issue(make_descriptor(1'b0, contiguous(0, 24), contiguous(0, 24)), 1'b1);
    wait_idle();

    // the same in the drain direction, with vec_out held off while the read-side turn emits
    set_rates(1000, 1000, 1000, 0);
    first = next_id;
    issue(nchw_from_nhwc(1'b1, 16, 1'b1, 2, 32'h0804_0201));
    issue(nhwc_pixels(1'b1, 20, 1'b1, 2, 32'h0201_0000, 6'd9));
    issue(nchw_from_blocked(1'b1, 16, 32, 128, 1'b0, 32'h0804_0201));
    issue(nhwc_groups(1'b1, 8, 0, 8, 1, 2));
    wait_cycles(400);
    if (desc_in_left[first + 1] != desc_in_beats[first + 1]) begin
      fail("the drain pixel transpose took input while the read-side transpose before it held 32 output beats");
    end
    ready_rate = 200;
    wait_idle(40000);

    // group transposes whose released beats take four passes each, so that the staging reads
    // of a group wait for the release of the group before
    set_rates(1000, 1000, 1000, 1000);
    d = nhwc_int8(1'b0, 16);
    d.skew_row = 32'h0;
    issue(d, 1'b1);
    d = nhwc_bf16(1'b1, 16);
    d.skew_row = 32'h0;
    issue(d);
    issue(nhwc_pixels(1'b0, 20, 1'b0, 12, 32'h0), 1'b1);
    issue(nhwc_pixels(1'b1, 12, 1'b1, 4, 32'h0));

    // released blocks that are all pieces, which only the next group completes or a flush
    // writes: release passes wait for merge credits while the corner turn holds the input
    for (int group = 1; group <= 4; group *= 2) begin
      issue(nhwc_groups(group[1], group, 0, 20, 1, 8), 1'b1);
    end
    issue(nhwc_groups(1'b0, 4, 16, 20, 1, 8), 1'b1);
    issue(nhwc_pixel_chunk(1'b1, 64, 0, 84, 1'b0, 3));
    wait_idle(40000);
  endtask

  // descriptor fields of the corner turns

  task automatic run_turn_fields();
    descriptor_t d;
    logic [31:0] value;
    logic [1:0] response;
    set_rates(900, 900, 900, 900);

    // D_CTRL holds the turn fields
    write_register(REG_D_CTRL, 32'hFFFF_FFFF);
    expect_register(REG_D_CTRL, 32'h007F_7FFF, 32'h007F_7FFF, "D_CTRL all ones");
    write_register(REG_D_CTRL, 32'h0055_0A80);
    expect_register(REG_D_CTRL, 32'h007F_7FFF, 32'h0055_0A80, "D_CTRL pattern");
    axil_write(REG_D_CTRL, 32'h002A_0000, 4'b0100, response);
    expect_register(REG_D_CTRL, 32'h007F_7FFF, 32'h002A_0A80, "D_CTRL strobe 0100");
    shadow_valid = 1'b0;

    // PIXELS without TRANSPOSE, and CHANNELS on a plain descriptor, change nothing
    d = make_descriptor(1'b0, contiguous(8, 6), contiguous(0, 7));
    d.pixels = 1'b1;
    d.channels = 6'd18;
    issue(d, 1'b1, 1'b1);
    d = block_columns(1'b1, 32);
    d.elem16 = 1'b1;
    d.channels = 6'd40;
    issue(d);
    d = nhwc_int8(1'b0, 2);
    d.channels = 6'd17;
    issue(d, 1'b1);
    wait_idle();
    check_done_count();

    // refused pushes queue nothing, answer SLVERR and set PUSH_ERROR
    write_register(REG_CTRL, 32'h0);
    write_register(REG_IRQ_STATUS, 32'h7);
    for (int refused = 0; refused < 6; refused++) begin
      d = nhwc_pixels(1'b0, 20, 1'b0, 1, 32'h0);
      case (refused)
        0: d.rd_transpose = 1'b1;
        1: d.channels = 6'd17;
        2: d.channels = 6'd1;
        3: begin
          d = nhwc_pixels(1'b0, 6, 1'b1, 1, 32'h0);
          d.channels = 6'd6;
        end
        4: begin
          d = nhwc_int8(1'b0, 1);
          d.elem16 = 1'b1;
          d.group = 4'd4;
          d.channels = 6'd32;
        end
        default: begin
          d = nchw_from_nhwc(1'b0, 32, 1'b1, 1, 32'h0);
          d.channels = 6'd40;
        end
      endcase
      write_staging(d);
      push_descriptor(1'b1);
      expect_register(REG_IRQ_STATUS, 32'h2, 32'h2, $sformatf("PUSH_ERROR after refused push %0d", refused));
      expect_register(REG_STATUS, 32'h70, 32'h00, $sformatf("queue count after refused push %0d", refused));
      write_register(REG_IRQ_STATUS, 32'h2);
    end

    // the limits themselves are taken
    write_register(REG_CTRL, 32'h1);
    issue(nhwc_pixels(1'b0, 64, 1'b0, 1, 32'h2010_0201), 1'b1);
    issue(nhwc_pixels(1'b1, 32, 1'b1, 1, 32'h1008_0201));
    issue(nchw_from_nhwc(1'b0, 64, 1'b0, 1, 32'h2010_0804), 1'b1);
    issue(nchw_from_nhwc(1'b1, 32, 1'b1, 1, 32'h1008_0402));
    wait_idle();
    expect_register(REG_IRQ_STATUS, 32'h2, 32'h0, "PUSH_ERROR after pushes at the limits");
  endtask

  // vectors from the reference model
  logic [31:0]   file_words [0:4095];
  logic [1023:0] file_in_data [0:1023];
  logic [131:0]  file_in_ctl [0:1023];
  logic [1023:0] file_out_data [0:1023];
  logic [259:0]  file_out_ctl [0:1023];

  task automatic run_vectors();
    int cases;
    int word;
    int in_position;
    int out_position;
    int inputs;
    int outputs;
    int id;
    logic [31:0] values [19];
    descriptor_t d;
    out_beat_t beat;
    string prefix;
    if (!$value$plusargs("vectors=%s", prefix)) begin
      prefix = "vectors";
    end
    $readmemh({"tests/cases/", prefix, "_desc.hex"}, file_words);
    $readmemh({"tests/cases/", prefix, "_in.hex"}, file_in_data);
    $readmemh({"tests/cases/", prefix, "_in_ctl.hex"}, file_in_ctl);
    $readmemh({"tests/cases/", prefix, "_out.hex"}, file_out_data);
    $readmemh({"tests/cases/", prefix, "_out_ctl.hex"}, file_out_ctl);
    set_rates(800, 800, 800, 700);
    cases = int'(file_words[0]);
    if (cases <= 0 || cases > 100) begin
      fail($sformatf("vector files unreadable: %0d cases", cases));
      return;
    end
    word = 1;
    in_position = 0;
    out_position = 0;
    for (int c = 0; c < cases; c++) begin
      for (int i = 0; i < 19; i++) begin
        values[i] = file_words[word + i];
      end
      inputs = int'(file_words[word + 19]);
      outputs = int'(file_words[word + 20]);
      word += 21;
      d = descriptor_from(values);
      if (inputs != input_beats_of(d) || outputs != output_beats_of(d)) begin
        fail($sformatf("vector case %0d: %0d input and %0d output beats, the bench counts %0d and %0d",
                       c, inputs, outputs, input_beats_of(d), output_beats_of(d)));
      end
      for (int i = 0; i < inputs; i++) begin
        stage_data[i] = file_in_data[in_position + i];
        stage_keep[i] = file_in_ctl[in_position + i][127:0];
        stage_last[i] = file_in_ctl[in_position + i][128];
      end
      wait_queue_room();
      write_staging(d);
      prepare(d, id);
      if (stage_out_count != outputs) begin
        fail($sformatf("vector case %0d: the bench model gives %0d output beats, the file %0d",
                       c, stage_out_count, outputs));
      end
      for (int i = 0; i < outputs; i++) begin
        beat = '0;
        beat.data = file_out_data[out_position + i];
        beat.defined = file_out_ctl[out_position + i][127:0];
        beat.keep = file_out_ctl[out_position + i][255:128];
        beat.last = file_out_ctl[out_position + i][256];
        beat.id = 16'(id);
        beat.index = 16'(i);
        if (stage_out[i].defined !== beat.defined || stage_out[i].keep !== beat.keep
            || stage_out[i].last !== beat.last
            || ((stage_out[i].data ^ beat.data) & byte_mask(beat.defined)) !== '0) begin
          fail($sformatf("vector case %0d beat %0d: the bench model and the reference model disagree", c, i));
        end
        // the design is held to the file
        if (d.drain) begin
          vout_expect[vout_expect.size() - outputs + i] = beat;
        end else begin
          feed_expect[feed_expect.size() - outputs + i] = beat;
        end
      end
      push_descriptor(1'b0);
      in_position += inputs;
      out_position += outputs;
    end
    wait_idle();
  endtask

  task automatic run_random();
    descriptor_t d;
    for (int i = 0; i < 14; i++) begin
      set_rates(300 + below(700), 300 + below(700), 200 + below(800), 200 + below(800));
      if (chance(200)) begin
        ready_stall_left = below(80);
      end
      d = random_descriptor();
      issue(d, chance(500), chance(500));
    end
    set_rates(800, 800, 800, 800);
    wait_idle(40000);
  endtask

  // rates of shapes run alone

  task automatic rate_alone(input descriptor_t d, input bit at_output, output real rate, input bit keep_noise = 1'b1);
    int id;
    wait_idle();
    set_rates(1000, 1000, 1000, 1000);
    id = next_id;
    issue(d, keep_noise);
    wait_idle(40000);
    rate = at_output ? output_rate(id) : input_rate(id, id);
  endtask

  // every figure is printed before the first shape below its floor fails the run
  task automatic judge_rates(input string names [$], input real rates [$], input real floors [$]);
    string missed;
    missed = "";
    for (int i = 0; i < names.size(); i++) begin
      $display("FIGURE %s_bytes_per_cycle %0.2f", names[i], rates[i]);
      if (rates[i] < floors[i]) begin
        missed = {missed, $sformatf(" %s %0.2f below %0.2f,", names[i], rates[i], floors[i])};
      end
    end
    if (missed != "") begin
      fail($sformatf("bytes a cycle:%s", missed.substr(0, missed.len() - 2)));
    end
  endtask

  // drain beats answered late

  task automatic run_drain_late();
    int delays [8] = '{1, 14, 15, 16, 20, 30, 44, 60};
    descriptor_t shapes [$];
    int waited;
    int id;
    set_rates(1000, 1000, 1000, 1000);
    for (int i = 0; i < 8; i++) begin
      drain_delay = delays[i];
      id = next_id;
      issue(nhwc_pixels(1'b1, 32, 1'b0, 1, 32'h0));
      waited = 0;
      while (traffic_pending() && waited < 4000) begin
        @(negedge core_clk);
        waited++;
      end
      if (traffic_pending()) begin
        fail($sformatf("drain pixel transpose of 32 channels, beats %0d cycles after the grant: %0d of %0d drain beats taken, %0d of %0d vec_out beats sent after %0d cycles",
                       delays[i], desc_in_beats[id] - desc_in_left[id], desc_in_beats[id],
                       desc_out_beats[id] - desc_out_left[id], desc_out_beats[id], waited));
        return;
      end
      note($sformatf("drain_late: beats %0d cycles after the grant, %0d input beats in %0d cycles", delays[i],
                     desc_in_beats[id], desc_last_in[id] - desc_first_in[id] + 1));
      check_done_count();
    end

    // other sources of grants, and several windows, with late answers
    shapes.push_back(nhwc_pixels(1'b1, 32, 1'b0, 4, 32'h0));
    shapes.push_back(nhwc_pixels(1'b1, 64, 1'b0, 2, 32'h2010_0201));
    shapes.push_back(nhwc_pixels(1'b1, 32, 1'b1, 2, 32'h1008_0201));
    shapes.push_back(nhwc_int8(1'b1, 4));
    shapes.push_back(group_transpose(1'b1, 3));
    shapes.push_back(block_columns(1'b1, 64));
    shapes.push_back(nchw_from_nhwc(1'b1, 16, 1'b0, 2, 32'h0804_0201));
    for (int i = 0; i < shapes.size(); i++) begin
      drain_delay = 15 + 10 * i;
      issue(shapes[i]);
      wait_idle(6000);
    end
    drain_delay = 1;
  endtask

  // interrupt status after a short AXI reset

  // phase 0 and 1 assert the reset 100 ps after a core_clk rise on which axi_clk rises or
  // falls, phase 2 100 ps after a core_clk fall
  task automatic short_axi_reset(input int phase, input int axi_cycles);
    if (phase == 2) begin
      @(negedge core_clk);
      #0.1;
    end else begin
      do begin
        @(posedge core_clk);
        #0.1;
      end while (axi_clk !== (phase == 0));
    end
    axi_rst_n = 1'b0;
    axi_reset_edges = 0;
    axi_release_edges = 0;
    shadow_valid = 1'b0;
    done_expected = 0;
    #(2.0 * period_ns * axi_cycles);
    axi_rst_n = 1'b1;
  endtask

  task automatic run_axi_short_reset();
    int lengths [5] = '{1, 2, 3, 4, 8};
    descriptor_t d;
    descriptor_t refused;
    logic [31:0] value;
    string what;
    int id;
    int tries;
    set_rates(1000, 1000, 1000, 1000);
    for (int phase = 0; phase < 3; phase++) begin
      for (int i = 0; i < 5; i++) begin
        what = $sformatf("after an AXI reset of %0d AXI cycles in phase %0d", lengths[i], phase);

        // DONE and TLAST_ERROR from a feed tile whose last beat has TLAST 0, PUSH_ERROR from a refused push
        write_register(REG_CTRL, 32'h3);
        d = make_descriptor(1'b0, contiguous(0, 2), contiguous(0, 2));
        fill_inputs(d, 1'b0, 1'b0);
        stage_last[1] = 1'b0;
        write_staging(d);
        outputs_unchecked = 1'b1;
        prepare(d, id);
        push_descriptor(1'b0);
        wait_idle(2000);
        refused = d;
        refused.transpose = 1'b1;
        refused.rd_transpose = 1'b1;
        write_staging(refused);
        push_descriptor(1'b1);
        tries = 0;
        do begin
          read_register(REG_IRQ_STATUS, value);
          tries++;
        end while (value[2:0] !== 3'h7 && tries < 40);
        if (value[2:0] !== 3'h7) begin
          fail($sformatf("IRQ_STATUS reads %08h before the AXI reset, expected 7", value));
        end
        wait_cycles(8);

        short_axi_reset(phase, lengths[i]);
        read_register(REG_IRQ_STATUS, value);
        if (value !== 32'h0) begin
          fail($sformatf("IRQ_STATUS reads %08h at the first read %s, expected 0", value, what));
        end
        wait_cycles(24);
        expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, {"IRQ_STATUS 24 cycles ", what});
        write_register(REG_CTRL, 32'h7);
        for (int c = 0; c < 40; c++) begin
          @(negedge core_clk);
          if (axil_irq !== 1'b0) begin
            fail($sformatf("axil_irq is %b %0d cycles after DONE_IRQ_EN and ERR_IRQ_EN were set %s", axil_irq, c, what));
            break;
          end
        end
        expect_register(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, {"IRQ_STATUS with the interrupts enabled ", what});
        expect_register(REG_DONE_COUNT, 32'hFFFF, 32'h0, {"DONE_COUNT ", what});
      end
    end

    // the block still runs
    outputs_unchecked = 1'b0;
    issue(make_descriptor(1'b0, contiguous(0, 4), contiguous(0, 4)));
    issue(make_descriptor(1'b1, contiguous(0, 4), contiguous(0, 4)));
    wait_idle();
  endtask

  // group transposes below GROUP 8 (below 4 with ELEM16): 128 G / (G + 8) bytes a cycle
  // Over 16 groups from the first to the last input beat, a group every G + 8 cycles gives
  // 15 (G + 8) + G cycles, and the floor allows 16 (G + 8).
  task automatic run_group_rates();
    string names [$];
    real rates [$];
    real floors [$];
    real rate;
    descriptor_t d;
    for (int group = 1; group < 8; group++) begin
      d = group_transpose(1'b0, group);
      require_conflict_free(d, 1'b1);
      rate_alone(d, 1'b0, rate);
      names.push_back($sformatf("group%0d", group));
      rates.push_back(rate);
      floors.push_back(128.0 * group / (group + 8));
    end
    for (int group = 1; group < 4; group++) begin
      d = group_transpose_bf16(group);
      require_conflict_free(d, 1'b1);
      rate_alone(d, 1'b0, rate);
      names.push_back($sformatf("group%0d_bf16", group));
      rates.push_back(rate);
      floors.push_back(128.0 * group / (group + 8));
    end
    judge_rates(names, rates, floors);
  endtask

  // GROUP 8 in both directions, drain beats answered at the first cycle allowed: 64 bytes a cycle
  task automatic run_drain_groups();
    string names [$];
    real rates [$];
    real floors [$];
    real rate;
    descriptor_t d;
    drain_delay = 1;
    for (int drain = 1; drain >= 0; drain--) begin
      d = group_transpose(drain[0], 8);
      require_conflict_free(d, 1'b1);
      rate_alone(d, 1'b0, rate);
      names.push_back({"group8_", direction_name(drain[0])});
      rates.push_back(rate);
      floors.push_back(64.0);
    end
    judge_rates(names, rates, floors);
  endtask

  // contiguous reads from inside a block, both directions: 64 bytes a cycle at the output
  task automatic run_partial_reads();
    string names [$];
    real rates [$];
    real floors [$];
    real rate;
    for (int drain = 0; drain < 2; drain++) begin
      for (int base = 1; base < 8; base++) begin
        rate_alone(partial_read(drain[0], base), 1'b1, rate);
        names.push_back($sformatf("partial_read_%s_%0d", direction_name(drain[0]), base));
        rates.push_back(rate);
        floors.push_back(64.0);
      end
    end
    judge_rates(names, rates, floors);
  endtask

  // contiguous reads from inside a block under bank masks, both directions: 64 bytes a cycle
  // at the output
  task automatic run_masked_partial_reads();
    logic [31:0] rows [6] = '{32'h0101_0101, 32'h0F0F_0F0F, 32'h0804_0201, 32'h0, 32'h0100_0100, 32'h0001_0000};
    logic [5:0] lows [6] = '{6'h00, 6'h00, 6'h00, 6'h3F, 6'h3F, 6'h08};
    // first bytes of a block, and starts in later blocks of a row, where row folds put a lane's
    // two parts in one bank
    int bases [11] = '{1, 2, 3, 4, 5, 6, 7, 9, 15, 63, 121};
    logic [31:0] drawn_rows [8] = '{32'h9530_FCD9, 32'hC1FB_0CF7, 32'h37E0_6C7B, 32'h2B5C_138B, 32'hBD38_E7E2,
                                    32'h7FF0_32FA, 32'hD7DF_8B33, 32'hF5D1_BFE3};
    logic [5:0] drawn_lows [8] = '{6'h00, 6'h3F, 6'h00, 6'h2A, 6'h00, 6'h3C, 6'h00, 6'h13};
    int drawn_bases [8] = '{50, 36, 51, 33, 79, 65, 83, 89};
    string names [$];
    real rates [$];
    real floors [$];
    real rate;
    for (int drain = 0; drain < 2; drain++) begin
      for (int mask = 0; mask < 6; mask++) begin
        foreach (bases[b]) begin
          rate_alone(masked_read(drain[0], bases[b], rows[mask], lows[mask]), 1'b1, rate);
          names.push_back($sformatf("masked_read_%s_%08h_%02h_%0d", direction_name(drain[0]), rows[mask], lows[mask],
                                    bases[b]));
          rates.push_back(rate);
          floors.push_back(64.0);
        end
      end
      // masks that fold the rows so that the blocks of one row meet those of the next in many
      // banks: the two from the statement of the fault, and six drawn at random
      foreach (drawn_rows[m]) begin
        rate_alone(masked_read(drain[0], drawn_bases[m], drawn_rows[m], drawn_lows[m]), 1'b1, rate);
        names.push_back($sformatf("masked_read_%s_%08h_%02h_%0d", direction_name(drain[0]), drawn_rows[m],
                                  drawn_lows[m], drawn_bases[m]));
        rates.push_back(rate);
        floors.push_back(64.0);
      end
    end
    judge_rates(names, rates, floors);
  endtask

  // contiguous input to a misaligned destination under bank masks, both directions: 64 bytes a
  // cycle at the input
  task automatic run_masked_misaligned_writes();
    logic [31:0] rows [4] = '{32'h0000_0001, 32'h0, 32'h0201_0000, 32'h0001_0000};
    logic [5:0] lows [4] = '{6'h00, 6'h01, 6'h00, 6'h08};
    string names [$];
    real rates [$];
    real floors [$];
    real rate;
    for (int drain = 0; drain < 2; drain++) begin
      for (int mask = 0; mask < 4; mask++) begin
        for (int base = 1; base < 8; base++) begin
          rate_alone(masked_write(drain[0], base, rows[mask], lows[mask]), 1'b0, rate);
          names.push_back($sformatf("masked_write_%s_%08h_%02h_%0d", direction_name(drain[0]), rows[mask], lows[mask],
                                    base));
          rates.push_back(rate);
          floors.push_back(64.0);
        end
      end
    end
    judge_rates(names, rates, floors);
  endtask

  // group transposes whose destination rows fall, and GROUP 1 in column order, both directions:
  // 128 G / (G + 8) bytes a cycle with the floor of run_group_rates
  // No input of the descriptor wrote the block of any piece before it, so every piece can be
  // written whole whatever the order of the rows.
  task automatic run_falling_group_rates();
    string names [$];
    real rates [$];
    real floors [$];
    real rate;
    descriptor_t d;
    for (int drain = 0; drain < 2; drain++) begin
      for (int group = 1; group < 8; group++) begin
        d = falling_groups(drain[0], group);
        require_conflict_free(d, 1'b1);
        rate_alone(d, 1'b0, rate);
        names.push_back($sformatf("falling_group%0d_%s", group, direction_name(drain[0])));
        rates.push_back(rate);
        floors.push_back(128.0 * group / (group + 8));
      end
      d = column_groups(drain[0]);
      require_conflict_free(d, 1'b1);
      rate_alone(d, 1'b0, rate);
      names.push_back({"column_group1_", direction_name(drain[0])});
      rates.push_back(rate);
      floors.push_back(128.0 / 9.0);
    end
    judge_rates(names, rates, floors);
  endtask

  function automatic logic [31:0] next_draw(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // contiguous input to a misaligned destination under any masks and from any start, both
  // directions: 64 bytes a cycle at the input
  task automatic run_misaligned_any_masks();
    // the first block of a row, inside a row, W_BASE 2 under a mask that folds the rows, then
    // two more inside a row and two more in the first block of a row
    logic [31:0] rows [$] = '{32'h0201_0000, 32'h39EA_F170, 32'h60B1_9D97, 32'hB950_C614, 32'h0201_0000,
                              32'h5FDC_C877, 32'h2B93_1AA6};
    logic [5:0] lows [$] = '{6'h06, 6'h2D, 6'h00, 6'h3E, 6'h24, 6'h21, 6'h0D};
    int bases [$] = '{135, 343, 2, 318, 415, 390, 515};
    logic [31:0] draw;
    int block;
    string names [$];
    real rates [$];
    real floors [$];
    real rate;

    // ten masks drawn from a fixed seed, starting in the first block of a row and inside a row in turn
    draw = 32'h2545_F491;
    for (int i = 0; i < 10; i++) begin
      draw = next_draw(draw);
      rows.push_back(draw);
      draw = next_draw(draw);
      lows.push_back(draw[5:0]);
      block = i % 2 == 0 ? 0 : 1 + int'(draw[9:6] % 15);
      draw = next_draw(draw);
      bases.push_back(128 * int'(draw[6:0]) + 8 * block + 1 + int'(draw[31:7] % 7));
    end

    for (int drain = 0; drain < 2; drain++) begin
      foreach (rows[m]) begin
        rate_alone(masked_write(drain[0], bases[m], rows[m], lows[m]), 1'b0, rate);
        names.push_back($sformatf("masked_write_%s_%08h_%02h_%0d", direction_name(drain[0]), rows[m], lows[m],
                                  bases[m]));
        rates.push_back(rate);
        floors.push_back(64.0);
      end
    end
    judge_rates(names, rates, floors);
  endtask

  // contiguous input to a misaligned destination from the rows of a fixed table, both directions,
  // TKEEP all ones: 64 bytes a cycle at the input
  task automatic run_misaligned_rate_rows();
    // 390 and 515 start in the first block of a row, the others inside a row
    int bases [5] = '{343, 318, 415, 390, 515};
    logic [31:0] rows [5] = '{32'h39EA_F170, 32'hB950_C614, 32'h0201_0000, 32'h5FDC_C877, 32'h2B93_1AA6};
    logic [5:0] lows [5] = '{6'h2D, 6'h3E, 6'h24, 6'h21, 6'h0D};
    descriptor_t d;
    string names [$];
    real rates [$];
    real floors [$];
    real rate;

    drain_delay = 1;
    for (int drain = 0; drain < 2; drain++) begin
      foreach (bases[m]) begin
        // GROUP is unused without TRANSPOSE, so D_CTRL holds DRAIN alone
        d = masked_write(drain[0], bases[m], rows[m], lows[m]);
        d.group = 4'd0;
        rate_alone(d, 1'b0, rate, 1'b0);
        names.push_back($sformatf("misaligned_row_%s_%08h_%02h_%0d", direction_name(drain[0]), rows[m], lows[m],
                                  bases[m]));
        rates.push_back(rate);
        floors.push_back(64.0);
      end
    end
    judge_rates(names, rates, floors);
  endtask

  // twelve tiles pushed back to back, feed then drain: at most one cycle lost a hand-over in
  // feed and two in drain, counted from the first input beat to the last
  task automatic run_handover_loss();
    int first;
    int lost;
    int limit;
    string missed;
    set_rates(1000, 1000, 1000, 1000);
    require_conflict_free(plain_tile(1'b0), 1'b1);
    missed = "";
    for (int drain = 0; drain < 2; drain++) begin
      wait_idle();
      first = next_id;
      for (int i = 0; i < 12; i++) begin
        issue(plain_tile(drain[0]));
      end
      wait_idle();
      lost = int'(desc_last_in[next_id - 1] - desc_first_in[first] + 1) - 12 * 256;
      limit = drain == 1 ? 22 : 11;
      note($sformatf("handover_loss: %s, 12 tiles, %0d cycles lost over 11 hand-overs, %0.2f bytes a cycle",
                     direction_name(drain[0]), lost, input_rate(first, next_id - 1)));
      $display("FIGURE handover_%s_lost_cycles %0d", direction_name(drain[0]), lost);
      $display("FIGURE handover_%s_bytes_per_cycle %0.2f", direction_name(drain[0]), input_rate(first, next_id - 1));
      if (lost > limit) begin
        missed = {missed, $sformatf(" %s %0d over %0d,", direction_name(drain[0]), lost, limit)};
      end
    end
    if (missed != "") begin
      fail($sformatf("cycles lost at hand-overs:%s", missed.substr(0, missed.len() - 2)));
    end
  endtask

  // input data that differs in every byte from what the buffer holds at the byte's address
  // The bench leaves bytes that a descriptor did not write unchecked, so a byte read before
  // its piece reached the bank is only caught where the old content differs from the new.
  task automatic differ_from_buffer(input descriptor_t d);
    int count;
    logic [14:0] address;
    logic [7:0] held;
    model_bases(d.write, count);
    for (int i = 0; i < count; i++) begin
      for (int j = 0; j < 16; j++) begin
        for (int k = 0; k < 8; k++) begin
          address = block_address(gen_base[i], d.write, j) + 15'(k);
          held = model_mem[model_half][address];
          if ($isunknown(held)) begin
            fail($sformatf("bench error: the buffer holds no known byte at %04h", address));
            return;
          end
          if (stage_data[i][64*j + 8*k +: 8] == held) begin
            stage_data[i][64*j + 8*k +: 8] = ~held;
          end
        end
      end
    end
  endtask

  task automatic issue_over_old(input descriptor_t d, output int id, output longint response);
    fill_inputs(d, 1'b0, 1'b0);
    differ_from_buffer(d);
    write_staging(d);
    prepare(d, id);
    push_descriptor(1'b0);
    response = cycle;
  endtask

  // held input starts at the edge delay cycles after the push response
  // Called on the falling edge that follows the response, with vin_rate at 0.
  task automatic release_input(input int delay);
    repeat (delay - 1) @(posedge core_clk);
    vin_rate = 1000;
  endtask

  // a descriptor from inside a block pushed behind whole-block descriptors, with the input
  // held off until after the last push
  // The last whole beat of the earlier descriptor can then issue after the later descriptor
  // has queued its own last pass, and must not count the later one as merged, whose reads
  // would start before its pieces reach the banks. Input from about 7 cycles after the push
  // response on gives that order, so releases from 5 to 12 cycles are played.
  task automatic run_merge_before_input();
    int delays [8] = '{10, 5, 6, 7, 8, 9, 11, 12};
    descriptor_t whole;
    descriptor_t piece;
    int first;
    int id;
    int half;
    int count;
    int delay;
    int base;
    int beats;
    longint response;
    logic [31:0] draw;
    set_rates(1000, 1000, 1000, 1000);

    // both halves filled, so that every byte of old content is known
    issue(plain_tile(1'b0));
    issue(plain_tile(1'b0));
    wait_idle();

    // three whole beats, then two beats from byte 3 of a block
    whole = make_descriptor(1'b0, contiguous(0, 3), contiguous(0, 3));
    piece = make_descriptor(1'b0, contiguous('h7663, 2), contiguous('h7660, 3));
    whole.group = 4'd0;
    piece.group = 4'd0;
    for (int pass = 0; pass < 16; pass++) begin
      delay = delays[pass % 8];
      if (pass == 8) begin
        issue(plain_tile(1'b0));
      end
      wait_idle();
      vin_rate = 0;
      first = next_id;
      issue(whole);
      half = model_half;
      issue_over_old(piece, id, response);
      if (feed_expect.size() != 6 || feed_expect[3].defined[3:0] !== 4'b1000) begin
        fail("bench error: byte 3 of the first output beat of the descriptor from inside a block is not checked");
      end
      release_input(delay);
      wait_idle();
      note($sformatf("merge_before_input: whole beats into half %s, input at cycles %0d to %0d and %0d to %0d after the push response",
                     half == 1 ? "A" : "B", desc_first_in[first] - response, desc_last_in[first] - response,
                     desc_first_in[id] - response, desc_last_in[id] - response));
      // the whole beats start at the release and run back to back, and the others follow within a cycle
      if (desc_first_in[first] != response + delay || desc_last_in[first] != response + delay + 2
          || desc_first_in[id] > desc_last_in[first] + 2 || desc_last_in[id] != desc_first_in[id] + 1) begin
        fail($sformatf("input at cycles %0d to %0d and %0d to %0d after the push response, not the case of a release at %0d",
                       desc_first_in[first] - response, desc_last_in[first] - response, desc_first_in[id] - response,
                       desc_last_in[id] - response, delay));
      end
    end

    // random rounds of the same family, from a fixed seed
    // Drain is left out, because a whole last beat counts as merged early only in feed.
    draw = 32'h7F4A_7C15;
    for (int round = 0; round < 16; round++) begin
      draw = next_draw(draw);
      count = 1 + int'(draw[4:1] % 3);
      delay = 5 + int'(draw[10:5] % 8);
      wait_idle();
      vin_rate = 0;
      first = next_id;
      for (int i = 0; i < count; i++) begin
        draw = next_draw(draw);
        base = 8 * int'(draw[11:0]);
        beats = 1 + int'(draw[15:12]);
        issue(make_descriptor(1'b0, contiguous(base, beats), contiguous(base, beats)));
      end
      draw = next_draw(draw);
      base = 8 * int'(draw[11:0]) + 1 + int'(draw[31:16] % 7);
      beats = 1 + int'(draw[13:12] % 3);
      issue_over_old(make_descriptor(1'b0, contiguous(base, beats), contiguous(base - base % 8, beats + 1)), id,
                     response);
      release_input(delay);
      wait_idle();
      note($sformatf("merge_before_input: %0d whole-block descriptors, the last of %0d beats, then %0d beats from W_BASE %0d, input from %0d cycles after the push response",
                     count, desc_in_beats[id - 1], beats, base, delay));
      if (desc_first_in[first] < response + delay) begin
        fail($sformatf("held input taken %0d cycles after the push response, before its release at %0d",
                       desc_first_in[first] - response, delay));
      end
    end
  endtask

  // group transposes whose groups write pieces of the same blocks, back to back, data only
  task automatic run_shared_block_groups();
    set_rates(1000, 1000, 1000, 1000);
    // one-byte elements: 6 channels as GROUP 3 twice and GROUP 2 three times, 12 channels as
    // GROUP 4 and GROUP 3, 14 channels as GROUP 7 twice, 5 channels in one group
    issue(nhwc_shared(1'b0, 6, 3, 3, 1'b0, 4), 1'b1);
    issue(nhwc_shared(1'b1, 6, 3, 3, 1'b0, 4));
    issue(nhwc_shared(1'b0, 6, 2, 2, 1'b0, 3), 1'b1);
    issue(nhwc_shared(1'b0, 12, 4, 4, 1'b0, 3), 1'b1);
    issue(nhwc_shared(1'b1, 12, 4, 4, 1'b0, 3));
    issue(nhwc_shared(1'b0, 12, 3, 3, 1'b0, 2, 32'h0201_0000), 1'b1);
    issue(nhwc_shared(1'b1, 14, 7, 7, 1'b0, 2));
    issue(nhwc_shared(1'b0, 5, 5, 5, 1'b0, 4), 1'b1);
    // groups that overlap: the later group's bytes win
    issue(nhwc_shared(1'b0, 6, 4, 2, 1'b0, 3), 1'b1);
    issue(nhwc_shared(1'b1, 10, 3, 1, 1'b0, 2));

    // two-byte elements: 6 channels as GROUP 3 twice and GROUP 2 three times, 2 channels as
    // GROUP 1 twice, 3 channels in one group, 10 channels with overlapping groups of 3
    issue(nhwc_shared(1'b0, 6, 3, 3, 1'b1, 4), 1'b1);
    issue(nhwc_shared(1'b1, 6, 3, 3, 1'b1, 4));
    issue(nhwc_shared(1'b0, 6, 2, 2, 1'b1, 3), 1'b1);
    issue(nhwc_shared(1'b1, 2, 1, 1, 1'b1, 8));
    issue(nhwc_shared(1'b0, 3, 3, 3, 1'b1, 4, 32'h0804_0201), 1'b1);
    issue(nhwc_shared(1'b1, 10, 3, 1, 1'b1, 2));
    wait_idle(40000);
  endtask

  // NHWC of 32 channels to 16-channel blocks and back, each with its data, at 128 bytes a cycle
  task automatic run_nhwc_blocks();
    string names [$];
    real rates [$];
    real floors [$];
    real rate;
    descriptor_t d;
    for (int drain = 0; drain < 2; drain++) begin
      for (int back = 0; back < 2; back++) begin
        d = back == 1 ? blocks_to_nhwc(drain[0]) : nhwc_to_blocks(drain[0]);
        require_conflict_free(d, 1'b1);
        rate_alone(d, 1'b0, rate);
        names.push_back($sformatf("%s_%s", back == 1 ? "blocks_to_nhwc" : "nhwc_to_blocks", direction_name(drain[0])));
        rates.push_back(rate);
        floors.push_back(128.0);
      end
    end
    judge_rates(names, rates, floors);
  endtask

  // Runs below go in processes of their own, because the simulator builds one function from
  // the main sequence and every task it calls, which took a quarter of an hour to compile.
  typedef enum int {
    RUN_NONE,
    RUN_WRITE_PASSES,
    RUN_PIXELS,
    RUN_READ_TURN,
    RUN_TURN_ORDER,
    RUN_TURN_FIELDS,
    RUN_DRAIN_LATE,
    RUN_AXI_SHORT_RESET,
    RUN_GROUP_RATES,
    RUN_DRAIN_GROUPS,
    RUN_PARTIAL_READS,
    RUN_NHWC_BLOCKS,
    RUN_MASKED_PARTIAL_READS,
    RUN_MASKED_MISALIGNED_WRITES,
    RUN_SHARED_BLOCK_GROUPS,
    RUN_FALLING_GROUP_RATES,
    RUN_MISALIGNED_ANY_MASKS,
    RUN_MISALIGNED_RATE_ROWS,
    RUN_HANDOVER_LOSS,
    RUN_MERGE_BEFORE_INPUT
  } turn_run_t;

  turn_run_t turn_run;
  bit        turn_run_done;

  initial begin
    wait (turn_run == RUN_WRITE_PASSES);
    run_write_passes();
    turn_run_done = 1'b1;
  end

  initial begin
    wait (turn_run == RUN_PIXELS);
    run_pixels();
    turn_run_done = 1'b1;
  end

  initial begin
    wait (turn_run == RUN_READ_TURN);
    run_read_turn();
    turn_run_done = 1'b1;
  end

  initial begin
    wait (turn_run == RUN_TURN_ORDER);
    run_turn_order();
    turn_run_done = 1'b1;
  end

  initial begin
    wait (turn_run == RUN_TURN_FIELDS);
    run_turn_fields();
    turn_run_done = 1'b1;
  end

  initial begin
    wait (turn_run == RUN_DRAIN_LATE);
    run_drain_late();
    turn_run_done = 1'b1;
  end

  initial begin
    wait (turn_run == RUN_AXI_SHORT_RESET);
    run_axi_short_reset();
    turn_run_done = 1'b1;
  end

  initial begin
    wait (turn_run == RUN_GROUP_RATES);
    run_group_rates();
    turn_run_done = 1'b1;
  end

  initial begin
    wait (turn_run == RUN_DRAIN_GROUPS);
    run_drain_groups();
    turn_run_done = 1'b1;
  end

  initial begin
    wait (turn_run == RUN_PARTIAL_READS);
    run_partial_reads();
    turn_run_done = 1'b1;
  end

  initial begin
    wait (turn_run == RUN_NHWC_BLOCKS);
    run_nhwc_blocks();
    turn_run_done = 1'b1;
  end

  initial begin
    wait (turn_run == RUN_MASKED_PARTIAL_READS);
    run_masked_partial_reads();
    turn_run_done = 1'b1;
  end

  initial begin
    wait (turn_run == RUN_MASKED_MISALIGNED_WRITES);
    run_masked_misaligned_writes();
    turn_run_done = 1'b1;
  end

  initial begin
    wait (turn_run == RUN_SHARED_BLOCK_GROUPS);
    run_shared_block_groups();
    turn_run_done = 1'b1;
  end

  initial begin
    wait (turn_run == RUN_FALLING_GROUP_RATES);
    run_falling_group_rates();
    turn_run_done = 1'b1;
  end

  initial begin
    wait (turn_run == RUN_MISALIGNED_ANY_MASKS);
    run_misaligned_any_masks();
    turn_run_done = 1'b1;
  end

  initial begin
    wait (turn_run == RUN_MISALIGNED_RATE_ROWS);
    run_misaligned_rate_rows();
    turn_run_done = 1'b1;
  end

  initial begin
    wait (turn_run == RUN_HANDOVER_LOSS);
    run_handover_loss();
    turn_run_done = 1'b1;
  end

  initial begin
    wait (turn_run == RUN_MERGE_BEFORE_INPUT);
    run_merge_before_input();
    turn_run_done = 1'b1;
  end

  // main sequence
  initial begin
    errors = 0;
    turn_run = RUN_NONE;
    turn_run_done = 1'b0;
    cycle = 0;
    started = 1'b0;
    next_id = 0;
    input_owner = -1;
    done_expected = 0;
    model_half = 0;
    vin_hold = 1'b0;
    drain_beat_pending = 1'b0;
    vout_hold = 1'b0;
    credit_script = 1'b0;
    vin_junk = 1'b0;
    drain_junk = 1'b0;
    outputs_unchecked = 1'b0;
    latency_measure = 1'b0;
    latency_max = 0;
    latency_samples = 0;
    latency_id = -1;
    ready_stall_left = 0;
    credits_out = 0;
    drain_grants = 0;
    drain_delay = 1;
    shadow_valid = 1'b0;
    set_rates(0, 0, 0, 0);

    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    vec_in_tdata = '0;
    vec_in_tkeep = '1;
    vec_in_tlast = 1'b0;
    vec_in_tvalid = 1'b0;
    vec_out_tready = 1'b0;
    arr_feed_credit = 1'b0;
    arr_drain_data = '0;
    arr_drain_valid = 1'b0;
    axil_awaddr = 8'h00;
    axil_awvalid = 1'b0;
    axil_wdata = 32'h0;
    axil_wstrb = 4'h0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = 8'h00;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (rng_state == 0) begin
      rng_state = 32'h1;
    end
    watchdog_cycles = test_name == "workload" || test_name == "masked_misaligned_writes" ? 150000
                      : test_name == "masked_partial_reads" || test_name == "misaligned_any_masks"
                        || test_name == "misaligned_rate_rows" ? 100000
                      : test_name == "turn_order" || test_name == "partial_reads"
                        || test_name == "falling_group_rates" ? 60000 : 40000;
    note($sformatf("run %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns));

    reset_both();
    if (test_name != "axil") begin
      write_register(REG_CTRL, 32'h1);
    end

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "hazards": run_hazards();
      "merge_full": run_merge_full();
      "resets": run_resets();
      "transpose": run_transpose();
      "strides": run_strides();
      "axil": run_axil();
      "vectors": run_vectors();
      "random": run_random();
      "write_passes": turn_run = RUN_WRITE_PASSES;
      "pixels": turn_run = RUN_PIXELS;
      "read_turn": turn_run = RUN_READ_TURN;
      "turn_order": turn_run = RUN_TURN_ORDER;
      "turn_fields": turn_run = RUN_TURN_FIELDS;
      "drain_late": turn_run = RUN_DRAIN_LATE;
      "axi_short_reset": turn_run = RUN_AXI_SHORT_RESET;
      "group_rates": turn_run = RUN_GROUP_RATES;
      "drain_groups": turn_run = RUN_DRAIN_GROUPS;
      "partial_reads": turn_run = RUN_PARTIAL_READS;
      "nhwc_blocks": turn_run = RUN_NHWC_BLOCKS;
      "masked_partial_reads": turn_run = RUN_MASKED_PARTIAL_READS;
      "masked_misaligned_writes": turn_run = RUN_MASKED_MISALIGNED_WRITES;
      "shared_block_groups": turn_run = RUN_SHARED_BLOCK_GROUPS;
      "falling_group_rates": turn_run = RUN_FALLING_GROUP_RATES;
      "misaligned_any_masks": turn_run = RUN_MISALIGNED_ANY_MASKS;
      "misaligned_rate_rows": turn_run = RUN_MISALIGNED_RATE_ROWS;
      "handover_loss": turn_run = RUN_HANDOVER_LOSS;
      "merge_before_input": turn_run = RUN_MERGE_BEFORE_INPUT;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (turn_run != RUN_NONE) begin
      wait (turn_run_done);
    end

    if (!outputs_unchecked) begin
      wait_idle();
      wait_cycles(40);
      check_done_count();
    end
    note($sformatf("%0d descriptors, %0d cycles", next_id, cycle));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
