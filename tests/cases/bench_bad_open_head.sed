# A lone chained head piece clears the chain marks of the open head piece in every bank lane.
s/if (merge_touch \&\& !(merge_lone \&\& merge_head_only)) begin/if (merge_touch) begin/
