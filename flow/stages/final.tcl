source $::env(LOAD_TCL)
source [file join [file dirname [info script]] checks.tcl]

check_placement -verbose
check_supplies

# extraction drops the router's patches, so the layout is written first
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] [file rootname $::env(OUT_DB)].v

set faults {}
if {[info exists ::env(EXTRACT_TOOL_ARGS)]} {
  set faults $::env(EXTRACT_TOOL_ARGS)
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$faults
set spef [file rootname $::env(OUT_DB)].spef
write_spef $spef
read_spef $spef
read_sdc $::env(SDC_FILE)

set report $::env(REPORTS_DIR)/6_final.txt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_latency -corner ss -digits 1 >> $report
report_clock_latency -corner ff -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_cell_usage -verbose > $::env(REPORTS_DIR)/6_final_cells.txt
