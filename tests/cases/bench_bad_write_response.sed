s/if (write_done) begin/if (1'b1) begin/
