module lcu_scan_mux (
  input  logic scan_mode,
  input  logic test_in,
  input  logic function_in,
  output logic out
);

  // The two terms are kept nets, so that synthesis cannot add the consensus term (test_in & function_in),
  // which would pass test_in with scan_mode at 0.
  (* keep *) logic test_term;
  (* keep *) logic function_term;

  assign test_term = scan_mode & test_in;
  assign function_term = !scan_mode & function_in;
  assign out = test_term | function_term;

endmodule
