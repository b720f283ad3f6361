source $::env(LOAD_TCL)

# An input still over SLEW_SWAP_LIMIT ps after the swap sits on a wire that the route took round a
# full channel (t48: 234 um for two pins 31 um apart). Its driver, where it is a buffer or an
# inverter, becomes SLEW_REROUTE_BUFFER or SLEW_REROUTE_INVERTER, and the net is taken out and routed
# again ahead of the rest.
proc slow_inputs {limit} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(OUT_DB)]_before.spef
  write_spef $spef
  read_spef $spef
  read_sdc $::env(SDC_FILE)
  # ports held constant by the flow's SDC, whose nets sign-off judges for slew all the same
  foreach port $::env(SLEW_FREE_PORTS) {
    unset_case_analysis [get_ports $port]
  }
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    lappend found [list [get_full_name $pin] $slew]
  }
  return $found
}

set block [ord::get_db_block]
set slow [slow_inputs $::env(SLEW_SWAP_LIMIT)]
if {[llength $slow] == 0} {
  puts "slew reroute: no input over $::env(SLEW_SWAP_LIMIT) ps"
  write_db $::env(OUT_DB)
  exit
}
remove_fillers
global_route -start_incremental
set stronger [dict create BUF [[ord::get_db] findMaster $::env(SLEW_REROUTE_BUFFER)] \
  INV [[ord::get_db] findMaster $::env(SLEW_REROUTE_INVERTER)]]
set nets {}
foreach entry $slow {
  lassign $entry name slew
  set net [[$block findITerm $name] getNet]
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set old [[$inst getMaster] getName]
    set kind [string range $old 0 2]
    if {[dict exists $stronger $kind]} {
      $inst swapMaster [dict get $stronger $kind]
    }
    puts [format "slew reroute: %s at %.1f ps, driver %s %s to %s" $name $slew [$inst getName] $old \
      [[$inst getMaster] getName]]
  }
  dict set nets [$net getName] 1
}
set nets [dict keys $nets]
puts "slew reroute: [llength $nets] nets"

detailed_placement
global_route -end_incremental
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach name $nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set route_report $::env(REPORTS_DIR)/[file rootname [file tail $::env(OUT_DB)]]_drc.rpt
detailed_route -output_drc $route_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 \
  $::env(ROUTE_FIRST_OPTION) $nets {*}$::env(DRT_TOOL_ARGS)
source [file join [file dirname [info script]] route_rounds.tcl]
reroute_violations $route_report $::env(ROUTE_FIX_ROUNDS)
foreach entry [slow_inputs $::env(SLEW_SWAP_LIMIT)] {
  lassign $entry name slew
  puts [format "slew reroute: after, %s at %.1f ps" $name $slew]
}

write_db $::env(OUT_DB)
