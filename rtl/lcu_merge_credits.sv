module lcu_merge_credits (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] debit,
  input  logic [31:0] charge,
  input  logic [15:0] refund,
  input  logic        take,
  input  logic        hold,
  input  logic [31:0] next_debit,
  input  logic [31:0] credit_return,
  output logic        enough,
  output logic        full,
  output logic        full_next
);

  import lcu_pkg::*;

  localparam int COUNT_W = $clog2(LANE_ENTRIES + 4);
  localparam logic [COUNT_W-1:0] ENTRIES = COUNT_W'(LANE_ENTRIES);

  // one counter of free merge entries per bank lane
  // Its compares are registered with it: each outcome of this cycle's
  // debit is worked out, and take only selects one. The counter takes the
  // charge, the entries that the pass takes less those that its chained
  // pieces free, and gets back at once the entry that a lone chained piece
  // frees, while admission asks for the whole debit.
  logic [COUNT_W-1:0] credit [16];
  logic [COUNT_W-1:0] kept [16];
  logic [COUNT_W-1:0] spent [16];
  logic [15:0]        lane_full;
  logic [15:0]        kept_full;
  logic [15:0]        spent_full;

  function automatic logic [2:0] thresholds(logic [COUNT_W-1:0] count);
    return {count >= COUNT_W'(3), count >= COUNT_W'(2), count >= COUNT_W'(1)};
  endfunction

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      kept[b] = credit[b] + COUNT_W'(credit_return[2*b +: 2]);
      spent[b] = kept[b] + COUNT_W'(refund[b]) - COUNT_W'(charge[2*b +: 2]);
      kept_full[b] = kept[b] == ENTRIES;
      spent_full[b] = spent[b] == ENTRIES;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (!rst_n) begin
        credit[b] <= ENTRIES;
        lane_full[b] <= 1'b1;
      end else if (take) begin
        credit[b] <= spent[b];
        lane_full[b] <= spent_full[b];
      end else begin
        credit[b] <= kept[b];
        lane_full[b] <= kept_full[b];
      end
    end
  end

  // returns of this cycle count from the next one
  // Enough is registered for the debit of the pass that waits to be taken
  // after the edge: debit when it still waits, else next_debit.
  function automatic logic covers(logic [2:0] levels, logic [1:0] count);
    case (count)
      2'd0: return 1'b1;
      2'd1: return levels[0];
      2'd2: return levels[1];
      default: return levels[2];
    endcase
  endfunction

  // Each slice's four lanes keep a flag of their own beside their counters,
  // and enough is the four flags together.
  logic [15:0]            held_enough;
  logic [15:0]            kept_enough;
  logic [15:0]            spent_enough;
  (* keep *) logic [3:0]  held_all;
  (* keep *) logic [3:0]  kept_all;
  (* keep *) logic [3:0]  spent_all;
  logic [3:0]             slice_enough;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      held_enough[b] = covers(thresholds(kept[b]), debit[2*b +: 2]);
      kept_enough[b] = covers(thresholds(kept[b]), next_debit[2*b +: 2]);
      spent_enough[b] = covers(thresholds(spent[b]), next_debit[2*b +: 2]);
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      held_all[s] = &held_enough[4*s +: 4];
      kept_all[s] = &kept_enough[4*s +: 4];
      spent_all[s] = &spent_enough[4*s +: 4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_enough <= 4'd0;
    end else if (take) begin
      slice_enough <= spent_all;
    end else if (hold) begin
      slice_enough <= held_all;
    end else begin
      slice_enough <= kept_all;
    end
  end

  assign enough = &slice_enough;

  assign full = &lane_full;
  assign full_next = take ? &spent_full : &kept_full;

endmodule
