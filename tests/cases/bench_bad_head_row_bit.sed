# Row bit 5 of lane 8's head is left out of the head row that each bank takes, in both planners of the write issue.
s/bank_head_row\[b\] = bank_head_row\[b\] | head_row\[j\];/bank_head_row[b] = bank_head_row[b] | (j == 8 ? head_row[j] \& 8'hdf : head_row[j]);/
