module lcu_read_plan (
  input  logic [239:0]       addr,
  input  lcu_pkg::lane_map_t map,
  output logic               fast,
  output logic [15:0]        apart,
  output logic [15:0]        joined,
  output logic [15:0]        rides,
  output logic [15:0]        clash,
  output logic [255:0]       share,
  output logic [15:0]        first,
  output logic [255:0]       xsel
);

  import lcu_pkg::*;

  // a 2-level butterfly over four lanes reaches the destination lanes
  function automatic logic routable(logic [1:0] lane0, logic [1:0] lane1, logic [1:0] lane2, logic [1:0] lane3);
    logic even_a;
    logic odd_a;
    logic even_b;
    logic odd_b;
    even_a = lane0[0] ? lane1[1] : lane0[1];
    odd_a = lane0[0] ? lane0[1] : lane1[1];
    even_b = lane2[0] ? lane3[1] : lane2[1];
    odd_b = lane2[0] ? lane2[1] : lane3[1];
    return (lane0[0] != lane1[0]) && (lane2[0] != lane3[0]) && (even_a != even_b) && (odd_a != odd_b);
  endfunction

  // lane offsets and banks
  logic [2:0]  offset [16];
  logic [3:0]  tail_bank [16];
  logic [3:0]  head_bank [16];
  logic [15:0] tail_hit [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      offset[j] = addr[ADDR_W*j +: 3];
      tail_bank[j] = map.tail_bank[4*j +: 4];
      head_bank[j] = map.head_bank[4*j +: 4];
      tail_hit[j] = 16'd1 << tail_bank[j];
    end
  end

  // fast pass over the whole beat
  // A beat with a nonzero offset reads at least 17 blocks, one more than a
  // pass can read, so only aligned beats with 16 distinct banks qualify.
  logic        aligned;
  logic [15:0] tail_cover;
  logic [1:0]  reader [16];
  logic        route;

  always_comb begin
    aligned = 1'b1;
    tail_cover = '0;
    for (int j = 0; j < 16; j++) begin
      aligned = aligned & (offset[j] == 3'd0);
      tail_cover = tail_cover | tail_hit[j];
    end
    for (int b = 0; b < 16; b++) begin
      reader[b] = '0;
      for (int j = 0; j < 16; j++) begin
        reader[b] = reader[b] | ({2{tail_hit[j][b]}} & 2'(j % 4));
      end
    end
    route = 1'b1;
    for (int s = 0; s < 4; s++) begin
      route = route & routable(reader[4*s], reader[4*s+1], reader[4*s+2], reader[4*s+3]);
    end
  end

  assign fast = aligned && (&tail_cover) && route;

  // lanes j < k at bit 16k + j that may go in one pass
  // A bank gives one block a pass, with one rotation, so the two lanes must
  // have one offset, and a tail and a head part may meet in a bank only when
  // they are the same block. Same bank and same row means the same block.
  function automatic logic pair_routes(int j, int k, logic [3:0] bank_j, logic [3:0] bank_k);
    if (bank_j[3:2] != bank_k[3:2]) begin
      return 1'b1;
    end
    if ((bank_j[1:0] ^ bank_k[1:0]) == 2'd1) begin
      return 1'((j ^ k) & 1);
    end
    return (j % 4) != (k % 4);
  endfunction

  logic [ROW_W-1:0] tail_row [16];
  logic [ROW_W-1:0] head_row [16];

  // a lane whose two parts are in one bank is read a part a pass
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      apart[j] = offset[j] != 3'd0 && tail_bank[j] == head_bank[j];
    end
  end

  // joined lanes
  // An apart lane ends its row. When the lane below reads the block before it
  // at the same offset, that lane's head is this lane's tail block, so the
  // tail is read whole at offset 0 in the lower lane's passes, which set the
  // bank's rotation.
  always_comb begin
    joined[0] = 1'b0;
    for (int k = 1; k < 16; k++) begin
      joined[k] = apart[k] && addr[ADDR_W*(k-1) +: ADDR_W] == {addr[ADDR_W*k+7 +: ROW_W], 4'he, offset[k]};
    end
  end

  // pairs of lanes, each lane with the parts that it takes in a shared pass
  logic [15:0]  with_head;
  logic [15:0]  shared;
  logic [255:0] pair;

  always_comb begin
    pair = '0;
    for (int j = 0; j < 16; j++) begin
      tail_row[j] = row_of(addr[ADDR_W*j+3 +: BLOCK_W]);
      head_row[j] = map.head_row[8*j +: 8];
      with_head[j] = offset[j] != 3'd0 && !apart[j];
      shared[j] = !apart[j] || joined[j];
    end
    for (int k = 1; k < 16; k++) begin
      for (int j = 0; j < k; j++) begin
        pair[16*k+j] = shared[j] && shared[k] && offset[j] == offset[k] && tail_bank[j] != tail_bank[k]
          && pair_routes(j, k, tail_bank[j], tail_bank[k])
          && (!with_head[j] || !with_head[k] || (head_bank[j] != head_bank[k]
            && pair_routes(j, k, head_bank[j], head_bank[k])))
          && (!with_head[k] || tail_bank[j] != head_bank[k] || tail_row[j] == head_row[k])
          && (!with_head[j] || head_bank[j] != tail_bank[k] || head_row[j] == tail_row[k]);
      end
    end
  end

  // a joined lane and the lane below it share every pass
  function automatic logic pair_of(logic [255:0] pairs, int a, int b);
    return a < b ? pairs[16*b+a] : pairs[16*a+b];
  endfunction

  logic [255:0] with_group;

  always_comb begin
    with_group = '0;
    share = '0;
    for (int a = 0; a < 16; a++) begin
      for (int b = 0; b < 16; b++) begin
        if (a != b) begin
          with_group[16*b+a] = pair_of(pair, a, b)
            && (b == 0 || !joined[b] || b - 1 == a || pair_of(pair, a, b - 1))
            && (b == 15 || !joined[(b+1) % 16] || b + 1 == a || pair_of(pair, a, b + 1));
        end
      end
    end
    for (int k = 1; k < 16; k++) begin
      for (int j = 0; j < k; j++) begin
        share[16*k+j] = with_group[16*k+j]
          && (j == 0 || !joined[j] || with_group[16*k+j-1])
          && (!joined[j+1] || j + 1 == k || with_group[16*k+j+1]);
      end
    end
  end

  // the head that rides
  // An apart lane whose head block is the tail block of the lane above, at
  // the same offset, may read its head in that lane's pass, because the bank
  // gives that block at that rotation anyway. Such a pass uses PART_END_HEAD,
  // so no other lane may end its row with a head part. One lane a beat rides,
  // and clash holds the lanes whose heads do not route with its head.
  logic [15:0] row_end;
  logic [15:0] candidate;
  logic [15:0] clash_of [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      row_end[j] = with_head[j] && (&addr[ADDR_W*j+3 +: 4]);
    end
    candidate[15] = 1'b0;
    for (int k = 0; k < 15; k++) begin
      candidate[k] = apart[k] && row_end == 16'h0000 && !apart[k+1]
        && addr[ADDR_W*(k+1) +: ADDR_W] == {head_row[k], 4'h0, offset[k]};
    end
    for (int k = 0; k < 16; k++) begin
      for (int j = 0; j < 16; j++) begin
        clash_of[k][j] = j != k && with_head[j]
          && (head_bank[j] == head_bank[k] || !pair_routes(k, j, head_bank[k], head_bank[j]));
      end
    end
  end

  always_comb begin
    rides = candidate & (~candidate + 16'd1);
    clash = '0;
    for (int k = 0; k < 16; k++) begin
      clash = clash | ({16{rides[k]}} & clash_of[k]);
    end
  end

  // the lanes of the first pass, led by lane 0
  logic [15:0] with_first;

  always_comb begin
    with_first[0] = 1'b1;
    for (int k = 1; k < 16; k++) begin
      with_first[k] = share[16*k];
    end
    for (int k = 0; k < 16; k++) begin
      first[k] = with_first[k];
      for (int j = 1; j < k; j++) begin
        if (with_first[j] && !share[16*k+j]) begin
          first[k] = 1'b0;
        end
      end
    end
  end

  // exchange selects, byte lane n = 8j + k of the destination
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      for (int k = 0; k < 8; k++) begin
        logic tail_byte;
        tail_byte = (4'(k) + {1'b0, offset[j]}) < 4'd8;
        xsel[2*(8*j+k) +: 2] = tail_byte ? tail_bank[j][3:2] : head_bank[j][3:2];
      end
    end
  end

endmodule
