/^      aw_held <= 1'b0;$/d
