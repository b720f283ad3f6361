# Lane 3 always counts as sharing the leader's pass, in the picks of a beat's second and later
# passes only (the first pass of a beat is picked as in the RTL).
s/function automatic logic \[15:0\] pick_lanes(logic \[15:0\] remain, logic \[511:0\] pairs);/function automatic logic [15:0] pick_lanes(logic [15:0] remain, logic [511:0] pairs, logic fault);/
s/if (leader\[j\] \&\& pairs\[16\*k+j\]) begin/if ((leader[j] \&\& pairs[16*k+j]) || (fault \&\& k == 3 \&\& j == 2)) begin/
s/pick <= pick_lanes(remain, plan_pairs);/pick <= pick_lanes(remain, plan_pairs, 1'b0);/
s/pick <= pick_lanes(pick_next, plan_pairs);/pick <= pick_lanes(pick_next, plan_pairs, 1'b1);/
