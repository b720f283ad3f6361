source $::env(LOAD_TCL)
source [file join [file dirname [info script]] checks.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set congestion {}
if {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose {*}$congestion

estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# repair on the routed estimates, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
check_constraints
global_connect

estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set report $::env(REPORTS_DIR)/5_1_global_route.txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
