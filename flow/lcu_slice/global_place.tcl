source $::env(LOAD_TCL)
source [file join [file dirname [info script]] .. stages checks.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# output queue
# Each bit's entries stand in the row of its vector output pin, a few microns from the west edge, so
# that the queue's head multiplexer ends beside the pin. The placer would otherwise keep the queue
# near the exchange edge that fills it, a slice's width from the pins. The entries are held for
# global placement and freed afterwards.
set block [ord::get_db_block]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[[lindex $rows 0 1] getSite] getHeight]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
set site_width [[[lindex $rows 0 1] getSite] getWidth]
proc overlaps {spans x width} {
  foreach span $spans {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
      return 1
    }
  }
  return 0
}
set pitch [ord::microns_to_dbu $::env(QUEUE_PITCH)]
set held {}
foreach inst [$block getInsts] {
  if {![regexp {^u_out_queue\.storage\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]} [$inst getName] -> slot bit]} continue
  set pin [[$block findBTerm "vec_out_data\[$bit\]"] getBBox]
  set want_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set row_height [[[lindex $rows 0 1] getSite] getHeight]
  set row [lindex [lsort -integer -index 0 [lmap entry $rows {
    list [expr {abs([lindex $entry 0] + $row_height / 2 - $want_y)}] [lindex $entry 1]
  }]] 0 1]
  set row_box [$row getBBox]
  set x [expr {[$row_box xMin] + [ord::microns_to_dbu $::env(QUEUE_OFFSET)] + $slot * $pitch}]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
  set width [[$inst getMaster] getWidth]
  set spans [expr {[dict exists $taken [$row_box yMin]] ? [dict get $taken [$row_box yMin]] : {}}]
  while {[overlaps $spans $x $width]} {
    incr x $site_width
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  dict lappend taken [$row_box yMin] [list $x [expr {$x + $width}]]
  lappend held $inst
}
puts "[llength $held] output queue entries beside their pins"

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

foreach inst $held {
  $inst setPlacementStatus PLACED
}

check_constraints
check_macros
check_supplies -floorplanning

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
