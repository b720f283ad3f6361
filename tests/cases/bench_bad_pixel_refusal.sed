s/(desc.elem16 ? desc.channels\[0\] == 1'b0 : desc.channels\[1:0\] != 2'b11)/1'b0/
