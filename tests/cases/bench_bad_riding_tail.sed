# In slice 0 only, a lane that ends its row with an offset also gives its tail in a pass with a riding head.
s/tail_on\[j\] = tail_enable \&\& !(end_head \&\& has_head\[j\] \&\& (\&tail_block\[j\]\[3:0\]));/tail_on[j] = tail_enable \&\& !(slice_id != 2'd0 \&\& end_head \&\& has_head[j] \&\& (\&tail_block[j][3:0]));/
