source $::env(LOAD_TCL)
source [file join [file dirname [info script]] .. stages checks.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)
repair_design
detailed_placement
improve_placement

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
repair_timing -setup
detailed_placement

check_placement -verbose
check_constraints
check_supplies

estimate_parasitics -placement
report_design_area
report_cell_usage -verbose > $::env(REPORTS_DIR)/3_3_place_cells.txt

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] [file rootname $::env(OUT_DB)].v
