s/if (leader\[j\] \&\& pairs\[16\*k+j\]) begin/if (1'b1) begin/
