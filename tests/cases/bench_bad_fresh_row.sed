# A tail piece counts as going to an unused block at the first pass of every beat, not only of the
# descriptor, so that an aligned partial piece to a block that an earlier input of the descriptor
# wrote is written whole, its other bytes lost.
s/tail_unused\[b\] = expand_first || !written\[b\]\[expand_tail_row\[b\]\];/tail_unused[b] = expand_start || !written[b][expand_tail_row[b]];/
