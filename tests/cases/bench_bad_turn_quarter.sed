/fill_enable\[k\]\[c\] <= fill_issue/ s/2'(k) == issue_place \&\&/(2'(k) == issue_place || (k == 1 \&\& c == 5)) \&\&/
