module lcu_loop_count (
  input  logic        clk,
  input  logic        load,
  input  logic [31:0] count,
  input  logic        next,
  output logic        last,
  output logic [3:0]  advance,
  output logic [3:0]  advance_after
);

  logic [7:0] limit [4];
  logic [7:0] counter [4];
  logic [3:0] wrap;
  logic [3:0] near;
  logic [3:0] zero;
  logic [3:0] inner;
  logic       step;

  // level k steps when every level below it wraps
  function automatic logic [3:0] advancing(logic [3:0] wraps);
    logic [3:0] levels;
    levels[0] = !wraps[0];
    levels[1] = wraps[0] && !wraps[1];
    levels[2] = wraps[0] && wraps[1] && !wraps[2];
    levels[3] = wraps[0] && wraps[1] && wraps[2] && !wraps[3];
    return levels;
  endfunction

  always_comb begin
    inner[0] = wrap[0];
    inner[1] = wrap[0] && wrap[1];
    inner[2] = wrap[0] && wrap[1] && wrap[2];
    inner[3] = wrap[0] && wrap[1] && wrap[2] && wrap[3];
    advance = advancing(wrap);
  end

  assign step = next && !last;

  // Each level keeps its compares in registers beside its counter: wrap
  // (counter at the limit), near (one below it) and zero (a limit of 0), so
  // the next level to advance is known a cycle ahead without a compare.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (load) begin
        limit[k] <= count[8*k +: 8];
        counter[k] <= 8'd0;
        wrap[k] <= (count[8*k +: 8] == 8'd0);
        near[k] <= (count[8*k +: 8] == 8'd1);
        zero[k] <= (count[8*k +: 8] == 8'd0);
      end else if (step) begin
        if (advance[k]) begin
          counter[k] <= counter[k] + 8'd1;
          wrap[k] <= near[k];
          near[k] <= (counter[k] + 8'd2 == limit[k]);
        end else if (inner[k]) begin
          counter[k] <= 8'd0;
          wrap[k] <= zero[k];
          near[k] <= (limit[k] == 8'd1);
        end
      end
    end
  end

  // the level that advances at the step after this edge, so that its stride
  // can be chosen a cycle ahead
  logic [3:0] wrap_after;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (load) begin
        wrap_after[k] = (count[8*k +: 8] == 8'd0);
      end else if (step && advance[k]) begin
        wrap_after[k] = near[k];
      end else if (step && inner[k]) begin
        wrap_after[k] = zero[k];
      end else begin
        wrap_after[k] = wrap[k];
      end
    end
  end

  assign advance_after = advancing(wrap_after);

  // last, with every level at its limit, is registered from the same next
  // values, so that the loads that wait for it start from a register
  always_ff @(posedge clk) begin
    last <= &wrap_after;
  end

endmodule
