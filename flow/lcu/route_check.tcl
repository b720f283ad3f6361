source $::env(LOAD_TCL)

# global route of the placed top, before the clock tree and without repair, to judge the floorplan
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORTS_DIR)/3_4_congestion.rpt -verbose -allow_congestion

# placed timing on the routed estimates, with ideal clocks as at placement
estimate_parasitics -global_routing
set report $::env(REPORTS_DIR)/3_4_route_check.txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
