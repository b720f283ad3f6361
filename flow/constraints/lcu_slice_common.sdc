proc ports {args} {
  set found [get_ports $args]
  if {[llength $found] == 0} {
    error "no port matches $args"
  }
  return $found
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# A launching register may be clocked 35 ps ahead of the mean (65 ps in another slice) and a top port
# 30 ps, more than the fastest launch and way take, so every minimum input delay is 0 but the staging
# macro's read data.

# vector side: 410 ps outside the top, 80 ps across the gap and the west column
set_input_delay {*}$outside -max 490 [ports vec_in_data* vec_in_keep*]
set_input_delay {*}$outside -min 0 [ports vec_in_data* vec_in_keep*]
set_output_delay {*}$outside -max 490 [ports vec_out_data*]
set_output_delay {*}$outside -min 0 [ports vec_out_data*]

# vector output pop: vec_out_tready at 410 ps, the top's gate and a route to the farthest slice
set_input_delay {*}$outside -max 600 [ports oq_pop]
set_input_delay {*}$outside -min 0 [ports oq_pop]

# array side: 375 ps outside the top, 75 ps through the east margin
set_input_delay {*}$outside -max 450 [ports arr_drain_data*]
set_input_delay {*}$outside -min 0 [ports arr_drain_data*]
set_output_delay {*}$outside -max 450 [ports arr_feed_data*]
set_output_delay {*}$outside -min 0 [ports arr_feed_data*]

# staging macro: clock to output 218 ps and setup 50 ps, each with the 10% macro derate, and the gap
# the earliest read data comes the derated clock to output after a macro edge 35 ps ahead of the mean
set_input_delay {*}$outside -max 280 [ports stage_rd*]
set_input_delay {*}$outside -min 161 [ports stage_rd*]
set_output_delay {*}$outside -max 100 [ports stage_ce stage_we stage_addr* stage_wd*]
# the macro needs 55 ps of hold after its clock, so the slice holds its outputs 80 ps past the edge
set_output_delay {*}$outside -min -80 [ports stage_ce stage_we stage_addr* stage_wd*]

# exchange: 200 ps in each slice, 433 ps for the top's two select levels and its wires
set_output_delay {*}$outside -max 633 [ports xw_out* xr_out*]
set_output_delay {*}$outside -min 0 [ports xw_out* xr_out*]
set_input_delay {*}$outside -max 633 [ports xw_in* xr_in*]
set_input_delay {*}$outside -min 0 [ports xw_in* xr_in*]

# pass records from top registers, captured in slice registers
set records [ports wp_src* wp_hold_load wp_addr* wp_live* wp_row_pass* wp_keep_used wp_half wp_ct_beat* wp_group* \
  wp_elem16 wp_chain* skew_row* skew_low* ct_write ct_read ct_row* ct_src rp_go rp_addr* rp_live* rp_part* rp_half \
  rp_emit rp_drain rp_skew_row* rp_skew_low*]
set_input_delay {*}$outside -max 450 $records
set_input_delay {*}$outside -min 0 $records

# corner-turn commands and read-side transpose flags, pass records as well
set turn_records [ports ct_pixel ct_position* ct_place* ct_wide rp_turn_fill rp_turn_emit rp_turn_index* rp_turn_wide]
set_input_delay {*}$outside -max 450 $turn_records
set_input_delay {*}$outside -min 0 $turn_records

# top registers that steer slice logic in the same cycle
set controls [ports wp_go ct_go wr_flush half_wr core_rst_n]
set_input_delay {*}$outside -max 300 $controls
set_input_delay {*}$outside -min 0 $controls

# slice index, a tie cell at the top
set_input_delay {*}$outside -max 100 [ports slice_id*]
set_input_delay {*}$outside -min 0 [ports slice_id*]

# merge credit returns into the top's counters
set_output_delay {*}$outside -max 600 [ports mc_return*]
set_output_delay {*}$outside -min 0 [ports mc_return*]

# scan
set_input_delay {*}$outside -max 300 [ports scan_en scan_mode]
set_input_delay {*}$outside -min 0 [ports scan_en scan_mode]
set_input_delay {*}$outside -max 400 [ports scan_in*]
set_input_delay {*}$outside -min 0 [ports scan_in*]
set_output_delay {*}$outside -max 400 [ports scan_out*]
set_output_delay {*}$outside -min 0 [ports scan_out*]
