source $::env(LOAD_TCL)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF)] {
  read_lef $lef
}
read_lef $platform/lef/$::env(STAGE_MACRO).lef
read_lef $::env(SLICE_VIEWS)/lcu_slice.lef
read_timing_libraries
read_verilog $::env(IN_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-6) * $grid}] }

# parts
set slice_master [[ord::get_db] findMaster lcu_slice]
set stage_master [[ord::get_db] findMaster $::env(STAGE_MACRO)]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set stage_width [um [$stage_master getWidth]]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} { break }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# outline
# The die is built up from the west: inset, column with the staging macros, gap, slice, east
# margin, inset. Its height is 1.2 times its width, and it is wide enough that the four slices,
# three channels and a band at each end fit. The die width is rounded up to a multiple of 1.35 um,
# which makes both sides whole numbers of sites and rows.
set inset $::env(CORE_INSET)
set column [expr {$stage_width + $::env(COLUMN_STRIP)}]
set channel $::env(CHANNEL)
set aspect $::env(ASPECT)
set die_grid [expr {5 * $row_height}]
set slice_x [snap_up [expr {$inset + $column + $::env(MACRO_GAP)}] $site_width]
set die_width [snap_up [expr {$slice_x + $slice_width + $::env(EAST_MARGIN) + $inset}] $die_grid]
set stack [expr {4 * $slice_height + 3 * $channel + 2 * $::env(LEAST_BAND)}]
if {$die_width * $aspect < $stack + 2 * $inset} {
  set die_width [snap_up [expr {($stack + 2 * $inset) / $aspect}] $die_grid]
}
set die_height [expr {$die_width * $aspect}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset $inset [expr {$die_width - $inset}] [expr {$die_height - $inset}]]
source $platform/openRoad/make_tracks.tcl

# M6 tracks
# The kit's M6 tracks start 16 nm up, which leaves the slice's M4 and M6 grids out of step when it
# is mirrored. From 20 nm, both grids are symmetric about the middle of the slice (89.64 um high),
# and they repeat together every 192 nm, so a slice placed on that step keeps every pin on the top's
# tracks in either orientation.
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.020 -y_pitch 0.064
set_layer_values

puts [format "die %.3f x %.3f um, slice %.3f x %.3f um, column %.3f um, east margin %.3f um" \
  $die_width $die_height $slice_width $slice_height $column \
  [expr {$die_width - $inset - $slice_x - $slice_width}]]

save
