package lcu_tb_pkg;

  localparam int HALF_BYTES = 32768;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_DESCRIPTORS = 1024;

  // register offsets
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h0C;
  localparam logic [7:0] REG_DONE_COUNT = 8'h10;
  localparam logic [7:0] REG_D_CTRL = 8'h20;
  localparam logic [7:0] REG_D_SKEW_ROW = 8'h24;
  localparam logic [7:0] REG_D_SKEW_LOW = 8'h28;
  localparam logic [7:0] REG_W_BASE = 8'h30;
  localparam logic [7:0] REG_R_BASE = 8'h50;
  localparam logic [7:0] REG_PUSH = 8'h70;
  localparam logic [31:0] ID_VALUE = 32'h4C43_5501;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // in-row folds of the one-pass shapes
  localparam logic [5:0] ONE_PASS_WRITE_LOW [4] = '{6'd18, 6'd22, 6'd14, 6'd26};
  localparam logic [5:0] ONE_PASS_READ_LOW [4] = '{6'd0, 6'd1, 6'd56, 6'd63};

  // one side's loop nest, as its registers hold it
  typedef struct packed {
    logic        pairs;
    logic [14:0] base;
    logic [14:0] lane;
    logic [14:0] slice;
    logic [31:0] count;
    logic [14:0] stride1;
    logic [14:0] stride2;
    logic [14:0] stride3;
    logic [14:0] stride4;
  } generator_t;

  typedef struct packed {
    logic        drain;
    logic        transpose;
    logic        elem16;
    logic [3:0]  group;
    logic        pixels;
    logic [5:0]  channels;
    logic        rd_transpose;
    logic [6:0]  last_bytes;
    logic [31:0] skew_row;
    logic [5:0]  skew_low;
    generator_t  write;
    generator_t  read;
  } descriptor_t;

  typedef struct packed {
    logic [1023:0] data;
    logic [127:0]  keep;
    logic          last;
    logic [15:0]   id;
    logic [15:0]   index;
  } in_beat_t;

  typedef struct packed {
    logic [1023:0] data;
    logic [127:0]  defined;
    logic [127:0]  keep;
    logic          last;
    logic [15:0]   id;
    logic [15:0]   index;
  } out_beat_t;

  function automatic generator_t make_generator(int base, int lane, int slice,
                                                int n1, int stride1, int n2 = 1, int stride2 = 0,
                                                int n3 = 1, int stride3 = 0, int n4 = 1, int stride4 = 0);
    generator_t g;
    g.pairs = 1'b0;
    g.base = 15'(base);
    g.lane = 15'(lane);
    g.slice = 15'(slice);
    g.count = {8'(n4 - 1), 8'(n3 - 1), 8'(n2 - 1), 8'(n1 - 1)};
    g.stride1 = 15'(stride1);
    g.stride2 = 15'(stride2);
    g.stride3 = 15'(stride3);
    g.stride4 = 15'(stride4);
    return g;
  endfunction

  function automatic generator_t contiguous(int base, int beats);
    return make_generator(base, 8, 32, beats, 128);
  endfunction

  function automatic descriptor_t make_descriptor(logic drain, generator_t write, generator_t read);
    descriptor_t d;
    d = '0;
    d.drain = drain;
    d.group = 4'd8;
    d.write = write;
    d.read = read;
    return d;
  endfunction

  function automatic int beats_of(generator_t g);
    return (int'(g.count[7:0]) + 1) * (int'(g.count[15:8]) + 1) * (int'(g.count[23:16]) + 1)
           * (int'(g.count[31:24]) + 1);
  endfunction

  function automatic int channels_of(descriptor_t d);
    return int'(d.channels) + 1;
  endfunction

  function automatic bit pixel_mode(descriptor_t d);
    return d.transpose && d.pixels;
  endfunction

  function automatic int released_per_group(descriptor_t d);
    if (pixel_mode(d)) begin
      return channels_of(d);
    end
    return d.elem16 ? 4 : 8;
  endfunction

  function automatic int input_beats_of(descriptor_t d);
    if (pixel_mode(d)) begin
      return beats_of(d.write);
    end
    if (d.transpose) begin
      return int'(d.group) * beats_of(d.write) / released_per_group(d);
    end
    return beats_of(d.write);
  endfunction

  // gather beats of a read-side window, and of a chunk of all its windows
  function automatic int gather_window(descriptor_t d);
    return d.elem16 ? 4 : 8;
  endfunction

  function automatic int gathers_per_chunk(descriptor_t d);
    int window;
    window = gather_window(d);
    return window * ((channels_of(d) + window - 1) / window);
  endfunction

  function automatic int output_beats_of(descriptor_t d);
    if (d.rd_transpose) begin
      return channels_of(d) * beats_of(d.read) / gathers_per_chunk(d);
    end
    return beats_of(d.read);
  endfunction

  function automatic logic [31:0] d_ctrl_of(descriptor_t d);
    return {9'd0, d.rd_transpose, d.channels, 1'b0, d.last_bytes, d.pixels, d.group, d.elem16, d.transpose, d.drain};
  endfunction

  // register value of a staging offset
  function automatic logic [31:0] register_of(descriptor_t d, logic [7:0] offset);
    generator_t g;
    g = offset >= REG_R_BASE ? d.read : d.write;
    case (offset)
      REG_D_CTRL: return d_ctrl_of(d);
      REG_D_SKEW_ROW: return d.skew_row;
      REG_D_SKEW_LOW: return {26'd0, d.skew_low};
      default: ;
    endcase
    case (offset & 8'h1F)
      8'h10: return {17'd0, g.base};
      8'h14: return {16'd0, g.pairs, g.lane};
      8'h18: return {17'd0, g.slice};
      8'h1C: return g.count;
      8'h00: return {17'd0, g.stride1};
      8'h04: return {17'd0, g.stride2};
      8'h08: return {17'd0, g.stride3};
      default: return {17'd0, g.stride4};
    endcase
  endfunction

  function automatic descriptor_t descriptor_from(logic [31:0] values [19]);
    descriptor_t d;
    d.drain = values[0][0];
    d.transpose = values[0][1];
    d.elem16 = values[0][2];
    d.group = values[0][6:3];
    d.pixels = values[0][7];
    d.last_bytes = values[0][14:8];
    d.channels = values[0][21:16];
    d.rd_transpose = values[0][22];
    d.skew_row = values[1];
    d.skew_low = values[2][5:0];
    d.write.base = values[3][14:0];
    d.write.pairs = values[4][15];
    d.write.lane = values[4][14:0];
    d.write.slice = values[5][14:0];
    d.write.count = values[6];
    d.write.stride1 = values[7][14:0];
    d.write.stride2 = values[8][14:0];
    d.write.stride3 = values[9][14:0];
    d.write.stride4 = values[10][14:0];
    d.read.base = values[11][14:0];
    d.read.pairs = values[12][15];
    d.read.lane = values[12][14:0];
    d.read.slice = values[13][14:0];
    d.read.count = values[14];
    d.read.stride1 = values[15][14:0];
    d.read.stride2 = values[16][14:0];
    d.read.stride3 = values[17][14:0];
    d.read.stride4 = values[18][14:0];
    return d;
  endfunction

  // staging offsets in the order of the vector files
  function automatic logic [7:0] staging_offset(int index);
    if (index < 3) begin
      return 8'(REG_D_CTRL + 4 * index);
    end
    return 8'(REG_W_BASE + 4 * (index - 3));
  endfunction

  // with PAIRS, blocks 2k and 2k+1 are the two halves of one 16-byte unit
  function automatic logic [14:0] block_address(logic [14:0] base, generator_t g, int block);
    if (g.pairs) begin
      return 15'(base + 15'(8 * (block % 2)) + 15'((block / 2) % 2) * g.lane + 15'(block / 4) * g.slice);
    end
    return 15'(base + 15'(block % 4) * g.lane + 15'(block / 4) * g.slice);
  endfunction

  // bank skew: each bank bit folds the row bits and the higher in-row bits that the masks select
  function automatic logic [3:0] bank_of(logic [11:0] block, logic [31:0] skew_row, logic [5:0] skew_low);
    logic [7:0] row;
    logic [3:0] bank;
    row = block[11:4];
    bank[0] = block[0] ^ (^(row & skew_row[7:0])) ^ (^(block[3:1] & skew_low[2:0]));
    bank[1] = block[1] ^ (^(row & skew_row[15:8])) ^ (^(block[3:2] & skew_low[4:3]));
    bank[2] = block[2] ^ (^(row & skew_row[23:16])) ^ (block[3] & skew_low[5]);
    bank[3] = block[3] ^ (^(row & skew_row[31:24]));
    return bank;
  endfunction

  // levels 3 and 4 of one slice, with lanes 0 and 1 and lanes 2 and 3 as the level 3 pairs
  function automatic bit switch_routable(logic [1:0] dest [4]);
    logic high [2][2];
    for (int pair = 0; pair < 2; pair++) begin
      if (dest[2*pair][0] == dest[2*pair+1][0]) begin
        return 1'b0;
      end
      high[pair][dest[2*pair][0]] = dest[2*pair][1];
      high[pair][dest[2*pair+1][0]] = dest[2*pair+1][1];
    end
    return high[0][0] != high[1][0] && high[0][1] != high[1][1];
  endfunction

  function automatic logic [1023:0] byte_mask(logic [127:0] bytes);
    logic [1023:0] bits;
    for (int i = 0; i < 128; i++) begin
      bits[8*i +: 8] = {8{bytes[i]}};
    end
    return bits;
  endfunction

endpackage
