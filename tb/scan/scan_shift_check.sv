module scan_shift_check #(
  parameter int CHAINS = 8,
  parameter int EXTRA = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit inverted [CHAINS];
  int out_bit [CHAINS];
  int cycles;
  int seed;
  int failures;

  bit   pattern [CHAINS][$];
  logic seen [CHAINS][$];

  initial begin
    int value;

    // chain table
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("inverted_%0d=%%d", k), value) ||
          !$value$plusargs($sformatf("out_%0d=%%d", k), out_bit[k])) begin
        $fatal(1, "scan shift: no traced length, parity or output for chain %0d", k);
      end
      inverted[k] = value[0];
      if (length[k] < 1) $fatal(1, "scan shift: chain %0d has length %0d", k, length[k]);
      if (length[k] + EXTRA > cycles) cycles = length[k] + EXTRA;
    end
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < cycles; t++) pattern[k].push_back($urandom_range(1));
    end
    $display("scan shift: %0d chains, %0d cycles, seed %0d", CHAINS, cycles, seed);

    // shift: a bit is set up before each rising edge, and the outputs are read after it
    // the edges before the first bit shift in x, so that no known value enters early
    scan_in = 'x;
    @(negedge clk);
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][t];
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) seen[k].push_back(scan_out[out_bit[k]]);
    end

    // compare
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int first_known;
      int wrong;
      int lag;
      first_known = -1;
      for (int t = 0; t < cycles; t++) begin
        if (!$isunknown(seen[k][t])) begin
          first_known = t;
          break;
        end
      end
      wrong = 0;
      for (int t = length[k] - 1; t < cycles; t++) begin
        if (seen[k][t] !== (pattern[k][t - length[k] + 1] ^ inverted[k])) wrong++;
      end

      // the chains start unknown, so the first known output comes after exactly the chain's length
      if (wrong == 0 && first_known == length[k] - 1) begin
        $display("scan shift: chain %0d: %0d flops, %s, %0d bits returned, first known at cycle %0d",
                 k, length[k], inverted[k] ? "inverting" : "not inverting", cycles - length[k] + 1, first_known);
        continue;
      end
      failures++;
      lag = -1;
      for (int d = length[k] > 64 ? length[k] - 64 : 1; d <= length[k] + 64 && lag < 0; d++) begin
        for (bit flip = 0; ; flip = 1) begin
          int misses;
          misses = 0;
          for (int t = d - 1; t < cycles; t++) begin
            if (seen[k][t] !== (pattern[k][t - d + 1] ^ flip)) misses++;
          end
          if (misses == 0) lag = d;
          if (flip) break;
        end
      end
      $error("scan shift: chain %0d: traced %0d flops, %0d of %0d bits wrong, first known at cycle %0d, %s",
             k, length[k], wrong, cycles - length[k] + 1, first_known,
             lag < 0 ? "no length matches the output" : $sformatf("the output matches a length of %0d", lag));
    end

    if (failures == 0) $display("scan shift: PASS, %0d chains", CHAINS);
    else $error("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
