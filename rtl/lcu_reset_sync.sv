module lcu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Bypass in test modes so that the reset stays controllable from the pin. The multiplexer is a module
  // that synthesis keeps whole, because one folded with the flops keeps the raw reset in the functional path.
  lcu_scan_mux u_bypass (
    .scan_mode   (scan_mode),
    .test_in     (rst_in_n),
    .function_in (second),
    .out         (rst_out_n)
  );

endmodule
