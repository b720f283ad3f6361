# laypnr's setup repair stops at the worst end when that end cannot be closed; on the routed slice
# that left input-to-register ends 3 ps short behind a vector output that sign-off times 16 to 35 ps
# better than the flow, so the repair goes on to the ends within its reach
set_opt_config -close_reachable 1
