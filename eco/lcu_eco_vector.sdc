# vector side at the revised 410 ps, whatever the base's files give
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 410 [direction input vec_*]
set_input_delay {*}$core -min 0 [direction input vec_*]
set_output_delay {*}$core -max 410 [direction output vec_*]
set_output_delay {*}$core -min 0 [direction output vec_*]
