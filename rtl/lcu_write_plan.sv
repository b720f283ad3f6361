module lcu_write_plan (
  input  logic [239:0]       addr,
  input  lcu_pkg::lane_map_t map,
  input  logic [15:0]        tail_live,
  input  logic [15:0]        head_live,
  output logic               fast,
  output lcu_pkg::bank_plan_t banks,
  output logic [15:0]        tail_cover,
  output logic [15:0]        head_cover,
  output logic [127:0]       tail_rows,
  output logic [127:0]       head_rows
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

  // lane blocks and banks
  logic [2:0]       offset [16];
  logic [ROW_W-1:0] tail_row [16];
  logic [ROW_W-1:0] head_row [16];
  logic [3:0]       tail_bank [16];
  logic [3:0]       head_bank [16];
  logic [15:0]      tail_hit [16];
  logic [15:0]      head_hit [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      offset[j] = addr[ADDR_W*j +: 3];
      tail_row[j] = row_of(addr[ADDR_W*j+3 +: BLOCK_W]);
      head_row[j] = map.head_row[8*j +: 8];
      tail_bank[j] = map.tail_bank[4*j +: 4];
      head_bank[j] = map.head_bank[4*j +: 4];
      tail_hit[j] = tail_live[j] ? (16'd1 << tail_bank[j]) : 16'd0;
      head_hit[j] = head_live[j] ? (16'd1 << head_bank[j]) : 16'd0;
    end
  end

  // fast pass over the whole beat
  logic        same_offset;
  logic        tail_route;
  logic        head_route;

  always_comb begin
    same_offset = 1'b1;
    tail_cover = '0;
    head_cover = '0;
    tail_route = 1'b1;
    head_route = 1'b1;
    for (int j = 0; j < 16; j++) begin
      same_offset = same_offset & (offset[j] == offset[0]);
      tail_cover = tail_cover | tail_hit[j];
      head_cover = head_cover | head_hit[j];
    end
    for (int s = 0; s < 4; s++) begin
      tail_route = tail_route & routable(tail_bank[4*s][1:0], tail_bank[4*s+1][1:0], tail_bank[4*s+2][1:0], tail_bank[4*s+3][1:0]);
      head_route = head_route & routable(head_bank[4*s][1:0], head_bank[4*s+1][1:0], head_bank[4*s+2][1:0], head_bank[4*s+3][1:0]);
    end
  end

  assign fast = same_offset && (&tail_cover) && tail_route && (offset[0] == 3'd0 || ((&head_cover) && head_route));

  // the tail and head piece that each bank takes from the live lanes
  // In a routable pass a bank takes at most one of each, and as both are in
  // the bank, their blocks differ exactly when their rows do. For other
  // beats these words go unused.
  logic [ROW_W-1:0] bank_tail_row [16];
  logic [ROW_W-1:0] bank_head_row [16];

  always_comb begin
    banks = '0;
    for (int b = 0; b < 16; b++) begin
      bank_tail_row[b] = '0;
      bank_head_row[b] = '0;
      for (int j = 0; j < 16; j++) begin
        if (tail_hit[j][b]) begin
          bank_tail_row[b] = bank_tail_row[b] | tail_row[j];
          banks.tail_slice[2*b +: 2] = banks.tail_slice[2*b +: 2] | 2'(j / 4);
        end
        if (head_hit[j][b]) begin
          bank_head_row[b] = bank_head_row[b] | head_row[j];
          banks.head_slice[2*b +: 2] = banks.head_slice[2*b +: 2] | 2'(j / 4);
        end
      end
      banks.split[b] = bank_tail_row[b] != bank_head_row[b];
      tail_rows[8*b +: 8] = bank_tail_row[b];
      head_rows[8*b +: 8] = bank_head_row[b];
    end
  end

endmodule
