s/ \&\& (odd_a != odd_b);/ \&\& 1'b1;/
