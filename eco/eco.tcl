source $::env(LOAD_TCL)

# ASAP7 has one set of extraction rules, so the base's one SPEF serves both corners.
foreach corner {ss ff} {
  read_spef -corner $corner $::env(BASE_SPEF)
}
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
remove_fillers

# the base's place of each cell, against which the moved cells are listed
source [file join [file dirname [info script]] frozen.tcl]
write_base_places $::env(RESULTS_DIR)/eco_base_places.tsv

# the crowded places of the incremental global route go to a report
set congestion {}
if {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)} {
  set congestion -allow_congestion
}
global_route -start_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_eco_congestion.rpt {*}$congestion

# feed pins
# Every pin moves by one amount, the multiple of all their layers' track pitches nearest the move
# (80.064 um for M4 and M6), so that the pins stay on their tracks and in their order.
set feed {}
set step 1
foreach bterm [$block getBTerms] {
  if {![string match $::env(FEED_PINS) [$bterm getName]]} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "[$bterm getName] has more than one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set tracks [[$block findTrackGrid [$box getTechLayer]] getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  for {set a $step; set b $pitch} {$b > 0} {} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  set step [expr {$step / $a * $pitch}]
  lappend feed $bterm $box
}
set shift [expr {round([dbu $::env(FEED_MOVE)] / double($step)) * $step}]

# where the driver of a buffer's input stands, or nothing
proc driver_y {inst} {
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} {
    return ""
  }
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        return $y
      }
    }
  }
  return ""
}

set moved_nets {}
set moved_cells {}
set held {}
foreach {bterm box} $feed {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 + $shift}]
  set y_pin $y
  if {$y + [$box dy] / 2 > [[$block getDieArea] yMax]} {
    error "[$bterm getName] would leave the die"
  }
  place_pin -pin_name [$bterm getName] -layer [[$box getTechLayer] getName] -location [list [um $x] [um $y]] \
    -pin_size [list [um [$box dx]] [um [$box dy]]] -force_to_die_boundary -placed_status
  lappend moved_nets [$bterm getNet]

  # The pin's own buffer stays where it lies between its driver and the pin's new place, and goes
  # to the nearer end of that stretch where it lies outside it, so that neither of its two nets runs
  # past the other's end and back. Moved by the pin's whole step instead, the buffers of the nets
  # from the northern slices stood north of both their driver and their pin, and their nets crossed
  # the margin north of the band twice.
  set iterms [[$bterm getNet] getITerms]
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [$inst getPlacementStatus] eq "PLACED" && [string match BUF* [[$inst getMaster] getName]]} {
    set from [driver_y $inst]
    lassign [$inst getLocation] x y
    set half [expr {[[$inst getMaster] getHeight] / 2}]
    if {$from ne ""} {
      set low [expr {min($from, $y_pin) - $half}]
      set high [expr {max($from, $y_pin) - $half}]
      set to [expr {min(max($y, $low), $high)}]
      if {$to != $y} {
        $inst setLocation $x $to
        lappend moved_cells $inst
        set moving($inst) 1
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend moved_nets [$iterm getNet]
          }
        }
      }
    }
  }
}
puts [format "%d pins moved %.3f um north, %d port buffers toward their pins" [expr {[llength $feed] / 2}] \
  [um $shift] [llength $moved_cells]]

# cells that stay
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists moving($inst)]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement

set moved_nets [lsort -unique $moved_nets]
foreach net $moved_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental {*}$congestion

# repair of the moved nets
# The nets that the move made longer are timed on their global routes. Only they and the buffers
# on them may change, and every other cell and net is held as the base left it. The repair's own
# buffers and the cells that it resizes then get their place and their wires.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
foreach net $moved_nets {
  set open($net) 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set open($inst) [[$inst getMaster] getName]
    }
  }
}
set known {}
foreach inst [$block getInsts] {
  dict set known [$inst getName] [$inst getLocation]
  if {![info exists open($inst)]} {
    $inst setDoNotTouch 1
  } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach net [$block getNets] {
  if {![info exists open($net)]} {
    $net setDoNotTouch 1
  }
}
global_route -start_incremental {*}$congestion
if {[info exists ::env(ECO_REPAIR_HOOK)]} {
  source $::env(ECO_REPAIR_HOOK)
}
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_cell_moves -skip_pin_swap -skip_gate_cloning
detailed_placement

set changed {}
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]] || ([info exists open($inst)] && $open($inst) ne [[$inst getMaster] getName])} {
    lappend changed $inst
  }
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "[llength $changed] cells added or resized on the moved nets"
global_route -end_incremental {*}$congestion
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# fill before routing, as the base did
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# the cells that moved, for the sign-off's frozen placement
write_frozen_moved $::env(RESULTS_DIR)/eco_base_places.tsv

write_sdc $::env(RESULTS_DIR)/6_final.sdc
write_db $::env(OUT_DB)
