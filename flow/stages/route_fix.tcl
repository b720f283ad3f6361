source $::env(LOAD_TCL)

# nets that a route's report holds in violation
proc violating_nets {file} {
  set names {}
  set in [open $file]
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
  return [dict keys $names]
}

# Two nets can end up on one M7 track across a whole slice, where no part of the route holds an end
# that could move them, so their wires are taken out and they are routed again ahead of the rest.
# A round can leave a few places in the middle channel or beside a macro (292 and 7 violations in
# runs t39 and t38), so the rounds repeat on the nets still in violation, up to ROUTE_FIX_ROUNDS.
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/[file rootname [file tail $::env(OUT_DB)]]_drc.rpt
set names [violating_nets $::env(ROUTE_DRC)]
puts "[llength $names] nets in violation after the first route"
for {set round 1} {$round <= $::env(ROUTE_FIX_ROUNDS) && [llength $names] > 0} {incr round} {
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
  detailed_route -output_drc $report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 \
    $::env(ROUTE_FIRST_OPTION) $names {*}$::env(DRT_TOOL_ARGS)
  set names [violating_nets $report]
  puts "[llength $names] nets in violation after round $round"
}

write_db $::env(OUT_DB)
