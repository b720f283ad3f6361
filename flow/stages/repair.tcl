source $::env(LOAD_TCL)
source [file join [file dirname [info script]] checks.tcl]

# timing on the extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(OUT_DB)]_before.spef
write_spef $spef
read_spef $spef
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# repair, then route what changed, with the layout tool's own settings for it where a level names them
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
  source $::env(REPAIR_HOOK)
}
remove_fillers
global_route -start_incremental
# Setup is repaired in a session of the slow corner alone and hold in one of both corners, because
# the SDC's reference register for the port delays is the one nearest the mean at every corner loaded,
# and sign-off picks it one corner at a time.
if {$::env(REPAIR) eq "setup"} {
  # Detours of the detailed route can leave a long net over the slew limit. A level that sets this
  # repairs them here on the extracted wires, ahead of setup.
  if {[info exists ::env(ROUTED_REPAIR_DESIGN)] && $::env(ROUTED_REPAIR_DESIGN)} {
    repair_design
  }
  repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN)
  # The setup repair can leave a weak new driver on a long wire: in run t36 an AO221x1 across a
  # slice reached 0.339 ns against 0.32 once routed. Slew and load are repaired again after it, with
  # a margin for the detailed route.
  if {[info exists ::env(ROUTED_REPAIR_DESIGN)] && $::env(ROUTED_REPAIR_DESIGN)} {
    repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(ROUTED_SLEW_MARGIN)
  }
} elseif {$::env(REPAIR) eq "slew"} {
  repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(ROUTED_SLEW_MARGIN)
} else {
  # The wires that the setup stage routed for its new buffers can detour: in run t43 a BUFx2 drove
  # 190 um of wire to a slice pin 48 um away, 0.545 ns against 0.32. Slew and load are repaired
  # once more on those extracted wires, ahead of hold.
  if {[info exists ::env(ROUTED_REPAIR_DESIGN)] && $::env(ROUTED_REPAIR_DESIGN)} {
    repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(ROUTED_SLEW_MARGIN)
  }
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
  if {[info exists ::env(TRIM_HOLD_ENDS)]} {
    source [file join [file dirname [info script]] trim_hold.tcl]
  }
  if {[info exists ::env(PORT_BUFFER_SIZES)]} {
    source [file join [file dirname [info script]] port_buffers.tcl]
  }
}
detailed_placement
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set route_report $::env(REPORTS_DIR)/[file rootname [file tail $::env(OUT_DB)]]_drc.rpt
detailed_route -output_drc $route_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
source [file join [file dirname [info script]] route_rounds.tcl]
reroute_violations $route_report $::env(ROUTE_FIX_ROUNDS)

write_db $::env(OUT_DB)
