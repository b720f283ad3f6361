s/^\(core_clk	u_slice_2\/w3_pieces\[250\]\$_DFF_P_\/CLK	u_slice_2	flop	\)507\.0	530\.0$/\1612.0	640.0/
s/^\(u_slice_3	core_clk	1	\)247\.0	259\.0$/\1287.0	299.0/
