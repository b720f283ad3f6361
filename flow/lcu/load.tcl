set_thread_count $::env(NUM_CORES)
set platform $::env(PLATFORM_DIR)

# standard cells come first, so that their ps and fF set the units
# one corner until the clock tree, then slow and fast for hold
proc read_timing_libraries {} {
  if {[info exists ::env(FAST_CORNER_LIBS)]} {
    define_corners ss ff
    foreach file $::env(LIB_FILES) {
      read_liberty -corner ss $file
    }
    foreach file $::env(FAST_CORNER_LIBS) {
      read_liberty -corner ff $file
    }
  } else {
    foreach file $::env(LIB_FILES) {
      read_liberty $file
    }
  }
}

proc set_layer_values {} {
  global platform
  source $platform/setRC.tcl

  # the kit leaves M8 and M9 without resistance, which stops the grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
}

proc um {value} { return [ord::dbu_to_microns $value] }
proc dbu {value} { return [ord::microns_to_dbu $value] }

proc save {} {
  write_db $::env(OUT_DB)
  write_def [file rootname $::env(OUT_DB)].def
}

proc report_stage {stage} {
  set prefix $::env(REPORTS_DIR)/$stage
  file mkdir $::env(REPORTS_DIR)
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.txt
  report_worst_slack -max -digits 1 > ${prefix}_summary.txt
  report_tns -max -digits 1 >> ${prefix}_summary.txt
  report_design_area >> ${prefix}_summary.txt
  report_cell_usage -verbose > ${prefix}_cells.txt

  # threshold voltage mix of the standard cells, taps left out
  set counts [dict create L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(S?L)$} $master -> flavor] && ![string match TAPCELL* $master]} {
      dict incr counts $flavor
    }
  }
  set total [expr {[dict get $counts L] + [dict get $counts SL]}]
  set out [open ${prefix}_summary.txt a]
  puts $out [format "cells %d, LVT %d, SLVT %d (%.1f%%)" $total [dict get $counts L] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / max($total, 1)}]]
  close $out

  set in [open ${prefix}_summary.txt]
  puts "$stage:\n[read $in]"
  close $in
}

if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  read_db $::env(IN_DB)
  read_timing_libraries

  # behind a built tree the port delays count from the registers' mean clock arrival
  if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC_FILE)
  if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
  }
  set_layer_values

  # settings of the layout tool's own, from the tool's folder
  if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
    source $::env(LAYOUT_HOOK)
  }
}
