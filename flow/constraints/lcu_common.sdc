proc ports {args} {
  set found [get_ports $args]
  if {[llength $found] == 0} {
    error "no port matches $args"
  }
  return $found
}

proc direction {direction args} {
  set found [get_ports -filter "direction == $direction" $args]
  if {[llength $found] == 0} {
    error "no $direction port matches $args"
  }
  return $found
}

# derates
# The staging macros are the top's only cells with a typical view alone; the bank macros sit
# inside the slices, which the top times by their own views.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# vector side: the specification's 333 ps, constrained at the revised 410 ps from the start
set_input_delay {*}$core -max 410 [direction input vec_*]
set_input_delay {*}$core -min 0 [direction input vec_*]
set_output_delay {*}$core -max 410 [direction output vec_*]
set_output_delay {*}$core -min 0 [direction output vec_*]

# array side
set_input_delay {*}$core -max 375 [direction input arr_*]
set_input_delay {*}$core -min 0 [direction input arr_*]
set_output_delay {*}$core -max 375 [direction output arr_*]
set_output_delay {*}$core -min 0 [direction output arr_*]

# AXI4-Lite
set_input_delay {*}$axi -max 750 [direction input axil_*]
set_input_delay {*}$axi -min 0 [direction input axil_*]
set_output_delay {*}$axi -max 750 [direction output axil_*]
set_output_delay {*}$axi -min 0 [direction output axil_*]

# scan
set_input_delay {*}$core -max 400 [ports scan_in* scan_en scan_mode]
set_input_delay {*}$core -min 0 [ports scan_in* scan_en scan_mode]
set_output_delay {*}$core -max 400 [ports scan_out*]
set_output_delay {*}$core -min 0 [ports scan_out*]

# resets
# They count from the clock's edge at its pin, not from the mean arrival, because the tree's latency at
# a reference register would otherwise eat the one-period bound below.
set_input_delay -clock core_clk 0 [ports core_rst_n]
set_input_delay -clock axi_clk 0 [ports axi_rst_n]
# the resets are asserted asynchronously, so each keeps a bound of one period from its pin through the
# synchronizers' clear to the registers and outputs behind them
set_max_delay -ignore_clock_latency 833 -from [ports core_rst_n axi_rst_n]
# the ready and valid outputs fall with a reset at once; their bound is the same period inside the
# block, so it adds the 750 ps output budget that the timer takes off it
set_max_delay -ignore_clock_latency 1583 -from [ports axi_rst_n] -to [ports axil_awready axil_wready axil_arready axil_bvalid axil_rvalid]
# the core domain's ready output, one period inside the block and its 410 ps budget outside
set_max_delay -ignore_clock_latency 1243 -from [ports core_rst_n] -to [ports vec_in_tready]
# the drain credit output, one period inside the block and its 375 ps budget outside
set_max_delay -ignore_clock_latency 1208 -from [ports core_rst_n] -to [ports arr_drain_credit]
# the resets are asserted asynchronously and released through their synchronizers, so they have no hold check
set_false_path -hold -from [ports core_rst_n axi_rst_n]
