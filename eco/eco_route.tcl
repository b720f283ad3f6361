source $::env(LOAD_TCL)

# The detailed route of the ECO: the wires that the stage before took up, on that stage's global
# routes, around the base's wires.
set block [ord::get_db_block]

# A routed block can stop the router on a pin without an access point on a net that the ECO did
# not touch (DRT-1231). The wires of that pin's cell are taken up and the route runs again.
set drc_report $::env(REPORTS_DIR)/[file rootname [file tail $::env(OUT_DB)]]_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 {*}$::env(DRT_TOOL_ARGS)} message]} {
    break
  }
  if {$attempt >= 3 || ![info exists ::env(ROUTER_NO_ACCESS)]
      || ![regexp $::env(ROUTER_NO_ACCESS) $message -> pin_name]} {
    error $message
  }
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error $message
  }
  foreach other [[$iterm getInst] getITerms] {
    set net [$other getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
      puts "unrouting [$net getName] at $pin_name"
      odb::dbWire_destroy [$net getWire]
    }
  }
}

write_db $::env(OUT_DB)
