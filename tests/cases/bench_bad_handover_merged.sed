# The hand-over waits for the merge to be counted, a cycle after the merged flag, as before the write issue registered it ahead.
s/(merged_count != 2'd0 || credits_back)/(merged_count != 2'd0)/
