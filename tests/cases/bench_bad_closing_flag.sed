# The read issue's registered closing flag stays low, so a waiting descriptor's input starts on the last read at the earliest.
s/closing <= closing_now || closing_next || closing_later || closing_last;/closing <= 1'b0;/
