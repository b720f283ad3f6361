# In lane 9 of slice 0's bank maps only, a lane that ends its row with an offset also gives its tail in a pass with a riding head.
s/tail_on\[j\] = tail_enable \&\& !(end_head \&\& has_head\[j\] \&\& (\&tail_block\[j\]\[3:0\]));/tail_on[j] = tail_enable \&\& !((slice_id != 2'd0 || j != 9) \&\& end_head \&\& has_head[j] \&\& (\&tail_block[j][3:0]));/
