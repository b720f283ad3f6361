source $::env(LOAD_TCL)
source [file join [file dirname [info script]] .. stages checks.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

check_constraints
check_macros
check_supplies -floorplanning

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
