`ifndef LCU_MERGE_DEPTH
`define LCU_MERGE_DEPTH 16
`endif

package lcu_pkg;

  // sizing
  localparam int MERGE_DEPTH = `LCU_MERGE_DEPTH;
  localparam int LANE_ENTRIES = MERGE_DEPTH / 4;
  localparam int OUTQ_DEPTH = 10;
  localparam int FEED_CREDIT_MAX = 32;
  localparam int DESC_DEPTH = 4;

  // corner-turn windows of one-byte elements, half as long and twice as many for two-byte elements
  localparam int TURN_WINDOW = 8;
  localparam int TURN_PLACES = 2;

  // tile buffer addressing
  localparam int ADDR_W = 15;
  localparam int BLOCK_W = 12;
  localparam int ROW_W = 8;

  typedef logic [ADDR_W-1:0] addr_t;
  typedef logic [BLOCK_W-1:0] block_t;

  // descriptor fields after the queue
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
    addr_t       w_base;
    addr_t       w_lane;
    logic        w_pairs;
    addr_t       w_slice;
    logic [31:0] w_count;
    addr_t       w_stride1;
    addr_t       w_stride2;
    addr_t       w_stride3;
    addr_t       w_stride4;
    addr_t       r_base;
    addr_t       r_lane;
    logic        r_pairs;
    addr_t       r_slice;
    logic [31:0] r_count;
    addr_t       r_stride1;
    addr_t       r_stride2;
    addr_t       r_stride3;
    addr_t       r_stride4;
  } desc_t;

  // bank skew: bank bit i is block bit i folded with the row bits that
  // skew_row[8i+7:8i] selects and the higher in-row bits that skew_low selects
  function automatic logic [3:0] bank_of(block_t block, logic [31:0] skew_row, logic [5:0] skew_low);
    logic [3:0] bank;
    logic [7:0] row;
    row = block[11:4];
    bank[0] = block[0] ^ (^(row & skew_row[7:0])) ^ (^(block[3:1] & skew_low[2:0]));
    bank[1] = block[1] ^ (^(row & skew_row[15:8])) ^ (^(block[3:2] & skew_low[4:3]));
    bank[2] = block[2] ^ (^(row & skew_row[23:16])) ^ (block[3] & skew_low[5]);
    bank[3] = block[3] ^ (^(row & skew_row[31:24]));
    return bank;
  endfunction

  function automatic logic [ROW_W-1:0] row_of(block_t block);
    return block[11:4];
  endfunction

  // block address of lane j of a beat whose lane 0 starts at base
  function automatic addr_t lane_addr(addr_t base, addr_t lane_stride, addr_t slice_stride, int unsigned lane);
    logic [1:0] in_slice;
    logic [1:0] slice;
    in_slice = lane[1:0];
    slice = lane[3:2];
    return addr_t'(base + addr_t'(in_slice) * lane_stride + addr_t'(slice) * slice_stride);
  endfunction

  // slice

  // exchange bus byte: byte lane i of a slice is local lane i/8, position i%8
  typedef struct packed {
    logic       keep;
    logic [7:0] data;
  } xbyte_t;

  typedef xbyte_t [31:0] xw_bus_t;

  // merge entries that one pass takes in one bank lane, for the tail piece
  // (tail_block, positions at or above offset) and the head piece
  // (head_block, positions below offset); the top charges exactly this
  function automatic logic [1:0] merge_debit(logic tail_present, logic head_present, block_t tail_block, block_t head_block, logic [2:0] offset, logic partial);
    logic [1:0] debit;
    debit = 2'd0;
    if (tail_present && head_present && tail_block != head_block) begin
      debit = 2'd2;
    end else if (tail_present && head_present) begin
      debit = partial ? 2'd1 : 2'd0;
    end else if (tail_present) begin
      debit = (offset != 3'd0 || partial) ? 2'd1 : 2'd0;
    end else if (head_present) begin
      debit = 2'd1;
    end
    return debit;
  endfunction

  // a released corner-turn block carries fewer than 8 valid bytes
  function automatic logic ct_partial(logic [3:0] group, logic elem16);
    return elem16 ? (group < 4'd4) : (group < 4'd8);
  endfunction

  // keep of a released corner-turn block
  function automatic logic [7:0] ct_keep(logic [3:0] group, logic elem16);
    logic [7:0] keep;
    for (int c = 0; c < 8; c++) begin
      if (elem16) begin
        keep[c] = (4'(c / 2) < group);
      end else begin
        keep[c] = (4'(c) < group);
      end
    end
    return keep;
  endfunction

  // swap controls of butterfly levels 3 and 4 at one byte position, from the
  // live flags and destination local lanes (dest[2q+1:2q]) of the four lanes:
  // [0] pair 0/1 and [1] pair 2/3 on bit 0, [2] pair 0/2 and [3] pair 1/3 on bit 1
  function automatic logic [3:0] swap_controls(logic [3:0] live, logic [7:0] dest);
    logic [3:0] swap;
    logic [3:0] middle_live;
    logic [3:0] middle_high;
    swap[0] = live[0] ? dest[0] : (live[1] & ~dest[2]);
    swap[1] = live[2] ? dest[4] : (live[3] & ~dest[6]);
    middle_live[0] = swap[0] ? live[1] : live[0];
    middle_live[1] = swap[0] ? live[0] : live[1];
    middle_live[2] = swap[1] ? live[3] : live[2];
    middle_live[3] = swap[1] ? live[2] : live[3];
    middle_high[0] = swap[0] ? dest[3] : dest[1];
    middle_high[1] = swap[0] ? dest[1] : dest[3];
    middle_high[2] = swap[1] ? dest[7] : dest[5];
    middle_high[3] = swap[1] ? dest[5] : dest[7];
    swap[2] = middle_live[0] ? middle_high[0] : (middle_live[2] & ~middle_high[2]);
    swap[3] = middle_live[1] ? middle_high[1] : (middle_live[3] & ~middle_high[3]);
    return swap;
  endfunction

  // top

  // write-pass sources and read-pass parts
  localparam logic [1:0] SOURCE_VEC = 2'd0;
  localparam logic [1:0] SOURCE_DRAIN = 2'd1;
  localparam logic [1:0] SOURCE_HOLD = 2'd2;
  localparam logic [1:0] SOURCE_RELEASE = 2'd3;

  // PART_END_HEAD reads both parts, but a lane that ends its row with an
  // offset gives its head only
  localparam logic [1:0] PART_BOTH = 2'd0;
  localparam logic [1:0] PART_TAIL_ONLY = 2'd1;
  localparam logic [1:0] PART_HEAD_ONLY = 2'd2;
  localparam logic [1:0] PART_END_HEAD = 2'd3;

  // write-pass rows: each pass of a beat split by rows writes the blocks of
  // one row, and the lane that ends its row gives its tail in the first and
  // its head in the second. Such a pass routes each piece to the exchange
  // lane of its block's low bits, and the bank slice moves it to its bank.
  localparam logic [1:0] ROW_PASS_NONE = 2'd0;
  localparam logic [1:0] ROW_PASS_FIRST = 2'd1;
  localparam logic [1:0] ROW_PASS_SECOND = 2'd2;

  // write exchange selects of one pass, per destination bank, or per
  // exchange lane in a row pass
  // The tail piece fills the positions at or above offset and the head piece
  // those below it.
  typedef struct packed {
    logic [31:0] tail_source;
    logic [15:0] tail_enable;
    logic [31:0] head_source;
    logic [15:0] head_enable;
    logic [2:0]  offset;
  } write_sel_t;

  // read exchange selects of one beat, per output lane
  typedef struct packed {
    logic [31:0] tail_source;
    logic [31:0] head_source;
    logic [47:0] offset;
  } read_sel_t;

  // xen in [383:256], xsel in [255:0]
  function automatic logic [383:0] write_selects(write_sel_t sel);
    logic [255:0] xsel;
    logic [127:0] xen;
    for (int b = 0; b < 16; b++) begin
      for (int p = 0; p < 8; p++) begin
        if (3'(p) >= sel.offset) begin
          xsel[2*(8*b+p) +: 2] = sel.tail_source[2*b +: 2];
          xen[8*b+p] = sel.tail_enable[b];
        end else begin
          xsel[2*(8*b+p) +: 2] = sel.head_source[2*b +: 2];
          xen[8*b+p] = sel.head_enable[b];
        end
      end
    end
    return {xen, xsel};
  endfunction

  // Byte lane n = 8j + k. Byte 0 of a lane is always in its tail part, and
  // byte 7 is in its head part whenever the offset is not zero.
  function automatic read_sel_t read_sel_pack(logic [255:0] xsel, logic [239:0] addr);
    read_sel_t sel;
    for (int j = 0; j < 16; j++) begin
      sel.tail_source[2*j +: 2] = xsel[2*(8*j) +: 2];
      sel.head_source[2*j +: 2] = xsel[2*(8*j+7) +: 2];
      sel.offset[3*j +: 3] = addr[ADDR_W*j +: 3];
    end
    return sel;
  endfunction

  function automatic logic [255:0] read_xsel(read_sel_t sel);
    logic [255:0] xsel;
    for (int j = 0; j < 16; j++) begin
      for (int k = 0; k < 8; k++) begin
        xsel[2*(8*j+k) +: 2] = (4'(k) + {1'b0, sel.offset[3*j +: 3]} < 4'd8) ? sel.tail_source[2*j +: 2] : sel.head_source[2*j +: 2];
      end
    end
    return xsel;
  endfunction

  // vec_out keep of a last beat, 0 meaning all 128 bytes
  function automatic logic [127:0] last_keep(logic [6:0] last_bytes);
    logic [127:0] keep;
    for (int i = 0; i < 128; i++) begin
      keep[i] = (last_bytes == 7'd0) || (7'(i) < last_bytes);
    end
    return keep;
  endfunction

  // write pass as the sequencer queues it for the slices
  typedef struct packed {
    logic         port;
    logic         drain;
    logic [1:0]   src;
    logic         hold_load;
    logic [239:0] addr;
    logic [15:0]  live;
    logic [1:0]   row_pass;
    logic         keep_used;
    logic         half;
    logic [2:0]   ct_beat;
    logic [3:0]   group;
    logic         elem16;
    logic [31:0]  skew_row;
    logic [5:0]   skew_low;
    write_sel_t   sel;
    logic         transpose;
    logic         last_in;
    logic         desc_last;
    logic         group_last;
    logic         whole_last;
  } write_pass_t;

  // read pass from the sequencer to R1
  typedef struct packed {
    logic [239:0] addr;
    logic [15:0]  live;
    logic [1:0]   part;
    logic         half;
    logic         emit;
    logic         drain;
    logic [31:0]  skew_row;
    logic [5:0]   skew_low;
    read_sel_t    sel;
    logic         desc_last;
    logic [6:0]   last_bytes;
    logic         turn_fill;
    logic         turn_emit;
    logic [2:0]   turn_index;
    logic         turn_wide;
  } read_pass_t;

  // sum of two addresses; the upper half is added both ways and chosen by the
  // carry of the lower half, so that no carry runs the whole width
  function automatic addr_t add_select(addr_t a, addr_t b);
    logic [8:0] low;
    logic [6:0] high;
    logic [6:0] high_carry;
    low = {1'b0, a[7:0]} + {1'b0, b[7:0]};
    high = a[14:8] + b[14:8];
    high_carry = a[14:8] + b[14:8] + 7'd1;
    return {low[8] ? high_carry : high, low[7:0]};
  endfunction

  // beat from the write generator, with the fields of its descriptor
  typedef struct packed {
    logic [239:0] addr;
    logic         first;
    logic         last;
    logic         half;
    logic         drain;
    logic         transpose;
    logic         elem16;
    logic [3:0]   group;
    logic [31:0]  skew_row;
    logic [5:0]   skew_low;
    logic [2:0]   ct_beat;
    logic         group_end;
    logic         keep_used;
  } write_beat_t;

  // beat from the read generator, with the fields of its descriptor
  typedef struct packed {
    logic [239:0] addr;
    logic         first;
    logic         last;
    logic         half;
    logic         drain;
    logic [31:0]  skew_row;
    logic [5:0]   skew_low;
    logic [6:0]   last_bytes;
    logic         turn;
    logic         wide;
    logic [2:0]   gather;
    logic         window_end;
    logic [2:0]   emit_last;
    logic         turn_last;
  } read_beat_t;

  // banks of the tail and head block of each lane of a beat, and the row of
  // each head block, lane j in [4j+3:4j] and [8j+7:8j]
  typedef struct packed {
    logic [63:0]  tail_bank;
    logic [63:0]  head_bank;
    logic [127:0] head_row;
  } lane_map_t;

  // The bank map is linear in the block bits, so the head bank reuses the
  // tail's row terms. A carry into the row flips the row bits up to its lowest
  // zero, which changes each row term by a prefix parity of its mask.
  function automatic lane_map_t lane_map(logic [239:0] addr, logic [31:0] skew_row, logic [5:0] skew_low);
    lane_map_t  map;
    logic [31:0] mask_prefix;
    for (int i = 0; i < 4; i++) begin
      mask_prefix[8*i] = skew_row[8*i];
      for (int k = 1; k < 8; k++) begin
        mask_prefix[8*i+k] = mask_prefix[8*i+k-1] ^ skew_row[8*i+k];
      end
    end
    for (int j = 0; j < 16; j++) begin
      block_t           tail_block;
      logic [ROW_W-1:0] tail_row;
      logic [3:0]       in_row;
      logic             carry;
      logic [ROW_W-1:0] lowest_zero;
      logic [3:0]       row_terms;
      logic [3:0]       carry_terms;
      tail_block = addr[ADDR_W*j+3 +: BLOCK_W];
      tail_row = row_of(tail_block);
      in_row = tail_block[3:0];
      carry = &in_row;
      for (int k = 0; k < ROW_W; k++) begin
        logic [ROW_W-1:0] below;
        below = ROW_W'((1 << k) - 1);
        lowest_zero[k] = ((tail_row & below) == below) && (k == ROW_W - 1 || !tail_row[k]);
      end
      for (int i = 0; i < 4; i++) begin
        carry_terms[i] = carry & (|(lowest_zero & mask_prefix[8*i +: 8]));
      end
      row_terms = bank_of({tail_row, 4'd0}, skew_row, skew_low);
      map.tail_bank[4*j +: 4] = row_terms ^ bank_of({ROW_W'(0), in_row}, skew_row, skew_low);
      map.head_bank[4*j +: 4] = row_terms ^ carry_terms ^ bank_of({ROW_W'(0), in_row + 4'd1}, skew_row, skew_low);
      map.head_row[8*j +: 8] = tail_row + ROW_W'(carry);
    end
    return map;
  endfunction

  // the pieces that each bank takes in a pass, bank b in [b] and
  // [2b+1:2b]: whether its tail and head blocks differ, and their slices
  typedef struct packed {
    logic [15:0] split;
    logic [31:0] tail_slice;
    logic [31:0] head_slice;
  } bank_plan_t;

  // next state of the corner-turn sequencer for one value of the acceptance
  typedef struct packed {
    logic [1:0] phase;
    logic [5:0] write_row;
    logic [5:0] read_row;
    logic       active;
    logic       read_go;
    logic [5:0] read_now;
    logic       release_start;
  } ct_step_t;

endpackage
