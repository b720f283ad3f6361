source $::env(LOAD_TCL)

# nets that the first route left in violation
set names {}
set in [open $::env(ROUTE_DRC)]
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[string match net:* $source]} {
        dict set names [string range $source 4 end] 1
      }
    }
  }
}
close $in
set names [dict keys $names]
puts "[llength $names] nets in violation after the first route"

# Two nets can end up on one M7 track across a whole slice, where no part of the route holds an end
# that could move them, so their wires are taken out and they are routed again ahead of the rest.
set block [ord::get_db_block]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the routed design"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set first {}
if {[llength $names] > 0} {
  set first [list -first_nets $names]
}
detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname [file tail $::env(OUT_DB)]]_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 \
  {*}$first {*}$::env(DRT_TOOL_ARGS)

write_db $::env(OUT_DB)
