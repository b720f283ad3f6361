// bound into the RTL from outside, so that neither the bench nor the RTL changes
module write_pass_log (
  input logic        clk,
  input logic        rst_n,
  input logic        pass_valid,
  input logic        push,
  input logic        queue_room,
  input logic        flush,
  input logic        credits_enough,
  input logic        gate,
  input logic [31:0] pass_debit,
  input logic [15:0] pass_chain,
  input logic [31:0] mc_return,
  input logic        vec_accept,
  input logic [15:0] live
);

  bit     enabled;
  longint cycle;

  initial begin
    enabled = $test$plusargs("pass_log");
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  always_ff @(posedge clk) begin
    if (enabled && rst_n) begin
      string state;
      if (!pass_valid) begin
        state = "empty";
      end else if (push) begin
        state = live == 16'hffff ? "push fast" : $sformatf("push partial %04h", live);
      end else if (flush) begin
        state = "wait flush";
      end else if (!credits_enough) begin
        state = "wait credits";
      end else if (!queue_room) begin
        state = "wait queue";
      end else if (!gate) begin
        state = "wait gate";
      end else begin
        state = "wait";
      end
      $display("PASS %0d %s debit %08h chain %04h return %08h accept %0d", cycle, state, pass_debit, pass_chain, mc_return,
               vec_accept);
    end
  end

endmodule

bind lcu_write_issue write_pass_log u_pass_log (
  .clk            (clk),
  .rst_n          (rst_n),
  .pass_valid     (front_valid),
  .push           (push),
  .queue_room     (queue_room),
  .flush          (flush),
  .credits_enough (credits_enough),
  .gate           (gate),
  .pass_debit     (front_debit),
  .pass_chain     (front_chain),
  .mc_return      (mc_return),
  .vec_accept     (vec_accept),
  .live           (front.live)
);

module handover_log (
  input logic clk,
  input logic rst_n,
  input logic first_issued,
  input logic last_issued,
  input logic read_closing,
  input logic start_ok,
  input logic waiting,
  input logic started_event,
  input logic read_issue,
  input logic read_pass_valid,
  input logic read_credit_ok,
  input logic [5:0] feed_credits,
  input logic [3:0] queue_free,
  input logic [1:0] handed_behind
);

  bit     enabled;
  longint cycle;

  initial begin
    enabled = $test$plusargs("pass_log");
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  always_ff @(posedge clk) begin
    if (enabled && rst_n && (first_issued || last_issued || started_event || (waiting && !start_ok) || read_closing)) begin
      $display("HAND %0d first_read %0d last_read %0d closing %0d start_ok %0d waiting %0d started %0d behind %0d read_issue %0d read_valid %0d credit_ok %0d feed_credits %0d queue_free %0d",
               cycle, first_issued, last_issued, read_closing, start_ok, waiting, started_event, handed_behind,
               read_issue, read_pass_valid, read_credit_ok, feed_credits, queue_free);
    end
  end

endmodule

bind lcu_sequencer handover_log u_handover_log (
  .clk             (clk),
  .rst_n           (rst_n),
  .first_issued    (first_issued),
  .last_issued     (last_issued),
  .read_closing    (read_closing),
  .start_ok        (start_ok),
  .waiting         (waiting),
  .started_event   (started_event),
  .read_issue      (u_read_issue.issue),
  .read_pass_valid (u_read_issue.pass_valid),
  .read_credit_ok  (u_read_issue.credit_ok),
  .feed_credits    (u_read_issue.feed_credits),
  .queue_free      (u_read_issue.queue_free),
  .handed_behind   (handed_behind)
);
