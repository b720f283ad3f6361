set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

set_thread_count $::env(NUM_CORES)

# slow-corner libraries, macros last because the first library sets the units
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(LIB_FILES)
set_dont_use -unless_named $::env(CLOCK_GATE_CELL)
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF)] {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

set_tie_cells -per_port -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)
set_port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]

# design
set blackboxes {}
foreach module [split [string trim [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]]] {
  if {$module ne ""} { lappend blackboxes -blackbox $module }
}

# modules named here keep their ports and borders, so that no logic is folded across them
if {[info exists ::env(SYNTH_KEEP_MODULES)] && [string trim $::env(SYNTH_KEEP_MODULES)] ne ""} {
  set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP_MODULES)
}

# a build for counts by unit keeps every module, with logic still optimised across their borders
if {[info exists ::env(SYNTH_HIERARCHICAL)] && $::env(SYNTH_HIERARCHICAL)} {
  set_keep_hierarchy -all -across
}
read_rtl -top $design -ignore_assertions {*}$blackboxes {*}$::env(VERILOG_FILES)

# registers pair by name with the RTL and keep its polarity, for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# registers whose enable arrives too late for a gate's setup and earlier clock keep their multiplexer
set ungated {}
if {[info exists ::env(UNGATED_REGISTERS)] && [string trim $::env(UNGATED_REGISTERS)] ne ""} {
  set ungated [list -except $::env(UNGATED_REGISTERS)]
}
set_clock_gating -cells $::env(CLOCK_GATE_CELL) {*}$ungated

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)
# port delays count from the registers' mean clock arrival once the tree is built, so no tree depth is added at the ports
set_clock_latency 0 [all_clocks]

synthesize -stages $results/1_synth_hints

write_hints $results/1_synth_hints
write_netlist $results/1_synth.v
write_register_record $results/1_synth_registers.tsv

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_paths.txt
report_results
