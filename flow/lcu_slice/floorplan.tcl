set_thread_count $::env(NUM_CORES)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(IN_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set rows [expr {int(round($::env(CORE_HEIGHT) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]

initialize_floorplan -site $::env(PLACE_SITE) -rows $rows -sites $sites -core_space $::env(CORE_MARGIN)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M6 tracks
# The kit's M6 tracks start 16 nm up, which leaves the slice's M4 and M6 grids out of step when it
# is mirrored. From 20 nm, both grids are symmetric about the middle of the slice (89.64 um high),
# and they repeat together every 192 nm, so a slice placed on that step keeps every pin on the top's
# tracks in either orientation.
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.020 -y_pitch 0.064

set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
