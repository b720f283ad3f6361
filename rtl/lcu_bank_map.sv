module lcu_bank_map (
  input  logic [1:0]   slice_id,
  input  logic [239:0] addr,
  input  logic [15:0]  live,
  input  logic         tail_enable,
  input  logic         head_enable,
  input  logic         end_head,
  input  logic         end_tail,
  input  logic         by_block,
  input  logic [31:0]  skew_row,
  input  logic [5:0]   skew_low,
  output logic [3:0]   bank_tail_present,
  output logic [3:0]   bank_head_present,
  output logic [47:0]  bank_tail_block,
  output logic [47:0]  bank_head_block,
  output logic [11:0]  bank_offset,
  output logic [7:0]   bank_tail_lane,
  output logic [7:0]   bank_head_lane,
  output logic [3:0]   lane_live,
  output logic [11:0]  lane_offset,
  output logic [3:0]   lane_tail,
  output logic [31:0]  lane_swap
);

  import lcu_pkg::*;

  block_t     tail_block [16];
  block_t     head_block [16];
  logic [2:0] offset [16];
  logic [3:0] tail_bank [16];
  logic [3:0] head_bank [16];
  logic       has_head [16];
  logic       tail_on [16];
  logic       head_on [16];

  // blocks and banks of every lane
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      tail_block[j] = addr[15*j+3 +: 12];
      head_block[j] = tail_block[j] + 1'b1;
      offset[j] = addr[15*j +: 3];
      has_head[j] = (offset[j] != 3'd0);
      tail_bank[j] = bank_of(tail_block[j], skew_row, skew_low);
      head_bank[j] = bank_of(head_block[j], skew_row, skew_low);
    end
  end

  // with end_head, a lane that ends its row with an offset gives its head
  // only, and with end_tail its tail only
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      tail_on[j] = tail_enable && !(end_head && has_head[j] && (&tail_block[j][3:0]));
      head_on[j] = head_enable && has_head[j] && !(end_tail && (&tail_block[j][3:0]));
    end
  end

  // pieces arriving at each own bank
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      bank_tail_present[q] = 1'b0;
      bank_head_present[q] = 1'b0;
      bank_tail_block[12*q +: 12] = '0;
      bank_head_block[12*q +: 12] = '0;
      bank_offset[3*q +: 3] = '0;
      bank_tail_lane[2*q +: 2] = '0;
      bank_head_lane[2*q +: 2] = '0;
      for (int j = 0; j < 16; j++) begin
        if (live[j] && tail_on[j] && tail_bank[j] == {slice_id, 2'(q)}) begin
          bank_tail_present[q] = 1'b1;
          bank_tail_block[12*q +: 12] = bank_tail_block[12*q +: 12] | tail_block[j];
          bank_offset[3*q +: 3] = bank_offset[3*q +: 3] | offset[j];
          bank_tail_lane[2*q +: 2] = bank_tail_lane[2*q +: 2] | 2'(j);
        end
        if (live[j] && head_on[j] && head_bank[j] == {slice_id, 2'(q)}) begin
          bank_head_present[q] = 1'b1;
          bank_head_block[12*q +: 12] = bank_head_block[12*q +: 12] | head_block[j];
          bank_offset[3*q +: 3] = bank_offset[3*q +: 3] | offset[j];
          bank_head_lane[2*q +: 2] = bank_head_lane[2*q +: 2] | 2'(j);
        end
      end
    end
  end

  // own source lanes and their level 3 and 4 routes
  // With by_block a piece goes to the exchange lane of its block's low bits.
  // The four lanes of a slice then write four consecutive blocks, so their
  // pieces of one part never meet, whatever the masks.
  logic [1:0] own_tail_dest [4];
  logic [1:0] own_head_dest [4];
  logic [7:0] position_dest;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      lane_live[q] = live[{slice_id, 2'(q)}];
      lane_offset[3*q +: 3] = offset[{slice_id, 2'(q)}];
      lane_tail[q] = tail_on[{slice_id, 2'(q)}];
      own_tail_dest[q] = by_block ? tail_block[{slice_id, 2'(q)}][1:0] : tail_bank[{slice_id, 2'(q)}][1:0];
      own_head_dest[q] = by_block ? head_block[{slice_id, 2'(q)}][1:0] : head_bank[{slice_id, 2'(q)}][1:0];
    end
    for (int p = 0; p < 8; p++) begin
      for (int q = 0; q < 4; q++) begin
        if (3'(p) >= lane_offset[3*q +: 3]) begin
          position_dest[2*q +: 2] = own_tail_dest[q];
        end else begin
          position_dest[2*q +: 2] = own_head_dest[q];
        end
      end
      lane_swap[4*p +: 4] = swap_controls(lane_live, position_dest);
    end
  end

endmodule
