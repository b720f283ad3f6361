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

# An incremental route can leave a few faults where the routes from the east margin enter the
# channels beside the slices' east edge (t51), which its own iterations do not clear. The nets in
# violation lose their wires and are routed again ahead of the rest, round by round, as after the
# first route.
proc reroute_violations {report rounds} {
  set block [ord::get_db_block]
  set names [violating_nets $report]
  for {set round 1} {$round <= $rounds && [llength $names] > 0} {incr round} {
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
}
