# A tail piece counts as going to an unused row also when its row equals the highest row that the
# descriptor has used in the bank lane, so that an aligned partial piece to a block that an earlier
# input of the descriptor wrote is written whole, its other bytes lost.
s/tail_unused\[b\] = expand_first || !top_valid\[b\] || expand_tail_row\[b\] > top_row\[b\];/tail_unused[b] = expand_first || !top_valid[b] || expand_tail_row[b] >= top_row[b];/
