# The registered closing flag stays low, so a waiting descriptor's input starts on the last read at the earliest.
s/read_closing_q <= read_closing;/read_closing_q <= 1'b0;/
