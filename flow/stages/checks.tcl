# An input port that drives nothing (the low AXI4-Lite address bits of word accesses) is listed as
# an endpoint by the timer, but no path runs through it, so it is left out, and so is an endpoint
# that only a port of STATIC_PORTS reaches (scan_en at the top, whose paths the flow SDC cuts).
proc check_constraints {} {
  sta::with_output_to_variable report { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay }
  set untimed {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[info exists ::env(STATIC_PORTS)] && [llength $pin] == 1} {
      set starts [lsort -unique [get_full_name [get_fanin -to $pin -startpoints_only]]]
      set others [lmap start $starts { expr {$start in $::env(STATIC_PORTS) ? [continue] : $start} }]
      if {[llength $starts] > 0 && [llength $others] == 0} {
        continue
      }
    }
    lappend untimed $name
  }
  if {[llength $untimed] > 0} {
    puts $report
    error "the constraints leave paths untimed: [lrange $untimed 0 9]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro [$inst getName] lies outside the die"
    }
    foreach other $boxes {
      lassign $other name xmin ymin xmax ymax
      if {[$box xMin] < $xmax && $xmin < [$box xMax] && [$box yMin] < $ymax && $ymin < [$box yMax]} {
        error "macro [$inst getName] overlaps $name"
      }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc check_supplies {args} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}
